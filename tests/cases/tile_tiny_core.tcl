# Writes a copy of the floorplanned tile whose core keeps only its lower 70%
# of rows, so the same cells fill a core too small for them. Run with
# DESIGN_DIR and OUT_DB set, then give OUT_DB to scripts/measure_tile.tcl as ODB.
read_db $::env(DESIGN_DIR)/2_3_pdn.odb
set block [ord::get_db_block]

set core [$block getCoreArea]
set limit [expr {[$core yMin] + 0.7 * [$core dy]}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $limit} {
    odb::dbRow_destroy $row
    incr removed
  }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {int($limit)}]]
puts "$removed rows removed"

write_db $::env(OUT_DB)
