source flow/common/platform.tcl
source flow/common/corners.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source flow/common/supplies.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# global route
set adjustment $::env(LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment [join $signal_layers -] $adjustment
# Timing-driven passes are off. They time the design again inside every
# rip-up pass, which slowed the first run, and the repair below covers the
# nets that they would have favoured.
global_route -congestion_iterations 50 -critical_nets_percentage 0 \
  -congestion_report_file $design_dir/reports/5_1_congestion.rpt \
  -verbose
report_design_area

# repair on routed estimates
# The repaired cells are legalized and their nets routed again, which cost
# 31 ps of setup and 13 ps of hold in the first round, so a second round
# follows.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "%s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

proc repair_on_routes {} {
  global hold_margin
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100
  unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
  set_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
  detailed_placement
  connect_supplies
  global_route -end_incremental
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    puts [format "%s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

set hold_margin $::env(HOLD_MARGIN)
repair_on_routes
repair_on_routes
check_placement -verbose
write_db $design_dir/5_1_grt.odb

report_design_area
report_tns -digits 1
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1
