source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/cluster/views.tcl
source flow/cluster/trunk_derate.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/cluster/rc.tcl
source flow/common/supplies.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $cluster_layers -clock M5-M7

# global route
global_route -congestion_iterations 50 -critical_nets_percentage 0 \
  -congestion_report_file $design_dir/reports/5_1_congestion.rpt \
  -verbose

# repair on routed estimates
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "%s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Slew and load are repaired to 20% under their limits, and again after the
# hold buffers, since the detailed route lengthens some nets past the
# estimate. Without the margin 50 scan enable pins of a slice came out over
# the slew limit after routing.
#
# Wires are also cut at 100 um. The scan hops into tile 0 run up to 480 um
# west through the north strip, where the router lays them on M2 and M4.
# With the default length a hop that passed the repair's margin read 419 ps
# on a fresh global route, and none is over with the cut, at the cost of
# about 700 more buffers.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
derate_tile_trunks $trunk_hold_derate
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 25
derate_tile_trunks 0.95
set_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
detailed_placement
connect_supplies
global_route -end_incremental
check_placement -verbose

# The incremental route lays nets that it reroutes within the signal layers,
# and in run cluster_route_4 it had moved nine trunk nets to M4. One of them
# fed tiles 0 and 1, which then clocked 27 ps later than tiles 6 and 7 at the
# slow corner. A fresh route of the repaired design keeps the trunks on M5
# to M7.
global_route -congestion_iterations 50 -critical_nets_percentage 0 \
  -congestion_report_file $design_dir/reports/5_1_congestion_final.rpt
set block [ord::get_db_block]
set low_trunks 0
foreach net [$block getNets] {
  if {![string match clock_trunk_net_* [$net getName]]} {
    continue
  }
  set low_length 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] < 5} {
      set box [$guide getBox]
      incr low_length [expr {max([$box dx], [$box dy])}]
    }
  }
  if {$low_length > 20 * [$block getDbUnitsPerMicron]} {
    incr low_trunks
  }
}
puts "trunk nets with more than 20 um of guides below M5: $low_trunks"
write_db $design_dir/5_1_grt.odb

estimate_parasitics -global_routing
report_design_area
foreach corner {slow fast} {
  puts [format "%s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -digits 1
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1
