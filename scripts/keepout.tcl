source [file dirname [info script]]/../flow/common/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro [list $parity_macro $llr_macro] {
  read_lef [macro_file $macro lef]
}
read_lef $::env(PAIR_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} {
  source $::env(FAULTS)
}

# KEEP-OUT BOX
# The widest obstruction that starts at the die's south-west corner.
set x0 [$die xMin]
set y0 [$die yMin]
set x1 $x0
set y1 $y0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] - $x0 > $x1 - $x0} {
    set x1 [$box xMax]
    set y1 [$box yMax]
  }
}
if {$x1 == $x0} {
  puts "FAIL keepout box: no obstruction at the south-west corner of [file tail $::env(DEF)]"
  exit 1
}
set size [format "%.1f x %.1f um" [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]

# The box must still be the monitor's tenth of the die, or a shrunk
# obstruction would pass.
set share [expr {100.0 * ($x1 - $x0) * ($y1 - $y0) / (double([$die dx]) * [$die dy])}]
set box_ok [expr {$share >= 9.0 && $share <= 11.0}]
puts [format "%s keepout box: %s, %.1f%% of the die" [expr {$box_ok ? "PASS" : "FAIL"}] $size $share]

proc inside {xmin ymin xmax ymax} {
  expr {$xmax > $::x0 && $xmin < $::x1 && $ymax > $::y0 && $ymin < $::y1}
}

# INSTANCES
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend cells [$inst getName]
  }
}

# SIGNAL WIRES AND VIAS
# Each shape of a net whose wire comes near the box.
set wires {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set box [$wire getBBox]
  if {![inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend wires [$net getName]
      break
    }
  }
}

# GRID SHAPES
set grid {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend grid "[$net getName] [[$box getTechLayer] getName]"
      }
    }
  }
}

# PINS
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend pins [$bterm getName]
      }
    }
  }
}

set failed 0
foreach {kind found} [list instances $cells "wires and vias" $wires "grid shapes" $grid pins $pins] {
  set ok [expr {[llength $found] == 0}]
  puts "[expr {$ok ? "PASS" : "FAIL"}] keepout $kind: [llength $found] in the $size box ([lrange $found 0 4])"
  if {!$ok} {
    set failed 1
  }
}

puts "FIGURE keepout intruders [expr {[llength $cells] + [llength $wires] + [llength $grid] + [llength $pins]}] box $size"

# A design without routing would pass the wire item unseen.
set ok [expr {$routed > 0}]
puts "[expr {$ok ? "PASS" : "FAIL"}] keepout routing: $routed routed nets read from [file tail $::env(DEF)]"
exit [expr {$failed || !$ok || !$box_ok}]
