source flow/common/platform.tcl
source flow/common/corners.tcl

set design_dir $::env(DESIGN_DIR)
set mode $::env(MODE)
read_db $design_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source flow/common/rc.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines [list "brezice_tile at placement, mode $mode ([file tail $::env(SDC_FILE)])"]

# cells
set instances 0
set taps 0
set flops 0
set latches 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  incr instances
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  } elseif {[regexp {^(DLL|DHL)} $name]} {
    incr latches
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set cells [expr {$instances - $taps}]

lappend lines [format "outline          %.2f x %.2f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
lappend lines [format "instances        %d placed, %d taps, %d cells" $instances $taps $cells]
lappend lines [format "flops            %d, lockup latches %d" $flops $latches]
lappend lines [format "SLVT             %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
lappend lines [format "utilization      %.1f%% (%.1f of %.1f um2, taps included)" \
  [expr {100.0 * $area / $core_area}] $area $core_area]

# timing
foreach corner {slow fast} {
  foreach {check flag} {setup -max hold -min} {
    set worst [worst_slack $flag -corner $corner]
    set total [total_negative_slack $flag -corner $corner]
    lappend lines [format "%-5s %-10s WNS %8.1f ps, TNS %10.1f ps" $check $corner $worst $total]
  }
}

report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -digits 1

set channel [open $design_dir/reports/3_place_$mode.txt w]
puts $channel [join $lines \n]
close $channel
