# The partition's abstract with the obstruction slivers that stand inside
# its own pins taken out. They are the pins' own wiring, so the layout is
# unchanged, but the router counts them as foreign metal and can't reach
# some Metal4 pins beside them without a spacing marker.
# Run as: tclsh pair_lef.tcl IN.lef OUT.lef
lassign $argv source_path target_path
set margin 0.05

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

# obstructions
set output {}
set in_obs 0
set removed 0
foreach line $lines {
  if {[regexp {^  OBS} $line]} {
    set in_obs 1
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

set target [open $target_path w]
puts -nonewline $target [join $output \n]
close $target
puts "pair lef: $removed obstruction rectangles inside pins taken out"
