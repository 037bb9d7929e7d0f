source [file dirname [info script]]/flat_view.tcl

set register_limit 0.6
set partition_limit 0.1
set failed 0
proc item {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] port skew $::corner $text"
  if {!$ok} {
    set ::failed 1
  }
}

item [expr {[llength $unread] == 0 && [llength $partitions] == 4}] "inputs: [expr {[llength $unread] ? "missing [join $unread {, }]" : "[llength $partitions] partitions, parasitics [file tail $::env(TOP_SPEF)] and [file tail $::env(PAIR_SPEF)]"}]"
if {$parasitics} {
  item [expr {[llength $missing] == 0}] "parasitics: [llength $missing] loaded drivers without or with partial parasitics ([lrange $missing 0 4])"
}

# PORT REGISTERS
# Flops on either side of every partition data port, in the partition and
# at the top or in the neighbour. Clock, reset and test pins are no data
# ports, and the lock-up latches on scan hops are no flops.
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro]} {
    dict set flops [get_full_name $cell] $pin
  }
}
set clock_pins {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {[regexp {^(clk|rst_n|scan_en|test_mode)$} [get_name $pin]]} {
      continue
    }
    set ends [concat [get_fanin -to $pin -startpoints_only] [get_fanout -from $pin -endpoints_only]]
    foreach end $ends {
      if {[get_property $end is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $end]]
      if {[dict exists $flops $name]} {
        dict set clock_pins $name [dict get $flops $name]
      }
    }
  }
}

# Late rising arrival of clk at each register
set arrivals {}
dict for {name pin} $clock_pins {
  lappend arrivals [list [get_property $pin arrival_max_rise] $name]
}
set arrivals [lsort -real -index 0 $arrivals]
if {[llength $arrivals] == 0} {
  item 0 "registers: no partition port register found"
} else {
  lassign [lindex $arrivals 0] early_time early_name
  lassign [lindex $arrivals end] late_time late_name
  set skew [expr {$late_time - $early_time}]
  item [expr {$skew <= $register_limit}] [format "registers: %d port registers within %.3f ns (limit %.1f), %.3f ns at %s to %.3f ns at %s" \
    [llength $arrivals] $skew $register_limit $early_time $early_name $late_time $late_name]
}

# PARTITION CLOCK PINS
# Seen at the leaf pins that each partition's clk port feeds; these lie at
# the same place in every placement, so their spread is that of the ports.
set pin_times {}
foreach partition $partitions {
  set times {}
  foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $times] == 0} {
    item 0 "clock pins: nothing found behind $partition/clk"
    continue
  }
  lappend pin_times [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
if {[llength $pin_times] == [llength $partitions] && [llength $partitions] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]
  item [expr {$spread <= $partition_limit}] [format "clock pins: %d partitions within %.3f ns (limit %.1f), arrivals %s ns" \
    [llength $partitions] $spread $partition_limit [join [lmap time $pin_times {format %.3f $time}] {, }]]
  puts [format "FIGURE port_skew_%s registers %.3f partitions %.3f" $corner $skew $spread]
}
exit $failed
