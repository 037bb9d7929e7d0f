source [file dirname [info script]]/../common/top_views.tcl
source [file dirname [info script]]/../common/checks.tcl

set results [env_or RESULTS build/tdec]
set sdc [env_or SDC constraints/tdec.func.sdc]
set pair_lef [env_or PAIR_LEF build/siso_pair/$pair_name.lef]
set pair_lib [env_or PAIR_LIB build/siso_pair/${pair_name}_$slow_corner.lib]
set pair_fast_lib [env_or PAIR_FAST_LIB build/siso_pair/${pair_name}_$fast_corner.lib]
set global_only [env_or GLOBAL_ONLY 0]
set threads [env_or THREADS 4]
set_thread_count $threads

read_top_views $pair_lef $pair_lib $pair_fast_lib
read_def $results/antenna.def
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
timing_setup
set_dont_use $dont_use_cells
set block [ord::get_db_block]
puts "neighbour nets: [keep_neighbour_nets], latches kept: [keep_lockup_latches]"

# GLOBAL ROUTE
# Metal2 and Metal3 are held back for pin access under the cells and the
# banks; the upper layers carry the long runs to the partitions.
set_routing_layers -signal [join $top_routing -] -clock Metal3-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file $results/congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "global route $corner setup [format %.3f [sta::worst_slack -max -scene $corner]] hold [format %.3f [sta::worst_slack -min -scene $corner]]"
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $results/groute_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $results/groute_timing.rpt

# ANTENNAS ON TOP NETS
repair_antennas -iterations 5 -ratio_margin 30
source [file dirname [info script]]/../common/supply.tcl
check_placement
if {$global_only} {
  write_def $results/groute.def
  exit
}

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter 64 -verbose 1

# HOLD ON EXTRACTED WIRES
# Hold repaired after the tree on estimated wires stays within a few ps of
# zero at some port paths once extracted, so it is repaired again on the
# routed design with a margin, and the touched nets routed again.
set_extraction_rules_file $kit_dir/IHP_rcx_patterns.rules
repair_routed_timing -hold_margin 0.05 -setup_margin 0.05 -extract_args [list -ext_model_file $kit_dir/IHP_rcx_patterns.rules]
source [file dirname [info script]]/../common/supply.tcl
check_antennas -report_file $results/antenna.rpt

write_def $results/route.def

# REPORTS
# Extracted wires; the global route's estimate reads hold up to 1.3 ns
# worse once the detailed routes stand.
extract_parasitics -for_timing
foreach corner {slow fast} {
  puts "routed $corner setup [format %.3f [sta::worst_slack -max -scene $corner]] hold [format %.3f [sta::worst_slack -min -scene $corner]]"
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $results/route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $results/route_timing.rpt
report_design_area

# CHECKS
finish_stage [concat [top_check_constraints] [check_supplies {VDD VSS}]]
