source flow/common/platform.tcl
source flow/common/corners.tcl

set design_dir $::env(DESIGN_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $design_dir/1_synth.v
link_design brezice_tile
read_sdc $::env(SDC_FILE)
source flow/common/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wrapper cells
# The database keeps the netlist's escaped brackets in instance names. Clock
# gates stay free, because repair must buffer the scan enable into their SE
# pins and the resizer will not buffer ahead of a do-not-touch pin.
set channel [open $design_dir/1_synth.kit_cells]
foreach line [split [read -nonewline $channel] \n] {
  set name [string range $line [expr {[string first / $line] + 1}] end]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst == "NULL"} {
    error "wrapper cell $name is missing from the netlist"
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
close $channel

# tie cells
foreach tie [list $tie_low $tie_high] {
  set cell [lindex $tie 0]
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/[lindex $tie 1]
}

# outline
# The die and core are fixed at the outline of the limits (plan, Tile
# outline), so a new synthesis cannot move them. The trial estimate, with
# every flop counted as SDFHx1, is still printed beside them.
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc estimated_area {insts} {
  global scan_flop_area
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      set area [expr {$area + $scan_flop_area}]
    } else {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

set scan_flop_area [master_area [[ord::get_db] findMaster $scan_flop_cell]]
set cell_area [estimated_area [$block getInsts]]

set site_object [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set site_width [expr {double([$site_object getWidth]) / $dbu}]

set die_width 144.18
set die_height 72.09
set core_width 142.02
set core_height 69.93
set margin [expr {4 * $row_height}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# scan flops
source flow/scan_swap.tcl

# placement regions
# Units are found by instance path. A lane's receive and transmit units, with
# the lane's own registers in the tile top, form a column above its PIPE pins.
# The crossbar, the control block (LTSSM bank and consensus arbiter) and the
# tile's own registers share one region above the lanes, up to the north edge.
# The control block settles at its centre by wire length alone.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc instances_matching {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\[ [ \\] ]} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc make_region {name boxes insts} {
  global block dbu
  if {[llength $insts] == 0} {
    error "region $name: no instance matches"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set region_area 0.0
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set region_area [expr {$region_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set area [estimated_area $insts]
  puts [format "region %-18s %6d cells %8.1f um2 estimated, %4.1f%% of the region" \
    $name [llength $insts] $area [expr {100.0 * $area / $region_area}]]
}

set lane_top [snap [expr {$core_y0 + 0.6 * $core_height}] $row_height]
set lane_width [expr {$core_width / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set x0 [snap [expr {$core_x0 + $lane * $lane_width}] $site_width]
  set x1 [snap [expr {$core_x0 + ($lane + 1) * $lane_width}] $site_width]
  set pattern [format {^(g_lane\[%d\]\.|u_lane_(rx|tx)\[%d\]\.)} $lane $lane]
  make_region lane_$lane [list [list $x0 $core_y0 $x1 $lane_top]] [instances_matching $pattern]
}

# Placed in regions of their own, the crossbar over the whole band and the
# control block at its centre, the two filled the centre of the band to 85 to
# 101% while its ends stayed nearly empty, because the placer spreads each
# region without the other's cells. Pins there were twice as dense as in the
# lanes, and detailed routing left 34,852 violations after its first pass.
set band {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] == "NULL"} {
    lappend band $inst
  }
}
make_region band [list [list $core_x0 $lane_top $core_x1 $core_y1]] $band

# taps
# The kit spaces them 25 um apart, inside its 30 um well-tap rule.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, estimated cell area %.1f um2" \
  $die_width $die_height $core_width $core_height $cell_area]
write_db $design_dir/2_1_floorplan.odb
