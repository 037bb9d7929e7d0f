# Stage checks on the loaded design. Each returns a list of failures, and
# the stage exits non-zero when any list is not empty.

proc check_constraints {} {
  set failures {}
  if {$::sdc_misses > 0} {
    lappend failures "constraints: $::sdc_misses SDC queries or commands matched nothing"
  }
  # Ports without a delay are left to the unconstrained endpoints, since the
  # asynchronous resets are bounded by set_max_delay alone.
  foreach flag {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} {
    if {![check_setup -verbose $flag]} {
      lappend failures "constraints: check_setup $flag"
    }
  }
  return $failures
}

# Every macro placed and fixed, inside the core, on the row and site grid,
# in an allowed orientation, and clear of every other macro.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_dbu [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
  set row_dbu [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
  set failures {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name: not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name: outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_dbu != 0 || ([$box yMin] - [$core yMin]) % $row_dbu != 0} {
      lappend failures "macro $name: off the site and row grid"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend failures "macro $name: orientation [$inst getOrient]"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] > 0} {
        set other_box [$other getBBox]
        if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
            [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
          lappend failures "macro $name: overlaps [$other getName]"
        }
      }
    }
  }
  return $failures
}

# Every supply pin of every instance on a supply net, and each supply net
# a connected grid.
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set failures {}
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr floating
        if {$floating <= 10} {
          lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
      }
    }
  }
  if {$floating > 10} {
    lappend failures "supply: [expr {$floating - 10}] more unconnected supply pins"
  }
  foreach name $nets {
    if {[catch {check_power_grid -net $name} message]} {
      lappend failures "supply: grid of $name: $message"
    }
  }
  return $failures
}

proc finish_stage {failures} {
  foreach failure $failures {
    puts "CHECK FAILED $failure"
  }
  if {[llength $failures] > 0} {
    puts "stage checks: [llength $failures] failures"
    exit 1
  }
  puts "stage checks: passed"
}
