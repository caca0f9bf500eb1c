source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/eco.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source flow/common/supplies.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# extracted parasitics
define_process_corner -ext_model_index 0 X
eco_extract $design_dir/5_3_eco_before.spef before
set before [eco_cells $block]

global_route -start_incremental

# clock mux drivers
# The four BUFx16f drivers sat in the top three rows, above the last VSS strap
# on M6, where the M5 straps alone fed them and VSS dropped 0.414%. They move
# down onto the rows beside that strap, which also shortens their wires to
# the tree roots below.
set last_strap_y 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
      set last_strap_y [expr {max($last_strap_y, ([$box yMin] + [$box yMax]) / 2)}]
    }
  }
}
foreach driver [$block getInsts] {
  if {[string match clock_mux_driver_* [$driver getName]]} {
    lassign [$driver getLocation] x y
    $driver setLocation $x $last_strap_y
    puts "eco: [$driver getName] from y [expr {$y / 1000.0}] to [expr {$last_strap_y / 1000.0}] um"
  }
}

# port buffers
# Every input that switches must meet a buffer first. Hold buffers serve most
# of them. The rest get one beside the pin, an SLVT clock buffer on the clock
# ports, whose tree stage takes out the builder's own buffers.
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  set unbuffered 0
  foreach iterm $loads {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr unbuffered
    }
  }
  if {$unbuffered == 0} {
    continue
  }
  set master [expr {[regexp {^(pclk|tclk\d)$} [$bterm getName]] ? "BUFx12f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_R"}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] port_buffer_$added]
  set inner [odb::dbNet_create $block port_buffer_net_$added]
  $inner setSigType [$net getSigType]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner
    $inst setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: port buffer $master on [$bterm getName] ([llength $loads] loads)"
  incr added
}

# repair
# The crossbar's select nets read up to 378 ps of slew after extraction.
eco_repair $::env(HOLD_MARGIN)
eco_legalize $block $before
global_route -end_incremental

eco_route $block $design_dir $::env(ROUTE_THREADS) $::env(ROUTE_PASSES)
