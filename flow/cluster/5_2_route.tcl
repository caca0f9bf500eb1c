source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/cluster/views.tcl
source flow/common/eco.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/cluster/rc.tcl

set_routing_layers -signal $cluster_layers -clock M5-M7
set_thread_count $::env(ROUTE_THREADS)

# detailed route
# A pass over the cluster takes about an hour, so the number of passes can
# be capped to reach a database, however dirty, in a known time.
detailed_route -output_drc $design_dir/reports/5_2_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_PASSES) -verbose 1
set violations [detailed_route_num_drvs]
write_db $design_dir/5_2_route.odb

# extracted parasitics for the swap stage
# Extraction comes after the database is written, because the database
# written after it would lose the router's patches.
define_process_corner -ext_model_index 0 X
eco_extract $design_dir/5_2_route.spef route
report_tns -digits 1
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1
puts "detailed route: $violations violations"
