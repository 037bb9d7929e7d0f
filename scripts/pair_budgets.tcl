source [file dirname [info script]]/flat_view.tcl

set failed [expr {[llength $unread] > 0}]
set name "pair budgets $mode $corner"
proc item {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::name $text"
  if {!$ok} {
    set ::failed 1
  }
}

item [expr {[llength $unread] == 0 && [llength $partitions] == 4}] "inputs: [expr {[llength $unread] ? "missing [join $unread {, }]" : "[llength $partitions] partitions, parasitics [file tail $::env(TOP_SPEF)] and [file tail $::env(PAIR_SPEF)]"}]"
if {$parasitics} {
  item [expr {[llength $missing] == 0}] "parasitics: [llength $missing] loaded drivers without or with partial parasitics ([lrange $missing 0 4])"
}

# PARTITION BUDGETS
# The partition's own SDC of the mode is evaluated with its timing commands
# stubbed, so that the budgets here are exactly those it was closed against.
# The grade's partition SDC of the mode, named by PAIR_BUDGET_SDC
set pair_sdc [file join [file dirname [info script]] .. constraints siso_pair.$mode.sdc]
if {[info exists ::env(PAIR_BUDGET_SDC)]} {
  set pair_sdc $::env(PAIR_BUDGET_SDC)
}
set reader [interp create]
$reader eval {
  set budgets {}
  set period ""
  set uncertainty {setup 0.0 hold 0.0}
  proc unknown {args} {}
  proc source {args} {}
  proc at_mean_arrival {clock} { list -clock $clock }
  proc get_ports {patterns} { return $patterns }
  proc get_clocks {patterns} { return $patterns }
  proc create_clock {args} {
    set ::period [lindex $args [expr {[lsearch $args -period] + 1}]]
  }
  proc set_clock_uncertainty {args} {
    foreach side {setup hold} {
      if {"-$side" in $args} {
        dict set ::uncertainty $side [lindex $args [expr {[lsearch $args -$side] + 1}]]
      }
    }
  }
  proc port_delay {kind args} {
    set side [expr {"-max" in $args ? "max" : "min"}]
    set value [lindex $args [expr {[lsearch $args -$side] + 1}]]
    lappend ::budgets [list $kind $side $value [lindex $args end]]
  }
  proc set_input_delay {args} { port_delay input {*}$args }
  proc set_output_delay {args} { port_delay output {*}$args }
}
if {[catch {
  set channel [open $pair_sdc]
  set text [read $channel]
  close $channel
  $reader eval $text
} message]} {
  item 0 "budgets: cannot evaluate $pair_sdc ($message)"
  exit 1
}
set pair_budgets [$reader eval {set budgets}]
set pair_period [$reader eval {set period}]
set pair_uncertainty [$reader eval {set uncertainty}]
interp delete $reader
item [expr {$pair_period ne "" && [llength $pair_budgets] > 0}] "budgets: [file tail $pair_sdc], period $pair_period ns, [llength $pair_budgets] port delays"

# Later delays on a port replace earlier ones, as in the SDC.
proc budget {pin_name kind side} {
  set found ""
  foreach entry $::pair_budgets {
    lassign $entry entry_kind entry_side value patterns
    if {$entry_kind ne $kind || $entry_side ne $side} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $pin_name]} {
        set found $value
      }
    }
  }
  return $found
}

# PARTITION CLOCK
# Mean of the early and late rising clk arrival at each partition's edge
# triggered registers, macros and clock gates left out.
set clock_sums {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set partition [lindex [split [get_full_name $cell] /] 0]
  if {$partition ni $partitions} {
    continue
  }
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e10 || abs($late) > 1e10} {
    continue
  }
  dict lappend clock_sums $partition [expr {($early + $late) / 2.0}]
}
set clock_mean {}
foreach partition $partitions {
  if {![dict exists $clock_sums $partition]} {
    item 0 "clock $partition: no register with a clock arrival"
    continue
  }
  set times [dict get $clock_sums $partition]
  dict set clock_mean $partition [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
puts "clock mean arrival at the partition registers: [join [lmap {partition time} $clock_mean {format "%s %.3f ns" $partition $time}] {, }]"

# PIN GROUPS
set groups {
  rd_data {^rd_data}
  ld {^ld_}
  seq {^seq_}
  control {^(scan_en|test_mode|rst_n)$}
  west_alpha_in {^west_alpha_in}
  east_beta_in {^east_beta_in}
  scan_in {^scan_in}
  wr {^wr_}
  west_beta_out {^west_beta_out}
  east_alpha_out {^east_alpha_out}
  scan_out {^scan_out}
}
# Groups that the mode must time at every placement. The array ends have no
# neighbour: the west end's alpha input is the start state and its beta
# output is unread, the east end's alpha output is unread. In shift the top
# bounds scan_en and rst_n as asynchronous inputs, so they carry no clocked
# arrival there.
set expected [dict create \
  func {rd_data ld seq control west_alpha_in east_beta_in wr west_beta_out east_alpha_out} \
  shift {scan_in scan_out}]
set ends [dict create \
  [lindex $partitions 0] {west_alpha_in west_beta_out} \
  [lindex $partitions end] {east_alpha_out}]

proc group_of {pin_name} {
  foreach {group pattern} $::groups {
    if {[regexp $pattern $pin_name]} {
      return $group
    }
  }
  return ""
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e10}
}

# Late and early arrival of data launched by clk, from the timer's arrival
# report. Other clocks reach a partition pin only on paths that the top's
# exceptions cut from clk.
proc clk_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set early ""
  set late ""
  foreach line [split $text \n] {
    if {![regexp {^\(clk [\^v]\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
      continue
    }
    foreach time [list $rise_early $fall_early] {
      if {[finite $time] && ($early eq "" || $time < $early)} {
        set early $time
      }
    }
    foreach time [list $rise_late $fall_late] {
      if {[finite $time] && ($late eq "" || $time > $late)} {
        set late $time
      }
    }
  }
  list $early $late
}

proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# PIN TIMES
# A pin's times are read at the partition's own cell next to it: the port
# diode or first load of an input, the output driver of an output. The wire
# between that cell and the pin counts against the top.
set report_path ""
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set report_path $::env(REPORT)
  set report [open $report_path w]
  puts $report "# Partition pin budgets, $mode $corner, written by scripts/pair_budgets.tcl"
  puts $report "# placement pin group direction clock late early budget_late budget_early setup_margin hold_margin"
}
set worst {}
set untimed {}
set unknown {}
set timed_groups {}
foreach partition $partitions {
  if {![dict exists $clock_mean $partition]} {
    continue
  }
  set clock [dict get $clock_mean $partition]
  foreach pin [get_pins $partition/*] {
    set pin_name [get_name $pin]
    if {$pin_name eq "clk"} {
      continue
    }
    set group [group_of $pin_name]
    set direction [get_property $pin direction]
    if {$group eq ""} {
      lappend unknown $partition/$pin_name
      continue
    }
    set inner [get_nets -quiet $partition/$pin_name]
    if {[llength $inner] != 1} {
      lappend unknown "$partition/$pin_name (no net inside)"
      continue
    }
    set setup ""
    set hold ""
    if {$direction eq "input"} {
      set late_budget [budget $pin_name input max]
      set early_budget [budget $pin_name input min]
      set late ""
      set early ""
      set captured 0
      foreach load [leaf_pins $inner input] {
        lassign [clk_arrival $load] load_early load_late
        if {$load_late ne "" && ($late eq "" || $load_late < $late)} {
          set late $load_late
        }
        if {$load_early ne "" && ($early eq "" || $load_early < $early)} {
          set early $load_early
        }
        if {[finite [get_property $load slack_max]] || [finite [get_property $load slack_min]]} {
          set captured 1
        }
      }
      if {$late_budget eq "" || $early_budget eq ""} {
        lappend unknown "$partition/$pin_name (no budget)"
        continue
      }
      set late_limit [expr {$clock + $late_budget}]
      set early_limit [expr {$clock + $early_budget}]
      if {$captured && $late ne ""} {
        set setup [expr {$late_limit - $late}]
        set hold [expr {$early - $early_limit}]
      }
    } else {
      # The partition's own check holds its output to the period less the
      # output delay and setup uncertainty, and no earlier than the hold
      # uncertainty less the early output delay. The top must require no more.
      set late_budget [budget $pin_name output max]
      set early_budget [budget $pin_name output min]
      if {$late_budget eq "" || $early_budget eq ""} {
        lappend unknown "$partition/$pin_name (no budget)"
        continue
      }
      set late_limit [expr {$clock + $pair_period - $late_budget - [dict get $pair_uncertainty setup]}]
      set early_limit [expr {$clock + [dict get $pair_uncertainty hold] - $early_budget}]
      set drivers [leaf_pins $inner output]
      set late ""
      set early ""
      foreach driver $drivers {
        foreach edge {rise fall} {
          set arrival [get_property $driver arrival_max_$edge]
          set slack [get_property $driver slack_max_$edge]
          if {[finite $arrival] && [finite $slack]} {
            set required [expr {$arrival + $slack}]
            if {$late eq "" || $required < $late} {
              set late $required
            }
          }
          set arrival [get_property $driver arrival_min_$edge]
          set slack [get_property $driver slack_min_$edge]
          if {[finite $arrival] && [finite $slack]} {
            set required [expr {$arrival - $slack}]
            if {$early eq "" || $required > $early} {
              set early $required
            }
          }
        }
      }
      if {$late ne ""} {
        set setup [expr {$late - $late_limit}]
      }
      if {$early ne ""} {
        set hold [expr {$early_limit - $early}]
      }
    }
    if {$setup eq "" && $hold eq ""} {
      lappend untimed $partition/$pin_name
      continue
    }
    dict set timed_groups $partition $group 1
    if {$report_path ne ""} {
      puts $report [format "%s %s %s %s %.3f %s %s %.3f %.3f %s %s" $partition $pin_name $group $direction $clock \
        [expr {$late eq "" ? "-" : [format %.3f $late]}] [expr {$early eq "" ? "-" : [format %.3f $early]}] \
        $late_limit $early_limit [expr {$setup eq "" ? "-" : [format %.3f $setup]}] [expr {$hold eq "" ? "-" : [format %.3f $hold]}]]
    }
    foreach {side margin} [list setup $setup hold $hold] {
      if {$margin eq ""} {
        continue
      }
      set key [list $group $partition $side]
      if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $margin $pin_name]
      }
    }
  }
}
if {$report_path ne ""} {
  close $report
}

# TABLE
puts [format "%-15s %-8s %9s %-22s %9s %-22s" group placement setup "at pin" hold "at pin"]
foreach {group pattern} $groups {
  foreach partition $partitions {
    set cells {}
    foreach side {setup hold} {
      set key [list $group $partition $side]
      if {[dict exists $worst $key]} {
        lassign [dict get $worst $key] margin pin_name
        lappend cells [format %9.3f $margin] [format %-22s $pin_name]
      } else {
        lappend cells [format %9s -] [format %-22s ""]
      }
    }
    puts [format "%-15s %-8s %s %s %s %s" $group $partition {*}$cells]
    puts [format "MARGIN %s %s %s %s %s %s" $mode $corner $group $partition [string trim [lindex $cells 0]] [string trim [lindex $cells 2]]]
  }
}

# VERDICTS
foreach partition $partitions {
  set broken 0
  foreach {group pattern} $groups {
    set text {}
    set bad 0
    foreach side {setup hold} {
      set key [list $group $partition $side]
      if {[dict exists $worst $key]} {
        lassign [dict get $worst $key] margin pin_name
        lappend text [format "%s %.3f ns at %s" $side $margin $pin_name]
        if {$margin < 0.0} {
          set bad 1
        }
      }
    }
    if {$bad} {
      item 0 "$partition $group: [join $text {, }]"
      set broken 1
    }
  }
  set lows {}
  foreach side {setup hold} {
    set low ""
    dict for {key value} $worst {
      lassign $key group placement key_side
      if {$placement eq $partition && $key_side eq $side && ($low eq "" || [lindex $value 0] < [lindex $low 0])} {
        set low [list [lindex $value 0] "[lindex $value 1] ($group)"]
      }
    }
    lappend lows [expr {$low eq "" ? "$side none" : [format "%s %.3f ns at %s" $side {*}$low]}]
  }
  if {!$broken} {
    item 1 "$partition budgets: worst [join $lows {, }]"
  }
  set missing_groups {}
  foreach group [dict get $expected $mode] {
    if {[dict exists $ends $partition] && $group in [dict get $ends $partition]} {
      continue
    }
    if {![dict exists $timed_groups $partition $group]} {
      lappend missing_groups $group
    }
  }
  item [expr {[llength $missing_groups] == 0}] "$partition paths: [expr {[llength $missing_groups] ? "no path in [join $missing_groups {, }]" : "every expected group timed"}]"
}
item [expr {[llength $unknown] == 0}] "pins: [llength $unknown] without a group, net or budget ([lrange $unknown 0 4])"
puts "untimed pins ([llength $untimed]): [join $untimed { }]"
set lows {}
foreach side {setup hold} {
  set low ""
  dict for {key value} $worst {
    if {[lindex $key 2] eq $side && ($low eq "" || [lindex $value 0] < $low)} {
      set low [lindex $value 0]
    }
  }
  if {$low eq ""} {
    lappend lows -
  } else {
    lappend lows [format %.3f $low]
  }
}
puts [format "FIGURE pair_budgets_%s_%s setup %s hold %s untimed %d" $mode $corner {*}$lows [llength $untimed]]
exit $failed
