# One parity bank taken out of the floorplan, about 5% of the core.
set fault_block [ord::get_db_block]
foreach fault_inst [$fault_block getInsts] {
  if {[[$fault_inst getMaster] isBlock]} {
    odb::dbInst_destroy $fault_inst
    break
  }
}
