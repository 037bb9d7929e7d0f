source [file dirname [info script]]/../common/views.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count $pair_threads
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/spares.tcl
source [file dirname [info script]]/../common/top_clock.tcl
source [file dirname [info script]]/../common/macro_leads.tcl
source [file dirname [info script]]/macro_leads.tcl

set results [env_or RESULTS build/siso_pair]
set sdc [env_or SDC constraints/siso_pair.func.sdc]

read_corner_views [list $parity_macro]
read_def $results/place.def
read_pair_constraints $sdc
timing_setup
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_routing_layers -signal [join $pair_routing -]
puts "spares: [keep_spares] kept from repair"

# PARITY BANK CLOCK PINS
# Taken off the clock before the tree is built, and hung on an earlier tap
# after it.
set block [ord::get_db_block]
set parity_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $parity_macro} {
    lappend parity_banks [$inst getName]
    [$inst findITerm A_CLK] disconnect
  }
}
set parity_banks [lsort -dictionary $parity_banks]

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# EARLY PARITY BANK CLOCKS
# The read from a bank into its capture registers is the partition's
# longest path, while the bank's inputs have over 6 ns to spare at the slow
# corner. The lead is set at the fast corner, where the bank's input hold
# binds, and comes out longer at the slow one.
set parity_lead [env_or PARITY_LEAD $parity_clock_lead]
foreach bank $parity_banks {
  lassign [hang_sram_clocks $bank {A_CLK} $parity_lead fast] target error tap
  puts [format "parity %s: clock aimed at %.3f ns, off by %+.3f ns, from %s" $bank $target $error $tap]
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# PORT BUDGETS FROM THE TREE
# The constraints are read again now that the tree stands, so that the port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_pair_constraints $sdc
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow one and hold at
# the fast one in the same pass.
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
source [file dirname [info script]]/../common/supply.tcl

# REPORTS
estimate_parasitics -placement
report_corner_slacks
report_tns -max -digits 3
report_tns -min -digits 3
report_clock_skew -digits 3
report_clock_latency -digits 3
foreach corner {slow fast} {
  foreach bank $parity_banks {
    set times {}
    foreach pin [register_clock_pins clk] {
      if {[string match "[lindex [split $bank .] 0].*" [get_full_name $pin]]} {
        lappend times [clock_arrival $pin $corner]
      }
    }
    lassign [summary $times] count mean
    set arrival [clock_arrival [get_pins $bank/A_CLK] $corner]
    puts [format "parity %s %s: clock %.3f ns, %.3f ns before its %d registers" $bank $corner $arrival [expr {$mean - $arrival}] $count]
  }
}
set macro_leads [measure_macro_leads $parity_banks {A_CLK} fast]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $results/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $results/cts_hold.rpt
report_design_area

# TREE FIGURES FOR THE TOP
write_clock_figures $results/clock_tree.txt "after the tree, on estimated wires"

# OUTPUTS
write_def $results/cts.def

# CHECKS
finish_stage [concat [check_constraints] [check_macros {R0}] [check_supplies {VDD VSS}] [check_macro_leads $macro_leads $release_macro_leads]]
