source flow/common/platform.tcl
set_thread_count 4

set design_dir $::env(DESIGN_DIR)
set database $design_dir/2_3_pdn.odb
if {[info exists ::env(IR_DB)]} {
  set database $::env(IR_DB)
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# layer resistances
# No liberty is read, because analyze_power_grid adds each cell's own liberty
# power, at its default activity, to the power set below. Without liberty
# units set_layer_rc can't run, so the kit's RC table (kohm per um of minimum
# width, kohm per cut) goes onto the technology layers in ohm per square and
# ohm per cut, which analyze_power_grid reads in its place.
set tech [[ord::get_db] getTech]
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -layer (\w+) -resistance (\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$value * 1e3 * [$layer getWidth] / $dbu}]
  } elseif {[regexp {^set_layer_rc -via (\w+) -resistance (\S+)} $line -> name value]} {
    [$tech findLayer $name] setResistance [expr {$value * 1e3}]
  }
}
close $channel

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# workload power
# Without a placed tile and its workload activity, the power is the design
# review's density of 1.6 W/mm2 over the core. WORKLOAD_MW replaces it with a
# figure from the power report once there is one.
set supply 0.63
set density 1.6
set power [expr {$density * $core_area * 1e-6}]
set basis [format "%.1f W/mm2 over the %.1f um2 core" $density $core_area]
if {[info exists ::env(WORKLOAD_MW)]} {
  set power [expr {$::env(WORKLOAD_MW) * 1e-3}]
  set basis "WORKLOAD_MW"
}

# uniform current map
# At the floorplan only the wrapper cells and taps are placed, and a few tie
# and port buffers sit outside the core. The rest are laid out end to end along
# the rows here, stretched to fill the core, so the current is spread evenly.
# The database on disk is left as it is.
set loads {}
set load_area 0.0
set unplaced {}
set unplaced_width 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  lappend loads $inst
  set load_area [expr {$load_area + double([$master getWidth]) * [$master getHeight]}]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![$inst isPlaced] || !$inside} {
    lappend unplaced $inst
    incr unplaced_width [$master getWidth]
  }
}

set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set row_length 0
foreach row $rows {
  incr row_length [[$row getBBox] dx]
}
if {[llength $unplaced] > 0} {
  set stretch [expr {double($row_length) / $unplaced_width}]
  set row_index 0
  set position 0.0
  foreach inst $unplaced {
    set box [[lindex $rows $row_index] getBBox]
    while {$position >= [$box dx] && $row_index < [llength $rows] - 1} {
      set position [expr {$position - [$box dx]}]
      incr row_index
      set box [[lindex $rows $row_index] getBBox]
    }
    set row [lindex $rows $row_index]
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + int($position / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {min($x, [$box xMax] - [[$inst getMaster] getWidth])}] [$box yMin]
    $inst setPlacementStatus PLACED
    set position [expr {$position + [[$inst getMaster] getWidth] * $stretch}]
  }
}
puts [format "ir_early: %.2f mW from %s, over %d cells (%.1f um2), %d of them spread for this run" \
  [expr {$power * 1e3}] $basis [llength $loads] [expr {$load_area / $dbu / $dbu}] [llength $unplaced]]

foreach inst $loads {
  set master [$inst getMaster]
  set share [expr {double([$master getWidth]) * [$master getHeight] / $load_area}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * $share}]
}

# drop per rail
# The M6 straps are the tile's supply pins, and analyze_power_grid feeds a net
# over its block pins when it has any.
set report_dir [file join $design_dir reports]
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
}
file mkdir $report_dir

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst 0.0
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -voltage_file $report_dir/ir_early_$net.csv
  set text [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop\s*:\s*([-+.eE0-9]+)\s*V} $text -> drop]} {
    puts "ir_early: no worst drop reported for $net"
    exit 1
  }
  puts [format "ir_early: %s worst drop %.2f mV, %.2f%% of %.2f V" \
    $net [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $supply]
  set worst [expr {max($worst, $drop)}]
}

# The tile's share of the drop at the workload's power is 0.4%.
set limit_pct 0.4
set worst_pct [expr {100 * $worst / $supply}]
puts [format "ir_early: worst %.2f mV, %.2f%% against %.1f%%" [expr {$worst * 1e3}] $worst_pct $limit_pct]
if {$worst_pct > $limit_pct} {
  exit 1
}
