source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/cluster/views.tcl
source flow/common/eco.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/cluster/rc.tcl
source flow/common/supplies.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $cluster_layers -clock M5-M7
set block [ord::get_db_block]

# extracted parasitics
define_process_corner -ext_model_index 0 X
eco_extract $design_dir/5_3_eco_before.spef before
set before [eco_cells $block]

# repair
# The scan enable and scan input pins of the slices read up to 374 ps of
# slew after extraction, and hold missed by up to 12.5 ps.
global_route -start_incremental
eco_repair $::env(HOLD_MARGIN)
eco_legalize $block $before
global_route -end_incremental

eco_route $block $design_dir $::env(ROUTE_THREADS) $::env(ROUTE_PASSES)
