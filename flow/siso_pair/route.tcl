source [file dirname [info script]]/../common/views.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count $pair_threads
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/spares.tcl

set results [env_or RESULTS build/siso_pair]
set sdc [env_or SDC constraints/siso_pair.func.sdc]

read_corner_views [list $parity_macro]
read_def $results/cts.def
set ::clock_tree_built 1
read_pair_constraints $sdc
timing_setup
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_routing_layers -signal [join $pair_routing -]
puts "spares: [keep_spares] kept from repair"

# DIODES AT THE INPUT PINS
# The top sees the partition through an abstract without antenna figures,
# so each input pin gets a diode of its own just inside the edge; a long top
# wire into the pin then never charges a gate alone.
proc add_pin_diodes {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set inst [odb::dbInst_create $block $master "pin_diode_[incr count]"]
    [$inst findITerm A] connect $net
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
  }
  return $count
}
puts "diodes: [add_pin_diodes $diode_cell] at input pins"
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
source [file dirname [info script]]/../common/supply.tcl

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/congestion.rpt

# TIMING REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_corner_slacks
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental
source [file dirname [info script]]/../common/supply.tcl
estimate_parasitics -global_routing
report_corner_slacks

# ANTENNAS
repair_antennas $diode_cell -ratio_margin 10
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
source [file dirname [info script]]/../common/supply.tcl
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -verbose 1
utl::teeStringBegin
detailed_route -check_only
set violations [lindex [regexp -all -inline {Number of violations = ([0-9]+)} [utl::teeStringEnd]] end]
puts "router violations: $violations"
set antennas [check_antennas -report_file $results/antenna.rpt]
puts "antenna violations: $antennas"

# OUTPUTS
write_def $results/route.def

# CHECKS
set failures [concat [check_macros {R0}] [check_supplies {VDD VSS}]]
if {$violations eq "" || $violations != 0} {
  lappend failures "routing: $violations violations"
}
if {$antennas != 0} {
  lappend failures "antenna: $antennas nets"
}
finish_stage $failures
