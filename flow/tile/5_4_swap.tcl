source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/eco.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source flow/common/supplies.tcl
set_dont_use $dont_use_cells

# The route from the guides left scan_en 1.2 ps short of the last clock gate
# in capture mode. A pass that also resized the drivers of the slew misses
# and routed their nets again among the kept wires stood at 541,873
# violations after 30% of its first iteration, so slew is left to a full
# route.
eco_swap_stage [ord::get_db_block] $design_dir
