source flow/common/platform.tcl
source flow/common/corners.tcl

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/2_3_pdn.odb
read_sdc $::env(SDC_FILE)
source flow/common/rc.tcl
source flow/common/supplies.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# global placement
# The target density sits ten points above the core's utilization, so that the
# lane columns keep some room for the scan and repair cells still to come. The
# timing-driven passes keep none of their trial buffers, because those join no
# region, crowd the few rows outside the regions and made the placer diverge
# (GPL-0305).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
set density [expr {min(0.9, $utilization + 0.1)}]
puts [format "utilization %.3f, placement density %.3f" $utilization $density]
global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0

# regions
# The regions have done their work once the units are placed. They are removed
# so that lockup latches and repair buffers, which join no group, legalize next
# to their loads and not in the free rows above the crossbar band.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# scan chains
source flow/scan_stitch.tcl

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
connect_supplies

# detailed placement
# Legalization cost up to 150 ps on the LTSSM's control paths, so timing is
# repaired once more on legal positions and the few changed cells legalized.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $design_dir/3_place.odb
