# MACRO CLOCK LEADS
# A macro's wrapper registers drive its inputs or capture its outputs,
# directly or through buffers, inverters, delay cells and at most one level
# of other logic. Its lead is the earliest clock arrival at those registers
# less the latest arrival at its own clock pins.

# Cells with one signal input and one output, which the trace passes
# without counting a level
proc passes_signal {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    } else {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Registers reached from a net, back to its driver or on to its sinks
proc registers_from_net {net direction levels registers visited_name found_name} {
  upvar 1 $visited_name visited $found_name found
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] != ($direction eq "back")} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $registers $name]} {
      dict set found $name [dict get $registers $name]
      continue
    }
    set through [passes_signal $inst]
    if {[[$inst getMaster] isBlock] || (!$through && $levels == 0) || [dict exists $visited $name,$direction,$levels]} {
      continue
    }
    dict set visited $name,$direction,$levels 1
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other getSigType] ne "SIGNAL" ||
          [$other isOutputSignal] == ($direction eq "back")} {
        continue
      }
      registers_from_net $other_net $direction [expr {$through ? $levels : $levels - 1}] $registers visited found
    }
  }
}

# Wrapper registers of a macro, as a dict of instance and clock pin
proc wrapper_registers {macro clock_pins} {
  set registers {}
  foreach pin [register_clock_pins clk] {
    dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] $pin
  }
  set inst [[ord::get_db_block] findInst $macro]
  set visited {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $clock_pins} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "forward" : "back"}]
    registers_from_net $net $direction 1 $registers visited found
  }
  return $found
}

# Lead of each macro at one corner, as a dict of macro and lead in ns; a
# lead that cannot be measured is "".
proc measure_macro_leads {macros clock_pins corner} {
  set leads {}
  foreach macro $macros {
    set macro_times {}
    foreach pin $clock_pins {
      lappend macro_times [clock_arrival [get_pins $macro/$pin] $corner]
    }
    set register_times {}
    foreach pin [dict values [wrapper_registers $macro $clock_pins]] {
      lappend register_times [clock_arrival $pin $corner]
    }
    if {[llength $register_times] == 0 || "" in $macro_times || "" in $register_times} {
      puts "macro lead $macro $corner: not measured, [llength $register_times] wrapper registers, clock pins at [join $macro_times {, }]"
      dict set leads $macro ""
      continue
    }
    set macro_time [tcl::mathfunc::max {*}$macro_times]
    set register_time [tcl::mathfunc::min {*}$register_times]
    set lead [expr {$register_time - $macro_time}]
    dict set leads $macro $lead
    puts [format "macro lead %s %s: clock %.3f ns, earliest of %d wrapper registers %.3f ns, lead %.3f ns" \
      $macro $corner $macro_time [llength $register_times] $register_time $lead]
  }
  return $leads
}

# Every macro's lead at least release 2.0's, compared in picoseconds as
# reported. A macro without a figure, or a figure without a macro, fails.
proc check_macro_leads {leads release_leads} {
  set failures {}
  dict for {macro lead} $leads {
    if {![dict exists $release_leads $macro]} {
      lappend failures "macro lead $macro: no figure of release 2.0"
    } elseif {$lead eq ""} {
      lappend failures "macro lead $macro: not measured"
    } elseif {round($lead * 1000) < round([dict get $release_leads $macro] * 1000)} {
      lappend failures [format "macro lead %s: %.3f ns, below release 2.0's %.3f ns" $macro $lead [dict get $release_leads $macro]]
    }
  }
  foreach macro [dict keys $release_leads] {
    if {![dict exists $leads $macro]} {
      lappend failures "macro lead $macro: figure of release 2.0 but no such macro"
    }
  }
  return $failures
}
