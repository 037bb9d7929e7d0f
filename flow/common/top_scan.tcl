# LOCK-UP LATCHES
# Nearest free site in a box, on a row that lies inside it; returns {x y
# orientation} in database units.
proc site_in_box {box x y width} {
  set best {}
  set best_distance {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set x0 [expr {max([$row_box xMin], [lindex $box 0])}]
    set x1 [expr {min([$row_box xMax], [lindex $box 2])}]
    if {[$row_box yMin] < [lindex $box 1] || [$row_box yMax] > [lindex $box 3] || $x1 - $x0 < $width} {
      continue
    }
    set step [lindex [$row getSpacing] 0]
    set origin [lindex [$row getOrigin] 0]
    set site_x [expr {$origin + round(double($x - $origin) / $step) * $step}]
    set low [expr {$origin + int(ceil(double($x0 - $origin) / $step)) * $step}]
    set high [expr {$origin + int(floor(double($x1 - $width - $origin) / $step)) * $step}]
    set site_x [expr {min(max($site_x, $low), $high)}]
    set distance [expr {abs($site_x - $x) + abs([$row_box yMin] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list $site_x [$row_box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "no row in the box $box"
  }
  return $best
}

proc place_fixed {inst box x y} {
  set width [[$inst getMaster] getWidth]
  lassign [site_in_box $box $x $y $width] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
}

# One latch, open while the clock is low, on each scan hop from partition
# west to partition east, with its tie cell beside it in the channel. The
# latch holds the data that the west partition launched until the falling
# edge, so the east partition's capture can't race it whatever the skew
# between them. The chains' last hop to the scan outputs keeps no latch,
# which would delay scan_out to the falling edge.
proc insert_lockup_latches {west east chains clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch_master [$db findMaster sg13g2_dllrq_1]
  set tie_master [$db findMaster sg13g2_tiehi]
  set west_inst [$block findInst $west]
  set east_inst [$block findInst $east]
  set channel [list [[$west_inst getBBox] xMax] [[$west_inst getBBox] yMin] [[$east_inst getBBox] xMin] [[$west_inst getBBox] yMax]]
  set middle [expr {([lindex $channel 0] + [lindex $channel 2]) / 2}]
  set latch_width [$latch_master getWidth]
  set tie_width [$tie_master getWidth]
  set latches {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set from [$west_inst findITerm "scan_out\[$chain\]"]
    set to [$east_inst findITerm "scan_in\[$chain\]"]
    set hop [$from getNet]
    if {$hop eq "NULL" || [$to getNet] ne $hop} {
      error "$west scan_out\[$chain\] does not drive $east scan_in\[$chain\]"
    }
    set name "scan_lockup_${west}_$chain"
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
    [$latch findITerm D] connect $hop
    $to disconnect
    set out [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $out
    $to connect $out
    [$latch findITerm GATE_N] connect $clock_net
    set high [odb::dbNet_create $block "${name}_reset_b"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high

    set pin_y [lindex [$from getAvgXY] 2]
    set left [expr {$middle - ($latch_width + $tie_width) / 2}]
    place_fixed $latch $channel $left $pin_y
    place_fixed $tie $channel [expr {[lindex [$latch getLocation] 0] + $latch_width}] [lindex [$latch getLocation] 1]
    lappend latches $latch
  }
  return $latches
}

# CHAIN END FLOPS
# Each core chain ends in a top flop placed at its scan_out pin, so the
# port is driven from beside it and the long wire from the east partition
# is a flop-to-flop path of a whole cycle. The flop and its tie cell are
# placed at the pin and legalized with the rest.
proc insert_chain_end_flops {chains clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flop_master [$db findMaster sg13g2_dfrbpq_1]
  set tie_master [$db findMaster sg13g2_tiehi]
  set core [$block getCoreArea]
  set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set flops {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set exit [$port getNet]
    if {$exit eq "NULL"} {
      error "scan_out\[$chain\] is not stitched"
    }
    set name "scan_end_$chain"
    set flop [odb::dbInst_create $block $flop_master $name]
    set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
    [$flop findITerm D] connect $exit
    [$flop findITerm CLK] connect $clock_net
    set high [odb::dbNet_create $block "${name}_reset_b"]
    [$tie findITerm L_HI] connect $high
    [$flop findITerm RESET_B] connect $high
    set out [odb::dbNet_create $block "${name}_q"]
    [$flop findITerm Q] connect $out
    $port disconnect
    $port connect $out

    set pin [[lindex [$port getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [site_in_box $box $pin_x $pin_y [expr {[$flop_master getWidth] + [$tie_master getWidth]}]] x y orient
    foreach inst [list $flop $tie] {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    lappend flops $flop
  }
  return $flops
}

# FANOUT TREE
# Sinks of a net through the buffers and inverter pairs that repair put on
# it, with those buffers.
proc buffered_sinks {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]] && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      lassign [buffered_sinks [[$inst findITerm X] getNet]] below below_buffers
      set sinks [concat $sinks $below]
      set buffers [concat $buffers $below_buffers]
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

# Splits sinks into as few groups as the fanout allows: each cut halves
# the group count across the wider side, the sinks in proportion.
proc split_sinks {sinks fanout {groups 0}} {
  if {$groups == 0} {
    set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
  }
  if {$groups <= 1} {
    return [list $sinks]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend keyed [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set keyed [lsort -integer -index $index $keyed]
  set left_groups [expr {$groups / 2}]
  set cut [expr {round(double([llength $keyed]) * $left_groups / $groups)}]
  set result {}
  foreach part [list [lrange $keyed 0 [expr {$cut - 1}]] [lrange $keyed $cut end]] count [list $left_groups [expr {$groups - $left_groups}]] {
    set group {}
    foreach item $part {
      lappend group [lindex $item 0]
    }
    set result [concat $result [split_sinks $group $fanout $count]]
  }
  return $result
}

# A buffer for each group at the group's centre, then the same for the
# buffers' inputs, until one level fits under the driver. Leaf buffers
# drive a local cluster, the upper ones long wires.
proc build_fanout_tree {net fanout leaf_cell trunk_cell prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set level 0
  set created 0
  while {[llength $sinks] > $fanout} {
    set master [$db findMaster [expr {$level == 0 ? $leaf_cell : $trunk_cell}]]
    set inputs {}
    foreach group [split_sinks $sinks $fanout] {
      set buffer [odb::dbInst_create $block $master "${prefix}_${level}_$created"]
      set group_net [odb::dbNet_create $block "${prefix}_${level}_${created}_net"]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $group_net
      }
      [$buffer findITerm X] connect $group_net
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr created
    }
    set sinks $inputs
    incr level
  }
  return [list $created $level]
}

# The channel's placement blockage is cut around the latches and their
# ties, so that they stand legally and nothing else can join them.
proc open_blockage_for {insts} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set holes {}
    foreach inst $insts {
      set cell [$inst getBBox]
      if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
        lappend holes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      }
    }
    if {[llength $holes] == 0} {
      continue
    }
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    set y1 [$box yMax]
    odb::dbBlockage_destroy $blockage
    set rows {}
    foreach hole $holes {
      dict lappend rows [lindex $hole 1] $hole
    }
    foreach row_y [lsort -integer [dict keys $rows]] {
      set row_holes [lsort -integer -index 0 [dict get $rows $row_y]]
      set top [lindex $row_holes 0 3]
      if {$row_y > $y} {
        odb::dbBlockage_create $block $x0 $y $x1 $row_y
      }
      set x $x0
      foreach hole $row_holes {
        if {[lindex $hole 0] > $x} {
          odb::dbBlockage_create $block $x $row_y [lindex $hole 0] $top
        }
        set x [lindex $hole 2]
      }
      if {$x < $x1} {
        odb::dbBlockage_create $block $x $row_y $x1 $top
      }
      set y $top
    }
    if {$y < $y1} {
      odb::dbBlockage_create $block $x0 $y $x1 $y1
    }
  }
}
