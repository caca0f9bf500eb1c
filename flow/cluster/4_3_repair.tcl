source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/cluster/views.tcl
source flow/cluster/trunk_derate.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/4_2_balance.odb
source flow/cluster/rc.tcl
source flow/common/supplies.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $cluster_layers -clock M5-M7

# port budgets
# The port delays count from the mean register clock arrival, which the
# constraints take from the tree once it is flagged as built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup, then hold at both corners
# Hold is repaired with a margin, since the tile's hold measured 4 to 6 ps
# worse in flat timing than alone. HB1xp67 is freed for it, as in the tile.
repair_design
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
derate_tile_trunks $trunk_hold_derate
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 25
derate_tile_trunks 0.95
set_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

write_db $design_dir/4_cts.odb

estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
foreach corner {slow fast} {
  puts [format "%s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -digits 1
