source flow/common/platform.tcl
source flow/common/corners.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/4_2_balance.odb
source flow/common/rc.tcl
source flow/common/supplies.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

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
repair_timing -setup -repair_tns 100

# Hold repair may use HB1xp67, which the kit bars with the other fractional
# drives. At a light load it delays about a quarter longer than a BUFx2 in
# four fifths of its area, which keeps hold buffers inside their share.
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_*]
set hold_margin $::env(HOLD_MARGIN)
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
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
