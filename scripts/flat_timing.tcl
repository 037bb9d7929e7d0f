source [file dirname [info script]]/flat_view.tcl

set failed [expr {[llength $unread] > 0}]
set configuration [file rootname [file rootname [file tail $::env(SDC)]]]
set name "flat $configuration $mode $corner"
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

# WORST PATHS
# The worst setup and hold path of the whole design and the partition pins
# that its data passes. Inside a partition the net of a pin has the pin's
# name. A port's budget counts from the register clock pin nearest the mean
# arrival, which in this flat view can lie inside a partition, so that pin is
# named as well.
set boundary {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    dict set boundary [get_full_name $pin] 1
  }
}

proc crossed_pins {end} {
  set pins [lreverse [[$end path] pins]]
  set start [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name [get_property $end startpoint]]]
  set crossed {}
  foreach pin [lrange $pins [expr {max($start, 0)}] end] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict exists $::boundary [get_full_name $net]] && [lindex $crossed end] ne [get_full_name $net]} {
      lappend crossed [get_full_name $net]
    }
  }
  return $crossed
}

# Where the port's delay counts from, read in the report of the same path:
# the pin named before its external delay, the clock edge, or a path delay
# bound in place of a clocked check. Empty when the report is not found.
proc budget_reference {end delay} {
  set start [get_property $end startpoint]
  set from [expr {[llength [get_ports -quiet [get_full_name $start]]] ? "-from" : "-through"}]
  with_output_to_variable report {report_checks -path_delay $delay $from $start -to [get_property $end endpoint] -format full_clock_expanded -digits 4}
  if {![regexp {(-?[0-9.]+)\s+slack \(} $report -> slack] || abs($slack - [get_property $end slack]) > 0.0005} {
    return {}
  }
  if {[regexp -line {^\s+\S+\s+\S+\s+(max|min)_delay$} $report]} {
    return [list "a path delay bound"]
  }
  set pin "the clock edge"
  foreach line [split $report \n] {
    if {[string match "*external delay*" $line]} {
      return [list $pin]
    }
    if {[string match "*data arrival time*" $line] || [string match "*(rise edge)*" $line] || [string match "*(fall edge)*" $line]} {
      set pin "the clock edge"
    }
    regexp {[\^v] (\S+) \((?!in\)|out\))} $line -> pin
  }
  return {}
}

foreach {check delay} {setup max hold min} {
  set end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} {
    item 0 "worst $check path: none timed"
    continue
  }
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  set crossed [crossed_pins $end]
  set text [format "%s path %.3f ns from %s to %s, %s" $check [get_property $end slack] $from $to \
    [expr {[llength $crossed] ? "through [join $crossed {, }]" : "through no partition pin"}]]
  if {[llength [get_ports -quiet [list $from $to]]] > 0} {
    set reference [budget_reference $end $delay]
    if {[llength $reference] == 0} {
      item 0 "worst $check path: no port budget found in the report of $from to $to"
    }
    append text ", port delay from [expr {[llength $reference] ? [lindex $reference 0] : "unknown"}]"
  }
  puts "FIGURE flat_${configuration}_${mode}_$corner $text"
}

puts [format "FIGURE flat_%s_%s_%s wns %.3f tns %.3f hold %.3f" $configuration $mode $corner $wns $tns $hold]
exit $failed
