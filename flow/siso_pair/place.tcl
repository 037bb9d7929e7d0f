source [file dirname [info script]]/../common/views.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count $pair_threads
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/scan_stitch.tcl
source [file dirname [info script]]/../common/spares.tcl

set results [env_or RESULTS build/siso_pair]
set sdc [env_or SDC constraints/siso_pair.func.sdc]

read_views [list $parity_macro]
read_def $results/floorplan.def
read_pair_constraints $sdc
timing_setup
set_dont_use $dont_use_cells
set_routing_layers -signal [join $pair_routing -]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $pair_place_density -pad_left 1 -pad_right 1

# SPARE CELLS
# After global placement, so that the core stays sized by the function's
# cells, and before stitching, so that the spare flops join the chains.
insert_spares $pair_name

# SCAN CHAINS
stitch_partition_chains $pair_scan_chains

# PORT BUFFERS
# Every port that switches gets a cell of its own at the pin, so the port
# registers stay where the logic wants them.
buffer_ports -inputs -outputs

# DESIGN REPAIR
# The scan enable, held by case analysis only in sign-off's modes, gets its
# buffer tree here with the rest.
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
optimize_mirroring

# SUPPLY PINS OF NEW CELLS
source [file dirname [info script]]/../common/supply.tcl

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $results/place_timing.rpt
report_design_area

# OUTPUTS
write_def $results/place.def

# CHECKS
finish_stage [concat [check_constraints] [check_macros {R0}] [check_supplies {VDD VSS}]]
