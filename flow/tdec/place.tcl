source [file dirname [info script]]/../common/views.tcl
source [file dirname [info script]]/../common/checks.tcl

set results [env_or RESULTS build/tdec]
set sdc [env_or SDC constraints/tdec.func.sdc]
set pair_lef [env_or PAIR_LEF build/siso_pair/$pair_name.lef]
set pair_lib [env_or PAIR_LIB build/siso_pair/${pair_name}_$slow_corner.lib]

read_views [list $llr_macro] [list $pair_name $pair_lef $pair_lib]
read_def $results/floorplan.def
read_constraints $sdc
timing_setup
set_dont_use $dont_use_cells
set_routing_layers -signal [join $top_routing -]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
optimize_mirroring

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $results/place_timing.rpt
report_design_area

write_def $results/place.def

# CHECKS
finish_stage [concat [check_constraints] [check_macros {R0 MX}] [check_supplies {VDD VSS}]]
