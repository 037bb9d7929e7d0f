source [file dirname [info script]]/../common/top_views.tcl
source [file dirname [info script]]/../common/top_clock.tcl
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/spares.tcl
source [file dirname [info script]]/../parasitics.tcl
source [file dirname [info script]]/../common/eco.tcl

set level_name tdec
set results [env_or RESULTS build/tdec]
set sdc [env_or SDC constraints/tdec.func.sdc]
set pair_lef [env_or PAIR_LEF build/siso_pair/$pair_name.lef]
set pair_lib [env_or PAIR_LIB build/siso_pair/${pair_name}_$slow_corner.lib]
set pair_fast_lib [env_or PAIR_FAST_LIB build/siso_pair/${pair_name}_$fast_corner.lib]
set pair_budget_sdc [env_or PAIR_BUDGET_SDC constraints/siso_pair.func.sdc]
set_thread_count [env_or THREADS 4]
# The top's setup guard holds its fill margin.
set eco_setup_guard [expr {max($eco_setup_guard, $top_fill_margin)}]

read_top_views $pair_lef $pair_lib $pair_fast_lib
read_def $results/route.def
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
timing_setup
set_dont_use $top_dont_use_cells
set_routing_layers -signal [join $top_routing -] -clock Metal3-TopMetal1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0
puts "neighbour nets: [keep_neighbour_nets], latches kept: [keep_lockup_latches], spares: [keep_spares]"

# PARTITION BUDGETS
# The partition's pins are held to their budgets by pin group. The partition
# views read a top path at a partition pin up to 0.133 ns earlier than the
# flat netlists do, so the budgets are held 0.15 ns inside.
set pairs [partitions]
set pair_insertion [partition_insertion $pair_lib]

# Setup is judged with the partition inputs held to their budgets, hold
# with the views' own checks at those inputs (release_partition_budgets).
proc top_timing {} {
  hold_partition_budgets $::pairs [dict get $::pair_insertion slow] $::pair_budget_sdc 0.15
  set setup [eco_timing]
  release_partition_budgets
  set hold [eco_timing]
  return [dict create setup [dict get $setup setup] setup_tns [dict get $setup setup_tns] \
    hold [dict get $hold hold] hold_tns [dict get $hold hold_tns]]
}

# TIMING ON THE ROUTED WIRES
read_extracted_wires $results tdec_routed
read_constraints_on_wires $sdc
set timing_before [top_timing]
puts [timing_line "before" $timing_before]

if {[timing_met $timing_before]} {
  file copy -force $results/route.def $results/eco.def
  file mtime $results/eco.def [clock seconds]
  write_eco_report $results/eco.rpt tdec $sdc {} {} {} $timing_before {}
  puts "eco: nothing was fixed, eco.def is the routed database unchanged"
  exit
}

# REPAIR, LEGALIZATION AND ROUTING
# Setup first, with the budgets held, then hold, with the views' checks.
set rerouted {}
set before_cells ""
foreach side {setup hold} {
  set other [expr {$side eq "setup" ? "hold" : "setup"}]
  if {[dict get $timing_before $side] >= [set ::eco_${side}_guard]} {
    continue
  }
  if {$side eq "setup"} {
    hold_partition_budgets $pairs [dict get $pair_insertion slow] $pair_budget_sdc 0.15
  }
  lassign [repair_routed [dict replace $timing_before $other 1e9] $eco_setup_guard $eco_hold_guard 1] side_cells side_nets
  release_partition_budgets
  if {$before_cells eq ""} {
    set before_cells $side_cells
  }
  set rerouted [lsort -unique [concat $rerouted $side_nets]]
}
source [file dirname [info script]]/../common/supply.tcl
check_placement
set violations [route_changed $results/eco_drc.rpt]
set antennas [check_antennas -report_file $results/eco_antenna.rpt]
puts "antenna violations: $antennas"

# TIMING AFTER
read_extracted_wires $results tdec_eco
read_constraints_on_wires $sdc
set timing_after [top_timing]
puts [timing_line "before" $timing_before]
puts [timing_line "after" $timing_after]
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area
write_eco_report $results/eco.rpt tdec $sdc $before_cells $rerouted $violations $timing_before $timing_after

# OUTPUTS
write_def $results/eco.def

# CHECKS
set route_failures {}
if {$violations eq "" || $violations != 0} {
  lappend route_failures "routing: $violations violations"
}
if {$antennas != 0} {
  lappend route_failures "antenna: $antennas nets"
}
finish_stage [concat [top_check_constraints] [check_supplies {VDD VSS}] $route_failures]
