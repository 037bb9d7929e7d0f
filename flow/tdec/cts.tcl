source [file dirname [info script]]/../common/top_views.tcl
source [file dirname [info script]]/../common/top_clock.tcl
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/spares.tcl
source [file dirname [info script]]/../common/macro_leads.tcl
source [file dirname [info script]]/macro_leads.tcl

set results [env_or RESULTS build/tdec]
set sdc [env_or SDC constraints/tdec.func.sdc]
set pair_lef [env_or PAIR_LEF build/siso_pair/$pair_name.lef]
set pair_lib [env_or PAIR_LIB build/siso_pair/${pair_name}_$slow_corner.lib]
set pair_fast_lib [env_or PAIR_FAST_LIB build/siso_pair/${pair_name}_$fast_corner.lib]
set_thread_count [env_or THREADS 4]

read_top_views $pair_lef $pair_lib $pair_fast_lib
read_def $results/scan.def
read_constraints $sdc
timing_setup
set_dont_use $top_dont_use_cells
set_routing_layers -signal [join $top_routing -]
set block [ord::get_db_block]
puts "neighbour nets: [keep_neighbour_nets], latches kept: [keep_lockup_latches], spares kept: [keep_spares]"

set pairs [partitions]

set pair_insertion [partition_insertion $pair_lib]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $llr_macro} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]

# SRAM CLOCK PINS
# Taken off the clock before the tree is built, and hung on an earlier tap
# after it.
set sram_clock_pins {A_CLK B_CLK}
foreach bank $banks {
  foreach pin $sram_clock_pins {
    [[$block findInst $bank] findITerm $pin] disconnect
  }
}

# CHANNELS
# The lock-up latches stand in the channels, 2 mm high, and no row outside
# comes near most of them. The channels' blockages turn soft, so that the
# tree's leaf buffers can stand beside them.
set channel_width [expr {round(50.0 * [$block getDbUnitsPerMicron])}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] - [$box xMin] < $channel_width} {
    $blockage setSoft
  }
}

# CLOCK TREES
# The partitions' clock pins are sinks with the insertion delay of their
# timing view, so the tree reaches them that much earlier than the top's
# registers.
clock_tree_synthesis -max_skew 0.15 -sink_clustering_size 8
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals slow $pairs {}

# PARTITION CLOCK PINS
# Neighbours exchange data over the 40 um channels, so their clock pins
# are held within 0.1 ns of each other; the tree is evened out to 0.03 ns.
balance_partition_clocks $pairs slow 0.03
report_clock_arrivals slow $pairs {}

# EARLY SRAM CLOCKS
# The lead is set at the fast corner, where the banks' input hold binds;
# at the slow corner it comes out about twice as long, which the address
# and write paths can spare. No tap may come later than the aim. The
# tree's early taps lie up to 2.5 mm from a bank, so each bank's buffer
# stands halfway along its wire, which brought u_bank0 from 0.81 ns to
# 0.71 ns at the fast corner. The nets that lead to the partitions' clock
# pins are no taps: four bank buffers on u_pair1's leaf made it 0.14 ns
# later than the others.
set sram_lead [env_or SRAM_LEAD 0.50]
set pair_clock_nets [clock_path_nets [lmap pair $pairs {[$block findInst $pair] findITerm clk}]]
foreach bank $banks {
  lassign [hang_sram_clocks $bank $sram_clock_pins $sram_lead fast 32 sg13g2_buf_8 8 0.0 0.5 $pair_clock_nets] target error tap
  puts [format "sram %s: clock aimed at %.3f ns, off by %+.3f ns, from %s" $bank $target $error $tap]
}
report_clock_arrivals slow $pairs {}

# CONSTRAINTS AGAIN
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_arrivals $corner $pairs $banks
}

# PARTITION BUDGETS
# The partition's views time its pins by its own paths, which leave the top
# far more room than the partition's budgets. Every clocked partition pin is
# held to its budget by pin group, so that repair also mends a slow top path
# that the views would pass. The diodes at the partition pins and the
# extracted wires add up to about 0.2 ns to these paths after repair, so
# they are held 0.35 ns inside the budget.
set pair_budget_sdc [env_or PAIR_BUDGET_SDC constraints/siso_pair.func.sdc]
lassign [hold_partition_budgets $pairs [dict get $pair_insertion slow] $pair_budget_sdc 0.35] budget_inputs budget_outputs
puts "budgets: $budget_inputs partition inputs and $budget_outputs outputs held to [file tail $pair_budget_sdc], 0.35 ns inside; $::partition_budget_direct inputs driven straight by a partition left to its checks"

# TIMING REPAIR
# Setup at the slow corner, then hold at both; the hold cells that end on
# a bank's pins are counted apart.
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -setup -setup_margin $top_fill_margin -skip_pin_swap
puts "budgets: [release_partition_budgets] partition inputs released for hold repair"
# The margin covers what extraction adds at the port paths, so that the
# routed design needs no second repair.
repair_timing -hold -hold_margin 0.12
set hold_cells 0
set sram_hold_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $before_hold [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
    continue
  }
  incr hold_cells
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $llr_macro} {
      incr sram_hold_cells
      break
    }
  }
}
puts "hold cells: $hold_cells added after the tree, $sram_hold_cells of them at bank pins"

# DETAILED PLACEMENT
source [file dirname [info script]]/../common/supply.tcl
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
  set top_mean [report_clock_arrivals $corner $pairs $banks]
  if {[dict exists $pair_insertion $corner]} {
    set pin_mean 0.0
    foreach pair $pairs {
      set pin_mean [expr {$pin_mean + [clock_arrival [get_pins $pair/clk] $corner] / [llength $pairs]}]
    }
    puts [format "port registers %s: partition %.3f ns (pins %.3f, insertion %.3f), top %.3f ns, apart %.3f ns" $corner \
      [expr {$pin_mean + [dict get $pair_insertion $corner]}] $pin_mean [dict get $pair_insertion $corner] $top_mean \
      [expr {abs($pin_mean + [dict get $pair_insertion $corner] - $top_mean)}]]
  }
}
set macro_leads [measure_macro_leads $banks $sram_clock_pins fast]
report_clock_skew
foreach corner {slow fast} {
  puts "worst slack $corner setup [format %.3f [sta::worst_slack -max -scene $corner]] hold [format %.3f [sta::worst_slack -min -scene $corner]]"
}
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $results/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $results/cts_timing.rpt
report_design_area

write_def $results/cts.def

# CHECKS
finish_stage [concat [top_check_constraints] [check_supplies {VDD VSS}] [check_macro_leads $macro_leads $release_macro_leads]]
