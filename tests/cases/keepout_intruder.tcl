# A buffer placed and a supply stripe drawn inside the south-west keep-out.
set fault_block [ord::get_db_block]
set fault_dbu [$fault_block getDbUnitsPerMicron]
set fault_master [[ord::get_db] findMaster sg13g2_buf_1]
set fault_inst [odb::dbInst_create $fault_block $fault_master keepout_intruder]
$fault_inst setLocation [expr {100 * $fault_dbu}] [expr {100 * $fault_dbu}]
$fault_inst setPlacementStatus PLACED

set fault_layer [[ord::get_db_tech] findLayer TopMetal2]
set fault_swire [odb::dbSWire_create [$fault_block findNet VDD] ROUTED]
odb::dbSBox_create $fault_swire $fault_layer [expr {50 * $fault_dbu}] [expr {200 * $fault_dbu}] \
  [expr {400 * $fault_dbu}] [expr {210 * $fault_dbu}] STRIPE

# A signal wire on Metal3 across the keep-out
set fault_net [odb::dbNet_create $fault_block keepout_wire]
set fault_wire [odb::dbWire_create $fault_net]
set fault_encoder [odb::dbWireEncoder]
$fault_encoder begin $fault_wire
$fault_encoder newPath [[ord::get_db_tech] findLayer Metal3] ROUTED
$fault_encoder addPoint [expr {300 * $fault_dbu}] [expr {500 * $fault_dbu}]
$fault_encoder addPoint [expr {900 * $fault_dbu}] [expr {500 * $fault_dbu}]
$fault_encoder end
