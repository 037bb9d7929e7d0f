source [file dirname [info script]]/../common/top_views.tcl
source [file dirname [info script]]/../common/top_scan.tcl
source [file dirname [info script]]/../common/checks.tcl

set results [env_or RESULTS build/tdec]
set sdc [env_or SDC constraints/tdec.func.sdc]
set pair_lef [env_or PAIR_LEF build/siso_pair/$pair_name.lef]
set pair_lib [env_or PAIR_LIB build/siso_pair/${pair_name}_$slow_corner.lib]
set pair_fast_lib [env_or PAIR_FAST_LIB build/siso_pair/${pair_name}_$fast_corner.lib]
set_thread_count [env_or THREADS 4]

read_top_views $pair_lef $pair_lib $pair_fast_lib
read_def $results/place.def
read_constraints $sdc
timing_setup
set_dont_use $top_dont_use_cells
set_routing_layers -signal [join $top_routing -]
set block [ord::get_db_block]

# LOCK-UP LATCHES AND CHAIN ENDS
# The top's registers lead each core chain and are stitched at placement;
# here each hop between neighbouring partitions gets its latch, and each
# chain a flop at its scan_out pin.
set clock_net [[$block findBTerm clk] getNet]
set pairs [partitions]
set latches 0
foreach west [lrange $pairs 0 end-1] east [lrange $pairs 1 end] {
  incr latches [llength [insert_lockup_latches $west $east $pair_scan_chains $clock_net]]
}
puts "scan: $latches lock-up latches"
puts "scan: [llength [insert_chain_end_flops $pair_scan_chains $clock_net]] chain end flops"
set channel_cells {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    lappend channel_cells $inst
  }
}
open_blockage_for $channel_cells
puts "neighbour nets: [keep_neighbour_nets], latches kept: [keep_lockup_latches]"

# SCAN ENABLE TREE
# Repair at placement strings the enable through buffer chains up to twenty
# deep. It is rebuilt as a tree of fanout eight, split by location.
set enable_net [[$block findBTerm scan_en] getNet]
lassign [buffered_sinks $enable_net] enable_sinks enable_buffers
foreach iterm $enable_sinks {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach buffer $enable_buffers {
  set net [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
lassign [build_fanout_tree $enable_net 8 sg13g2_buf_2 sg13g2_buf_8 scan_enable] created levels
puts "scan enable: [llength $enable_buffers] buffers removed, [llength $enable_sinks] sinks, $created buffers in $levels levels"

# LEGALIZE
source [file dirname [info script]]/../common/supply.tcl
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -through [get_pins scan_lockup_*/D] -path_delay max -digits 3 > $results/scan_latches.rpt
report_design_area

write_def $results/scan.def

# CHECKS
finish_stage [concat [top_check_constraints] [check_supplies {VDD VSS}]]
