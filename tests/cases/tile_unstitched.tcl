# the placed tile with every lockup latch removed, as if the chains had not been
# stitched, which check_placed must reject
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
