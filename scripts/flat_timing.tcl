source [file dirname [info script]]/flat_view.tcl

set failed [expr {[llength $unread] > 0}]
set name "flat $mode $corner"
proc item {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::name $text"
  if {!$ok} {
    set ::failed 1
  }
}

# INPUTS
item [expr {[llength $unread] == 0 && [llength $partitions] == 4}] "inputs: [expr {[llength $unread] ? "missing [join $unread {, }]" : "[llength $partitions] partitions, parasitics [file tail $::env(TOP_SPEF)] and [file tail $::env(PAIR_SPEF)]"}]"
if {$parasitics} {
  item [expr {[llength $missing] == 0}] "parasitics: [llength $missing] loaded drivers without or with partial parasitics ([lrange $missing 0 4])"
}

# WHOLE DESIGN
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
item [expr {$wns >= 0.0}] [format "setup: WNS %.3f ns, TNS %.3f ns" $wns $tns]
item [expr {$hold >= 0.0}] [format "hold: worst %.3f ns" $hold]

# NEIGHBOUR HOPS
# Edge metrics launched in one partition and captured in the next, and scan
# data across each boundary through its lock-up latches; each partition's
# own run sees only its budget. Functional mode must time the metrics and
# shift mode the scan hops.
proc worst_hold {pins} {
  set ends [find_timing_paths -path_delay min -through $pins -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set needed [expr {$mode eq "func" ? "metrics" : "scan"}]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set west [lindex $partitions [expr {$index - 1}]]
  set east [lindex $partitions $index]
  set hops [list \
    metrics [concat [get_pins $east/west_alpha_in*] [get_pins $west/east_beta_in*]] \
    scan [concat [get_pins $west/scan_out*] [get_pins $east/scan_in*]]]
  foreach {kind pins} $hops {
    set found [worst_hold $pins]
    if {[llength $found] == 0} {
      item [expr {$kind ne $needed}] "hold $kind $west-$east: no path timed"
      continue
    }
    lassign $found slack from to
    item [expr {$slack >= 0.0}] [format "hold $kind %s-%s: worst %.3f ns, %s to %s" $west $east $slack $from $to]
  }
}

puts [format "FIGURE flat_%s_%s wns %.3f tns %.3f hold %.3f" $mode $corner $wns $tns $hold]
exit $failed
