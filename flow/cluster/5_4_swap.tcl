source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/cluster/views.tcl
source flow/common/eco.tcl

set design_dir $::env(DESIGN_DIR)
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/cluster/rc.tcl
source flow/common/supplies.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# parasitics of the route
# No wire moves in this stage, so the parasitics extracted after the route
# still hold. Extraction in this session would drop the router's patches
# from the database it writes.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTED_SPEF)
}
foreach corner {slow fast} {
  puts [format "before: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set before [eco_cells $block]

# threshold swaps in place
# The last stages of scan_en before the tiles are RVT buffers of high
# fanout, and in capture mode scan_en must reach every tile within the
# 2.5 ns phase window.
eco_vt_swap $block [eco_buffer_tree [$block findBTerm scan_en]] SL
repair_timing -setup -sequence vt_swap -repair_tns 100
eco_hold_swap 40
eco_same_footprints $block $before
write_db $design_dir/5_4_swap.odb

foreach corner {slow fast} {
  puts [format "after: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -digits 1
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1
