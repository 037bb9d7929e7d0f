# RUN
set pair_threads 6

# CONSTRAINTS
# The layout is timed with the functional constraints, the scan enable and
# test mode left free, so that repairs also see the shift paths (scan hops
# and the enable) at the functional period and pad their hold.
proc read_pair_constraints {sdc} {
  read_constraints $sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# CLOCK TREE
set clock_cluster_size 8             ;# the kit's fanout limit binds the tree too
set clock_max_skew 0.15
set parity_clock_lead 0.40           ;# bank clock ahead of its registers, fast corner

# REPAIR
# Hold into the parity banks at the fast corner needs about 0.1 ns in hand.
# Setup is repaired 0.30 ns inside the clock for the fill, which sign-off's
# extraction leaves out: with the fill as ground the alpha store's read
# path lost 0.40 ns and missed by 0.100 ns at 8.333 ns.
set hold_margin 0.1
set setup_margin 0.30

# ROUTING
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# REPORTS
# Worst slack of each check at each corner, over the path groups
proc report_corner_slacks {} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      with_output_to_variable text {report_checks -scenes $corner -path_delay $delay -format slack_only}
      set worst ""
      foreach line [split $text \n] {
        if {[llength $line] == 2 && [string is double -strict [lindex $line 1]]} {
          set slack [lindex $line 1]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      puts "slack $corner $check [expr {$worst eq "" ? "none" : $worst}]"
    }
  }
}

# Mean, earliest and latest clock arrival at the registers, and their
# spread, for each corner; the top balances its tree against these.
proc write_clock_figures {file stage} {
  set report [open $file w]
  puts $report "# clock arrival at the partition's registers, $stage"
  puts $report "corner mean_ns earliest_ns latest_ns spread_ns"
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set arrivals [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%s %.3f %.3f %.3f %.3f" $corner $mean $low $high [expr {$high - $low}]]
    puts [format "clock: %s mean %.3f ns, %.3f to %.3f ns, spread %.3f ns" $corner $mean $low $high [expr {$high - $low}]]
  }
  close $report
}
