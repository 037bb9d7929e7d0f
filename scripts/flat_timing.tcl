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
item [expr {[llength $unread] == 0}] "inputs: [expr {[llength $unread] ? "missing [join $unread {, }]" : "both netlists, [llength $partitions] partitions, SPEF of each"}]"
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
# data on every partition edge, through the lock-up latches between them;
# each partition's own run sees only its budget. Functional mode must time
# the metrics and shift mode the scan hops.
set hops {metrics {} scan {}}
foreach partition $partitions {
  set index [lsearch $partitions $partition]
  dict lappend hops scan {*}[get_pins $partition/scan_in*] {*}[get_pins $partition/scan_out*]
  if {$index > 0} {
    dict lappend hops metrics {*}[get_pins $partition/west_alpha_in*]
  }
  if {$index < [llength $partitions] - 1} {
    dict lappend hops metrics {*}[get_pins $partition/east_beta_in*]
  }
}
set needed [expr {$mode eq "func" ? "metrics" : "scan"}]
dict for {kind pins} $hops {
  set ends [find_timing_paths -path_delay min -through $pins -group_path_count 1]
  if {[llength $ends] == 0} {
    item [expr {$kind ne $needed}] "hold $kind hops: no path timed"
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  item [expr {$slack >= 0.0}] [format "hold $kind hops: worst %.3f ns, %s to %s" $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

puts [format "FIGURE flat_%s_%s wns %.3f tns %.3f hold %.3f" $mode $corner $wns $tns $hold]
exit $failed
