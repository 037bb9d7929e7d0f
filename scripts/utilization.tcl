source [file dirname [info script]]/../flow/common/settings.tcl

set low 53.5
set high 54.5

read_lef $tech_lef
read_lef $cell_lef
read_lef [macro_file $parity_macro lef]

# STARTING UTILIZATION
# Cells and parity banks of the floorplan over its core, before placement
# adds buffers and the tree.
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} {
  source $::env(FAULTS)
}
set core [$block getCoreArea]
set start_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macros
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
set ok [expr {$utilization >= $low && $utilization <= $high && $macros == 2}]
puts [format "%s utilization start: %.2f%% of the core with %d parity banks (limits %.1f to %.1f%%), %s" \
  [expr {$ok ? "PASS" : "FAIL"}] $utilization $macros $low $high [file tail $::env(FLOORPLAN_DEF)]]
set failed [expr {!$ok}]

# The later database must keep that core, or the figure no longer holds.
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set final_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set final_area [expr {$final_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set same [expr {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] eq $start_core}]
puts [format "%s utilization core: %s the floorplan's in %s, now %.2f%% without fill" \
  [expr {$same ? "PASS" : "FAIL"}] [expr {$same ? "same as" : "differs from"}] [file tail $::env(DEF)] \
  [expr {100.0 * $final_area / (double([$core dx]) * [$core dy])}]]
puts [format "FIGURE utilization start %.2f" $utilization]
exit [expr {$failed || !$same}]
