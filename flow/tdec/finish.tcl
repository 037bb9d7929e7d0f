source [file dirname [info script]]/../common/top_views.tcl
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/spares.tcl
source [file dirname [info script]]/../common/rows.tcl

set results [env_or RESULTS build/tdec]
set sdc [env_or SDC constraints/tdec.func.sdc]
set pair_lef [env_or PAIR_LEF build/siso_pair/$pair_name.lef]
set pair_lib [env_or PAIR_LIB build/siso_pair/${pair_name}_$slow_corner.lib]
set pair_fast_lib [env_or PAIR_FAST_LIB build/siso_pair/${pair_name}_$fast_corner.lib]
set_thread_count [env_or THREADS 4]

read_top_views $pair_lef $pair_lib $pair_fast_lib
read_def $results/eco.def
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
timing_setup

# FILL
# Filler cells only: the kit's decap cells break a Metal1 spacing rule
# beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# OPEN ROWS
# Runs of 10 um or more, four sites kept at each end
lassign [open_rows 10.0 1.92] opened opened_area
puts [format "open rows: %d filler cells taken out, %.3f mm2" $opened [expr {$opened_area / 1e6}]]

source [file dirname [info script]]/../common/supply.tcl
check_placement

# REPORTS
set cells 0
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fill
  } else {
    incr cells
  }
}
lassign [spare_summary] spares ties diodes spare_text
puts "final: $cells cells, [expr {$cells - $spares - $ties - $diodes}] of the function and $spare_text; $fill fill cells"

write_def $results/final.def
write_verilog $results/final.v

# CHECKS
finish_stage [concat [top_check_constraints] [check_supplies {VDD VSS}] [check_spares tdec]]
