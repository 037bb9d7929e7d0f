# Timing repair on a routed database. Only the cells that the repair
# resizes or adds are placed again, and only the nets whose pins changed or
# moved are routed again.

# EXTRACTION
# Each corner reads its own copy of one nominal extraction, as the final
# timing does; the extraction is the router's own, in the session.
proc read_extracted_wires {results name} {
  write_session_spefs $results $name
  foreach corner {slow fast} {
    read_spef -corner $corner $results/${name}_$corner.spef
  }
}

# The port budgets count from the registers' clock arrival at the time the
# constraints are read, so they are read again on the extracted wires, as
# sign-off reads them.
proc read_constraints_on_wires {sdc} {
  if {$::level_name eq "siso_pair"} {
    read_pair_constraints $sdc
  } else {
    read_constraints $sdc
  }
  set_propagated_clock [all_clocks]
}

# Setup binds at the slow corner and hold at the fast one.
proc eco_timing {} {
  return [dict create \
    setup [sta::worst_slack -max -scene slow] \
    setup_tns [sta::total_negative_slack -max -scene slow] \
    hold [sta::worst_slack -min -scene fast] \
    hold_tns [sta::total_negative_slack -min -scene fast]]
}

proc timing_line {label timing} {
  return [format "%s: setup %.3f ns (tns %.3f) at slow, hold %.3f ns (tns %.3f) at fast" $label \
    [dict get $timing setup] [dict get $timing setup_tns] [dict get $timing hold] [dict get $timing hold_tns]]
}

proc timing_met {timing} {
  return [expr {[dict get $timing setup] >= $::eco_setup_guard && [dict get $timing hold] >= $::eco_hold_guard}]
}

# SNAPSHOTS
# Master and location of every cell
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Pins of every signal net with their cell's master and location
proc net_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# LEGALIZATION
# Unchanged cells are locked while the placer runs, so that only resized
# and new cells move, and get their status back after it.
proc legalize_changed {before padding} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $padding -right $padding
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires. The repair drops the
# wires of every net it tries a change on, kept or not, so the nets to be
# routed again are all those left without wires.
proc destroy_changed_wires {before} {
  set block [ord::get_db_block]
  dict for {name pins} [net_snapshot] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# REPAIR
# Only the checks that come within their guard are repaired, to the guard.
# Cells keep their places and logic its structure: the repair sizes cells
# and adds buffers, and nothing else.
proc repair_routed {timing setup_margin hold_margin padding} {
  set checks {}
  if {[dict get $timing setup] < $::eco_setup_guard} {
    lappend checks -setup
  }
  if {[dict get $timing hold] < $::eco_hold_guard} {
    lappend checks -hold
  }
  set before_cells [cell_snapshot]
  set before_nets [net_snapshot]
  set unwired [unwired_nets]
  global_route -start_incremental
  repair_timing {*}$checks -setup_margin $setup_margin -hold_margin $hold_margin \
    -skip_cell_moves -skip_placing_again -skip_pin_swap -skip_gate_cloning -skip_remap -skip_buffer_removal
  legalize_changed $before_cells $padding
  destroy_changed_wires $before_nets
  set rerouted {}
  foreach name [unwired_nets] {
    if {$name ni $unwired} {
      lappend rerouted $name
    }
  }
  global_route -end_incremental
  return [list $before_cells $rerouted]
}

# Detailed route of the changed nets, and the router's own count of what is
# left, as the route stage reads it
proc route_changed {drc_report} {
  detailed_route -output_drc $drc_report -verbose 1
  utl::teeStringBegin
  detailed_route -check_only
  set violations [lindex [regexp -all -inline {Number of violations = ([0-9]+)} [utl::teeStringEnd]] end]
  puts "router violations: $violations"
  return $violations
}

# REPORT
proc write_eco_report {file level sdc before_cells rerouted violations timing_before timing_after} {
  set report [open $file w]
  puts $report "ECO of $level on the routed database, timed with $sdc"
  puts $report [timing_line "before" $timing_before]
  if {$timing_after eq ""} {
    puts $report "nothing was fixed: the routed database is unchanged"
    close $report
    return
  }
  puts $report [timing_line "after" $timing_after]

  set sized {}
  set added {}
  set removed {}
  set after_cells [cell_snapshot]
  dict for {name cell} $after_cells {
    if {![dict exists $before_cells $name]} {
      lappend added "$name [lindex $cell 0]"
    } elseif {[lindex [dict get $before_cells $name] 0] ne [lindex $cell 0]} {
      lappend sized "$name [lindex [dict get $before_cells $name] 0] -> [lindex $cell 0]"
    }
  }
  dict for {name cell} $before_cells {
    if {![dict exists $after_cells $name]} {
      lappend removed "$name [lindex $cell 0]"
    }
  }
  puts $report "cells sized: [llength $sized]"
  puts $report "cells added: [llength $added]"
  puts $report "cells removed: [llength $removed]"
  puts $report "nets rerouted: [llength $rerouted]"
  puts $report "router violations: $violations"
  foreach {title lines} [list "CELLS SIZED" $sized "CELLS ADDED" $added "CELLS REMOVED" $removed "NETS REROUTED" $rerouted] {
    puts $report "\n# $title"
    foreach line $lines {
      puts $report $line
    }
  }
  close $report
  puts "eco: [llength $sized] cells sized, [llength $added] added, [llength $removed] removed, [llength $rerouted] nets rerouted"
}
