source flow/common/platform.tcl
source flow/common/corners.tcl

set design_dir $::env(DESIGN_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $design_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl

set spef $design_dir/$stage.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted"
} else {
  # The estimate is written out for the clock measurement, which would
  # otherwise estimate the clock nets before the clocks are propagated and
  # read them about 100 ps fast.
  estimate_parasitics -placement -spef_file $design_dir/${stage}_$mode.estimate.spef
  set parasitics "placement estimate"
}

set lines [list "brezice_tile at $stage, mode $mode ([file tail $::env(SDC_FILE)]), $parasitics"]
foreach corner {slow fast} {
  foreach {check flag} {setup -max hold -min} {
    set worst [worst_slack $flag -corner $corner]
    set total [total_negative_slack $flag -corner $corner]
    lappend lines [format "%-5s %-5s WNS %8.1f ps, TNS %10.1f ps" $check $corner $worst $total]
  }
}

report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set channel [open $design_dir/reports/${stage}_$mode.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
