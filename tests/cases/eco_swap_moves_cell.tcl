# Resizes one placed cell to a wider master between the record and the guard
# of a threshold swap, which the guard must refuse. Run with DESIGN_DIR set.
source flow/common/eco.tcl
read_db $::env(DESIGN_DIR)/3_place.odb
set block [ord::get_db_block]
set before [eco_cells $block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    puts "resized [$inst getName]"
    break
  }
}

eco_same_footprints $block $before
