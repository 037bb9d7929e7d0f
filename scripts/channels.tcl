source [file dirname [info script]]/../flow/common/settings.tcl

set limit 40.0

read_lef $tech_lef
read_lef $cell_lef
foreach macro [list $parity_macro $llr_macro] {
  read_lef [macro_file $macro lef]
}
read_lef $::env(PAIR_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} {
  source $::env(FAULTS)
}

# PARTITIONS WEST TO EAST
set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pair_name} {
    lappend pairs [list [[$inst getBBox] xMin] $inst]
  }
}
set pairs [lmap item [lsort -integer -index 0 $pairs] {lindex $item 1}]

# Each neighbour pair must face across one channel: side by side, with
# overlapping heights, and no wider than the limit.
set failed [expr {[llength $pairs] != 4}]
puts "[expr {$failed ? "FAIL" : "PASS"}] channels partitions: [llength $pairs] found in [file tail $::env(DEF)]"
set widest 0.0
for {set i 1} {$i < [llength $pairs]} {incr i} {
  set west [[lindex $pairs [expr {$i - 1}]] getBBox]
  set east [[lindex $pairs $i] getBBox]
  set width [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
  set facing [expr {min([$west yMax], [$east yMax]) - max([$west yMin], [$east yMin])}]
  set ok [expr {$width >= 0.0 && $width <= $limit && $facing > 0}]
  set widest [expr {max($widest, $width)}]
  puts [format "%s channels %s-%s: %.2f um (limit %.0f), facing over %.1f um" [expr {$ok ? "PASS" : "FAIL"}] \
    [[lindex $pairs [expr {$i - 1}]] getName] [[lindex $pairs $i] getName] $width $limit [expr {$facing / double($dbu)}]]
  if {!$ok} {
    set failed 1
  }
}
puts [format "FIGURE channels widest %.2f" $widest]
exit $failed
