# Each stage check must fail on the placed partition once a fault of its
# kind is put in: a faulted SDC, a macro moved off its grid, a cell with its
# supply cut.

source [file dirname [info script]]/../flow/common/views.tcl
source [file dirname [info script]]/../flow/common/checks.tcl

read_views [list $parity_macro]
read_def $::env(DEF)
read_constraints $::env(FAULT_SDC)
set block [ord::get_db_block]

set caught 0
set missed 0
proc expect_failure {name failures} {
  if {[llength $failures] > 0} {
    incr ::caught
    puts "caught $name: [lindex $failures 0]"
  } else {
    incr ::missed
    puts "MISSED $name"
  }
}

set constraint_failures [check_constraints]
expect_failure "query that matches nothing" [lsearch -all -inline $constraint_failures "*matched nothing*"]
expect_failure "unconstrained endpoint" [lsearch -all -inline $constraint_failures "*unconstrained_endpoints*"]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 100}] $y
    $inst setPlacementStatus FIRM
    break
  }
}
expect_failure "macro off its grid" [check_macros {R0}]

foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
expect_failure "cell supply cut" [check_supplies {VDD VSS}]

puts "stage checks on faults: $caught passed, $missed failed"
exit [expr {$missed > 0}]
