source [file dirname [info script]]/../common/views.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count $pair_threads
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/spares.tcl
source [file dirname [info script]]/../parasitics.tcl
source [file dirname [info script]]/../common/eco.tcl

set level_name siso_pair
set results [env_or RESULTS build/siso_pair]
set sdc [env_or SDC constraints/siso_pair.func.sdc]
# The setup guard holds the fill margin of the repair.
set eco_setup_guard [expr {max($eco_setup_guard, $setup_margin)}]

read_corner_views [list $parity_macro]
read_def $results/route.def
set ::clock_tree_built 1
read_pair_constraints $sdc
set_propagated_clock [all_clocks]
timing_setup
set_dont_use $dont_use_cells
set_routing_layers -signal [join $pair_routing -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "spares: [keep_spares] kept from repair"

# TIMING ON THE ROUTED WIRES
read_extracted_wires $results ${pair_name}_routed
read_constraints_on_wires $sdc
set timing_before [eco_timing]
puts [timing_line "before" $timing_before]
report_corner_slacks

if {[timing_met $timing_before]} {
  file copy -force $results/route.def $results/eco.def
  file mtime $results/eco.def [clock seconds]
  write_eco_report $results/eco.rpt $pair_name $sdc {} {} {} $timing_before {}
  puts "eco: nothing was fixed, eco.def is the routed database unchanged"
  exit
}

# REPAIR, LEGALIZATION AND ROUTING
lassign [repair_routed $timing_before $eco_setup_guard $eco_hold_guard 1] before_cells rerouted
source [file dirname [info script]]/../common/supply.tcl
check_placement -verbose
set violations [route_changed $results/eco_drc.rpt]
set antennas [check_antennas -report_file $results/eco_antenna.rpt]
puts "antenna violations: $antennas"

# TIMING AFTER
read_extracted_wires $results ${pair_name}_eco
read_constraints_on_wires $sdc
set timing_after [eco_timing]
puts [timing_line "before" $timing_before]
puts [timing_line "after" $timing_after]
report_corner_slacks
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area
write_eco_report $results/eco.rpt $pair_name $sdc $before_cells $rerouted $violations $timing_before $timing_after

# OUTPUTS
write_def $results/eco.def

# CHECKS
set failures [concat [check_macros {R0}] [check_supplies {VDD VSS}]]
if {$violations eq "" || $violations != 0} {
  lappend failures "routing: $violations violations"
}
if {$antennas != 0} {
  lappend failures "antenna: $antennas nets"
}
finish_stage $failures
