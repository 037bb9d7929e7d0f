source [file dirname [info script]]/../flow/common/top_views.tcl
source [file dirname [info script]]/../flow/parasitics.tcl

set_thread_count [env_or THREADS 1]
set results $::env(RESULTS)

# LEVEL AS THE FLOW READS IT
if {[env_or PAIR_LEF ""] ne ""} {
  read_top_views $::env(PAIR_LEF) $::env(PAIR_LIB) $::env(PAIR_FAST_LIB)
} else {
  read_corner_views [list $parity_macro]
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set name [$block getName]
set dbu [$block getDbUnitsPerMicron]

# WITHOUT FILL
# Both extractions are the open extractor's, from a DEF, as the flow's
# parasitics are (flow/parasitics.tcl, write_corner_spefs).
if {[env_or PAIR_LEF ""] ne ""} {
  set lefs [list $tech_lef $cell_lef [macro_file $llr_macro lef] $::env(PAIR_LEF)]
} else {
  set lefs [list $tech_lef $cell_lef [macro_file $parity_macro lef]]
}
write_corner_spefs $results ${name}_nofill $::env(DEF) $lefs

# FILL AS GROUND WIRES
# The extraction ignores obstructions, and shapes of the DEF's fill section
# added about half the capacitance that the same shapes add as wires of a
# ground net. Every fill shape goes in as a wire of VSS on its layer, since
# grounded fill couples more than floating fill.
set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
set added [dict create]

# The DEF holds a special wire as a path, whose center line lies on the
# grid, so a shape that is odd in both directions grows by one unit in x.
proc add_shape {layer x1 y1 x2 y2} {
  if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
    incr x2
  }
  odb::dbSBox_create $::ground [$::tech findLayer $layer] $x1 $y1 $x2 $y2 FILLWIRE
  dict incr ::added $layer
}

proc fill_layer {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "fill on $layer_name, which is no routing layer"
  }
  return $layer_name
}

proc microns {value} {
  expr {round($value * $::dbu)}
}

set input [open $::env(FILL)]
while {[gets $input line] >= 0} {
  lassign $line layer x1 y1 x2 y2
  add_shape [fill_layer $layer] [microns $x1] [microns $y1] [microns $x2] [microns $y2]
}
close $input

# The partition's fill at each of its placements. The top's extraction sees
# only the partition's abstract, so without these its wires over and beside
# the partitions would see no fill there.
set placements {}
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pair_name} {
    lappend placements [$inst getTransform]
    lappend outlines [$inst getBBox]
  }
}

# The partition fills without knowing the top's wires, which run inside its
# outline where its abstract leaves room. A shape that would touch one is
# left out and counted, since it would join that net's metal.
proc overlaps {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $a 2] >= [lindex $b 0] && [lindex $a 1] <= [lindex $b 3] && [lindex $a 3] >= [lindex $b 1]}
}

proc top_wires {bin} {
  set wires [dict create]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      set box [$shape getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![tcl::mathfunc::max {*}[lmap outline $::outlines {overlaps $rect [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]}]]} {
        continue
      }
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        for {set x [expr {[lindex $rect 0] / $bin}]} {$x <= [lindex $rect 2] / $bin} {incr x} {
          for {set y [expr {[lindex $rect 1] / $bin}]} {$y <= [lindex $rect 3] / $bin} {incr y} {
            dict lappend wires $layer,$x,$y [list {*}$rect [$net getName]]
          }
        }
      }
    }
  }
  return $wires
}

proc wire_at {wires bin layer rect} {
  for {set x [expr {[lindex $rect 0] / $bin}]} {$x <= [lindex $rect 2] / $bin} {incr x} {
    for {set y [expr {[lindex $rect 1] / $bin}]} {$y <= [lindex $rect 3] / $bin} {incr y} {
      if {![dict exists $wires $layer,$x,$y]} {
        continue
      }
      foreach wire [dict get $wires $layer,$x,$y] {
        if {[overlaps $rect $wire]} {
          return [lindex $wire 4]
        }
      }
    }
  }
  return ""
}

if {[env_or PAIR_FILL ""] ne ""} {
  if {[llength $placements] == 0} {
    error "PAIR_FILL given, but no $pair_name is placed in $name"
  }
  set bin 20000
  set wires [top_wires $bin]
  set left_out [dict create]
  set touched [dict create]
  set shape [odb::Rect]
  set input [open $::env(PAIR_FILL)]
  while {[gets $input line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    fill_layer $layer
    foreach transform $placements {
      $shape init [microns $x1] [microns $y1] [microns $x2] [microns $y2]
      $transform apply $shape
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set net [wire_at $wires $bin $layer $rect]
      if {$net ne ""} {
        dict incr left_out $layer
        dict set touched $net 1
        continue
      }
      add_shape $layer {*}$rect
    }
  }
  close $input
  puts "fill: the partition's at [llength $placements] placements"
  if {[dict size $left_out] > 0} {
    puts "fill: left out [join [lmap {layer count} $left_out {format "%s %d" $layer $count}] {, }] of the partition's shapes, which touch [dict size $touched] top nets ([join [lrange [lsort [dict keys $touched]] 0 5] {, }])"
  }
}

# A ground plane over the whole die on each layer of COVER stands for the
# fill of the level above on that layer, at any placement.
set die [$block getDieArea]
foreach layer [env_or COVER ""] {
  add_shape [fill_layer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  puts "fill: a plane over the die on $layer"
}

puts "fill: [join [lmap {layer count} $added {format "%s %d" $layer $count}] {, }] shapes as VSS wires"
write_def $results/fill_bound.def

# WITH FILL
# Extracted and scaled to the corners as the flow does.
write_corner_spefs $results ${name}_fill $results/fill_bound.def $lefs

# CAPACITANCE RISE
# Each extraction read its own DEF, so nets are matched by their names in
# each file's name map.
proc net_capacitances {file} {
  set capacitances [dict create]
  set names [dict create]
  set section ""
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> net value]} {
      dict set capacitances [expr {[dict exists $names $net] ? [dict get $names $net] : $net}] $value
    } elseif {[regexp {^\*([A-Z_]+)\M(.*)$} $line -> section value] && $section eq "C_UNIT" && [string trim $value] ne "1 PF"} {
      error "$file gives capacitance in [string trim $value], not in pF"
    } elseif {$section eq "NAME_MAP" && [regexp {^(\*[0-9]+) (\S+)$} $line -> index net]} {
      dict set names $index $net
    }
  }
  close $input
  list $capacitances $names
}

lassign [net_capacitances $results/${name}_nofill_nominal.spef] before
lassign [net_capacitances $results/${name}_fill_nominal.spef] after
set total_before 0.0
set total_after 0.0
set risen 0
set largest {0.0 0.0 none}
dict for {net value} $before {
  if {![dict exists $after $net]} {
    error "net $net of the extraction without fill is missing with fill"
  }
  set filled [dict get $after $net]
  set total_before [expr {$total_before + $value}]
  set total_after [expr {$total_after + $filled}]
  if {$filled > $value} {
    incr risen
    if {$filled - $value > [lindex $largest 0]} {
      set largest [list [expr {$filled - $value}] $value $net]
    }
  }
}
lassign $largest rise base largest_net
puts [format "capacitance: %.3f pF without fill, %.3f pF at the bound (%+.2f %%), %d of %d nets rose, most %s by %.2f fF (%+.1f %%)" \
  $total_before $total_after [expr {100.0 * ($total_after - $total_before) / $total_before}] $risen [dict size $before] \
  $largest_net [expr {1000.0 * $rise}] [expr {$base > 0 ? 100.0 * $rise / $base : 0.0}]]
if {[dict size $added] > 0 && $risen == 0} {
  puts "FAIL fill bound: no net's capacitance rose, so the extraction did not see the fill"
  exit 1
}
puts "fill bound: $results/fill_bound.def, ${name}_fill_nominal.spef, ${name}_fill_slow.spef, ${name}_fill_fast.spef"
