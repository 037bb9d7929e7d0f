# The partition's abstract with the obstruction slivers that stand inside
# its own pins taken out. They are the pins' own wiring, so the layout is
# unchanged, but the router counts them as foreign metal and can't reach
# some Metal4 pins beside them without a spacing marker. The partition's
# metal fill is obstructed in full on every layer it fills.
# Run as: tclsh pair_lef.tcl IN.lef OUT.lef
lassign $argv source_path target_path
set margin 0.05
# The partition's metal fill stays this far inside its outline (PAIR_FILL_EDGE
# of its GDS rule), which leaves the band along the edge to the top's wiring.
set fill_edge 10.0
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

set source [open $source_path]
set lines [split [read $source] \n]
close $source

# pins by layer
set pins {}
set pin ""
set layer ""
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
    continue
  }
  if {$pin eq ""} {
    continue
  }
  if {[regexp {LAYER (\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    dict lappend pins $layer [list $x0 $y0 $x1 $y1]
  }
}

proc inside_pin {pins layer x0 y0 x1 y1 margin} {
  if {![dict exists $pins $layer]} {
    return 0
  }
  foreach box [dict get $pins $layer] {
    lassign $box px0 py0 px1 py1
    if {$x0 >= $px0 - $margin && $x1 <= $px1 + $margin && $y0 >= $py0 - $margin && $y1 <= $py1 + $margin} {
      return 1
    }
  }
  return 0
}

# fill area
if {![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} [join $lines \n] -> width height]} {
  error "no SIZE in $source_path"
}
# TopMetal1 is filled only between the outermost supply straps, which are
# its only shapes, so the top keeps the margins beside them.
set fill_obstruction {}
foreach layer $fill_layers {
  lassign [list $fill_edge $fill_edge [expr {$width - $fill_edge}] [expr {$height - $fill_edge}]] x0 y0 x1 y1
  if {$layer eq "TopMetal1"} {
    if {![dict exists $pins $layer]} {
      error "no TopMetal1 pins in $source_path"
    }
    set boxes [dict get $pins $layer]
    set x0 [expr {max($x0, [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]])}]
    set y0 [expr {max($y0, [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]])}]
    set x1 [expr {min($x1, [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]])}]
    set y1 [expr {min($y1, [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]])}]
  }
  lappend fill_obstruction "    LAYER $layer ;" [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
}

# obstructions
set output {}
set in_obs 0
set removed 0
set added 0
foreach line $lines {
  if {[regexp {^  OBS} $line]} {
    set in_obs 1
    lappend output $line {*}$fill_obstruction
    set added 1
    continue
  } elseif {$in_obs && [regexp {^  END} $line]} {
    set in_obs 0
  }
  if {$in_obs} {
    regexp {LAYER (\S+)} $line -> layer
    if {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] && [inside_pin $pins $layer $x0 $y0 $x1 $y1 $margin]} {
      incr removed
      continue
    }
  }
  lappend output $line
}
if {!$added} {
  error "no OBS section in $source_path"
}

set target [open $target_path w]
puts -nonewline $target [join $output \n]
close $target
puts [format "pair lef: %d obstruction rectangles inside pins taken out, fill obstructed from %.2f um inside the outline on %s" \
  $removed $fill_edge [join $fill_layers ", "]]
