source flow/common/platform.tcl
source flow/common/corners.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set_thread_count $::env(ROUTE_THREADS)

# detailed route
# Signals stay on M2 to M6, as set above, because the cluster routes over the
# tile on M7. When the repair stage follows, it routes every net again from
# the guides, so this route stops after two passes and serves only the
# repair's extraction.
detailed_route -output_drc $design_dir/reports/5_2_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_PASSES) -verbose 1
write_db $design_dir/5_2_route.odb

set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
