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
set_dont_use $top_dont_use_cells
set block [ord::get_db_block]
puts "neighbour nets: [keep_neighbour_nets], latches kept: [keep_lockup_latches]"

# GLOBAL ROUTE
# Metal2 and Metal3 are held back a little for pin access under the cells.
# The partitions' north pin fields are the tightest place, so the upper
# layers, which carry the runs to them, are given in full.
set_routing_layers -signal [join $top_routing -] -clock Metal3-TopMetal1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0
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

# RIP-UP AND REROUTE
# The partition's abstract keeps a sliver of its own wiring inside some of
# its Metal4 pins, and an approach that lands beside it breaks spacing. The
# nets at such markers, with their neighbours at that pin field, lose their
# wires and are routed again.
proc marker_nets {report} {
  set names {}
  set source [open $report]
  foreach line [split [read $source] \n] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  close $source
  return $names
}

proc field_nets {net_names span} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne $::pair_name} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      foreach other [[$iterm getInst] getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL" || $other_net in $nets} {
          continue
        }
        lassign [$other getAvgXY] ok other_x other_y
        if {abs($other_x - $x) <= $span && abs($other_y - $y) <= $span} {
          lappend nets $other_net
        }
      }
    }
  }
  return $nets
}

set span [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
for {set round 1} {$round <= 3} {incr round} {
  set names [marker_nets $results/route_drc.rpt]
  if {[llength $names] == 0} {
    break
  }
  set nets [field_nets $names $span]
  puts "reroute $round: [llength $names] nets at markers, [llength $nets] nets routed again"
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/route_drc.rpt -droute_end_iter 64 -verbose 1
}
set_extraction_rules_file $kit_dir/IHP_rcx_patterns.rules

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
set route_failures {}
set markers [llength [marker_nets $results/route_drc.rpt]]
if {$markers > 0} {
  lappend route_failures "routing: detailed route left markers on $markers nets"
}
finish_stage [concat [top_check_constraints] [check_supplies {VDD VSS}] $route_failures]
