# The easternmost partition moved 30 um east, so its channel is 70 um wide.
set fault_block [ord::get_db_block]
set shift [expr {30 * [$fault_block getDbUnitsPerMicron]}]
set fault_inst [$fault_block findInst u_pair3]
lassign [$fault_inst getLocation] fault_x fault_y
$fault_inst setPlacementStatus PLACED
$fault_inst setLocation [expr {$fault_x + $shift}] $fault_y
