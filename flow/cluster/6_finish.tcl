source flow/common/platform.tcl

set design_dir $::env(DESIGN_DIR)
read_db $::env(ROUTED_DB)
source flow/common/supplies.tcl

# fill
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
connect_supplies
check_placement -verbose

# The DEF is written ahead of extraction, which drops the router's patches.
write_db $design_dir/6_final.odb
write_def $design_dir/6_final.def
write_verilog -remove_cells $fillers $design_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $design_dir/6_final.spef
