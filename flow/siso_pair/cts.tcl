source [file dirname [info script]]/../common/views.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count $pair_threads
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/spares.tcl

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

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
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
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $results/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $results/cts_hold.rpt
report_design_area

# TREE FIGURES FOR THE TOP
write_clock_figures $results/clock.txt "after the tree, on estimated wires"

# OUTPUTS
write_def $results/cts.def

# CHECKS
finish_stage [concat [check_constraints] [check_macros {R0}] [check_supplies {VDD VSS}]]
