source [file dirname [info script]]/../common/views.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count $pair_threads
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/spares.tcl
source [file dirname [info script]]/../common/rows.tcl
source [file dirname [info script]]/../parasitics.tcl

set results [env_or RESULTS build/siso_pair]
set sdc [env_or SDC constraints/siso_pair.func.sdc]

read_corner_views [list $parity_macro]
read_def $results/eco.def
set ::clock_tree_built 1
read_pair_constraints $sdc
timing_setup
set_extraction_rules_file $rc_rules

# FILL
# Fill cells alone: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
lassign [open_rows 10.0 1.92] opened opened_area
puts [format "open rows: %d filler cells taken out, %.3f mm2" $opened [expr {$opened_area / 1e6}]]
source [file dirname [info script]]/../common/supply.tcl
check_placement -verbose

# FINAL DATABASE AND NETLIST
write_def $results/final.def
write_verilog $results/final.v
write_abstract_lef $results/$pair_name.lef

# PARASITICS
write_corner_spefs $results $pair_name $results/final.def [list $tech_lef $cell_lef [macro_file $parity_macro lef]]

# FINAL TIMING
foreach corner {slow fast} {
  read_spef -corner $corner $results/${pair_name}_$corner.spef
}
report_corner_slacks
report_tns -max -digits 3
report_tns -min -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $results/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $results/final_hold.rpt
report_design_area
write_clock_figures $results/clock.txt "final, on extracted wires"
set counts [dict create cells 0 fill 0 buffers 0 clock 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    dict incr counts fill
    continue
  }
  dict incr counts cells
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    dict incr counts clock
  }
}
lassign [spare_summary] spares ties diodes spare_text
puts "cells: [dict get $counts cells] placed, [expr {[dict get $counts cells] - $spares - $ties - $diodes}] of the function and $spare_text; [dict get $counts fill] fill"

# CHECKS
finish_stage [concat [check_constraints] [check_macros {R0}] [check_supplies {VDD VSS}] [check_spares $pair_name]]
