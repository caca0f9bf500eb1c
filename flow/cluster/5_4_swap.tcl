source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/cluster/views.tcl
source flow/common/eco.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/cluster/rc.tcl
source flow/common/supplies.tcl
set_dont_use $dont_use_cells

# The last stages of scan_en before the tiles are RVT buffers of high fanout.
eco_swap_stage [ord::get_db_block] $design_dir
