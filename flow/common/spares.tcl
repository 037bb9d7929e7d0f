# SPARE CELLS
# Groups of gates with their inputs tied low and their outputs open, and a
# scan flop with only D tied, which sits in a chain on its domain's clock,
# reset and scan enable like any register. A metal-only change later
# rewires gate pins, and D and Q of a flop.

set spare_prefix spare_
set spare_gates {
  nand2    sg13g2_nand2_1
  nor2     sg13g2_nor2_1
  inverter sg13g2_inv_1
  mux2     sg13g2_mux2_1
  buffer   sg13g2_buf_4
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8               ;# the kit's fanout limit
set spare_diode sg13g2_antennanp
set spare_region_min_area 1000.0     ;# um2, smaller slivers of rows get no group
set spare_region_min_height 20.0     ;# um, as are strips of a few rows
set spare_unit_radius 30.0           ;# um, unit groups around the unit's centre

# About 1% of the routed level's cells, six spares to a group
set spare_groups {siso_pair 58 tdec 33}

# Groups beside the control units, found by instance name, the rest on the
# grid. An engine's control is its slot counter and step schedule. At the
# top one group also stands above each partition's north pin field, where
# its shared controls and write strobe leave (INSTANCE/PIN). Spare flops of
# a unit's groups take the unit's domain, those of the grid clk.
set engine_control {step* bank* rem_* start_d* *_run_q* *_load_q* *_edge_q* *_last_q* fwd_addr_q*}
set spare_units [dict create \
  siso_pair [dict create \
    engine0 [list [lmap name $engine_control {string cat u_engine0. $name}] 4 clk] \
    engine1 [list [lmap name $engine_control {string cat u_engine1. $name}] 4 clk]] \
  tdec [dict create \
    apb_regs   {u_apb_regs.*   3 pclk} \
    sequencer  {u_sequencer.*  2 clk} \
    llr_input  {u_llr_input.*  2 clk} \
    dec_output {u_dec_output.* 2 clk} \
    bank_net   {u_bank_net.*   2 clk} \
    pair0      {u_pair0/wr_valid 1 clk} \
    pair1      {u_pair1/wr_valid 1 clk} \
    pair2      {u_pair2/wr_valid 1 clk} \
    pair3      {u_pair3/wr_valid 1 clk}]]
set spare_domains {siso_pair {clk} tdec {clk pclk}}
set spare_diodes {siso_pair 0 tdec 1}

# QUERIES
proc is_spare {inst} {
  return [string match $::spare_prefix* [$inst getName]]
}

# Kind from the name's last field; ties of a group are tie0, tie1, ...
proc spare_kind {inst} {
  set kind [lindex [split [$inst getName] _] end]
  return [expr {[string match tie* $kind] ? "tie" : $kind}]
}

proc spare_group_of {inst} {
  return [join [lrange [split [$inst getName] _] 0 end-1] _]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net a signal starts from, through buffers and inverters: a port's
# net or a logic cell's output; "" for a tie or no driver.
proc net_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return ""
    }
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Clock net and reset net of a domain: the clock port's own net, and the
# reset most of the domain's registers start from.
proc domain_nets {port} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $port] getNet]
  set counts {}
  foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$inst findITerm CLK] eq "NULL" || [is_spare $inst] || [$reset getNet] eq "NULL"} {
      continue
    }
    if {[clock_port_of $inst] ne $port} {
      continue
    }
    set root [net_root [$reset getNet]]
    if {$root ne ""} {
      dict incr counts [$root getName]
    }
  }
  if {[dict size $counts] == 0} {
    error "no register of $port has a reset"
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  return [list $clock_net [$block findNet $best] [dict get $counts $best]]
}

# Cells of a unit by instance name, spares left out, or one instance pin;
# returns the count and the centre in dbu.
proc unit_centre {patterns} {
  set block [ord::get_db_block]
  if {[llength $patterns] == 1 && [regexp {^([^*/]+)/([^*/]+)$} $patterns -> name pin]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "no pin $patterns"
    }
    lassign [[$inst findITerm $pin] getAvgXY] ok x y
    return [list 1 $x $y]
  }
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[is_spare $inst] || ![$inst isPlaced]} {
      continue
    }
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no cells of $patterns"
  }
  return [list $count [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# REGIONS
# Rectangles of rows clear of macros and blockages. Each row loses what a
# blockage or macro covers, and a span over the same x range as one in the
# row below extends that region upwards.
proc spare_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach cut $blocked {
      lassign $cut x0 y0 x1 y1
      if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
        continue
      }
      set left {}
      foreach span $free {
        lassign $span a b
        if {$x1 <= $a || $x0 >= $b} {
          lappend left $span
          continue
        }
        if {$x0 > $a} {
          lappend left [list $a $x0]
        }
        if {$x1 < $b} {
          lappend left [list $x1 $b]
        }
      }
      set free $left
    }
    foreach span $free {
      dict lappend spans [$box yMin] [list {*}$span [$box yMax]]
    }
  }

  set regions {}
  set open {}
  foreach y [lsort -integer [dict keys $spans]] {
    # abutting row segments at one height are one span
    set merged {}
    foreach span [lsort -integer -index 0 [dict get $spans $y]] {
      if {[llength $merged] > 0 && [lindex $merged end 1] >= [lindex $span 0]} {
        lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
      } else {
        lappend merged $span
      }
    }
    foreach span $merged {
      lassign $span x0 x1 top
      set key "$x0 $x1 $y"
      if {[dict exists $open $key]} {
        set index [dict get $open $key]
        dict unset open $key
        lset regions $index 3 $top
      } else {
        set index [llength $regions]
        lappend regions [list $x0 $y $x1 $top]
      }
      dict set open "$x0 $x1 $top" $index
    }
  }

  set width [expr {round([spare_group_width 1] * $dbu)}]
  set kept {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$x1 - $x0 >= $width && $y1 - $y0 >= $::spare_region_min_height * $dbu &&
        double($x1 - $x0) * ($y1 - $y0) >= $::spare_region_min_area * $dbu * $dbu} {
      lappend kept $region
    }
  }
  return $kept
}

proc spare_group_width {diode} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set masters [concat [dict values $::spare_gates] [dict get $::scan_map sg13g2_dfrbpq_1] $::spare_tie $::spare_tie]
  if {$diode} {
    lappend masters $::spare_diode
  }
  set width 0
  foreach name $masters {
    set width [expr {$width + [[$db findMaster $name] getWidth]}]
  }
  return [expr {double($width) / $dbu}]
}

# GRID
# A pitch from the area and the count; each region holds its share of the
# area in points, at least one, on a lattice of its own shape. The pitch
# shrinks until the count is reached.
proc spare_grid {regions count} {
  set total 0.0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set pitch [expr {1.5 * sqrt($total / max(1, $count))}]
  while {1} {
    set points {}
    set index 0
    foreach region $regions {
      lassign $region x0 y0 x1 y1
      set width [expr {double($x1 - $x0)}]
      set height [expr {double($y1 - $y0)}]
      set share [expr {max(1, round($width * $height / ($pitch * $pitch)))}]
      if {$width >= $height} {
        set lines [expr {max(1, round(sqrt($share * $height / $width)))}]
        set columns [expr {max(1, round(double($share) / $lines))}]
      } else {
        set columns [expr {max(1, round(sqrt($share * $width / $height)))}]
        set lines [expr {max(1, round(double($share) / $columns))}]
      }
      for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
          lappend points [list [expr {round($x0 + ($column + 0.5) * $width / $columns)}] \
            [expr {round($y0 + ($line + 0.5) * $height / $lines)}] $index]
        }
      }
      incr index
    }
    if {[llength $points] >= $count} {
      return $points
    }
    set pitch [expr {$pitch * 0.99}]
  }
}

# The nearest point inside a region that a group fits at
proc nearest_in_regions {regions x y width} {
  set best {}
  set best_distance ""
  set index 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set px [expr {min(max($x, $x0 + $width / 2), $x1 - $width / 2)}]
    set py [expr {min(max($y, $y0), $y1 - 1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py $index]
    }
    incr index
  }
  return $best
}

# INSERTION
# One group: the gates, the flop of its domain, tie cells of at most the
# fanout limit, and at the top a diode; side by side on the row at the
# point, for the legalizer to settle.
proc insert_spare_group {name point region nets flop_master diode} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $point x y
  lassign $region x0 y0 x1 y1
  lassign $nets clock_net reset_net enable_net

  set insts {}
  set inputs {}
  dict for {kind master} $::spare_gates {
    set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_$kind"]
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set flop [odb::dbInst_create $block $flop_master "${name}_flop"]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm RESET_B] connect $reset_net
  [$flop findITerm SCE] connect $enable_net
  lappend inputs [$flop findITerm D]
  lappend insts $flop

  set tie_master [$db findMaster $::spare_tie]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set output [$mterm getName]
    }
  }
  for {set start 0; set tie 0} {$start < [llength $inputs]} {incr start $::spare_tie_fanout; incr tie} {
    set inst [odb::dbInst_create $block $tie_master "${name}_tie$tie"]
    set net [odb::dbNet_create $block "${name}_low$tie"]
    [$inst findITerm $output] connect $net
    foreach iterm [lrange $inputs $start [expr {$start + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend insts $inst
  }
  if {$diode} {
    lappend insts [odb::dbInst_create $block [$db findMaster $::spare_diode] "${name}_diode"]
  }

  # on the row at the point, the group centred on it
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set orient R0
  set row_y $y0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      set orient [$row getOrient]
      set row_y [$box yMin]
      set site [lindex [$row getSpacing] 0]
      set origin [lindex [$row getOrigin] 0]
    }
  }
  if {![info exists site]} {
    error "no row under spare group $name"
  }
  set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
  set left [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
  }
  return $insts
}

# Spares of a level; prints each unit's centre and the groups by region,
# and returns the number of groups.
proc insert_spares {level} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set enable_net [[$block findBTerm scan_en] getNet]
  set diode [dict get $::spare_diodes $level]

  # the scan flop the design uses most
  set masters {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      dict incr masters [[$inst getMaster] getName]
    }
  }
  set flop_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
  set flop_master [[ord::get_db] findMaster $flop_name]

  set domains {}
  foreach port [dict get $::spare_domains $level] {
    lassign [domain_nets $port] clock_net reset_net registers
    dict set domains $port [list $clock_net $reset_net $enable_net]
    puts "spares: domain $port, clock [$clock_net getName], reset [$reset_net getName] ($registers registers)"
  }

  set regions [spare_regions]
  set width [expr {round([spare_group_width $diode] * $dbu)}]
  set radius [expr {round($::spare_unit_radius * $dbu)}]
  set groups {}
  set unit_groups 0
  dict for {unit spec} [dict get $::spare_units $level] {
    lassign $spec patterns count domain
    lassign [unit_centre $patterns] cells x y
    puts [format "spares: unit %s, %d cells, centre %.1f %.1f um" $unit $cells [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set index 0} {$index < $count} {incr index} {
      set angle [expr {2 * acos(-1) * $index / $count}]
      set offset [expr {$count > 1 ? $radius : 0}]
      set point [nearest_in_regions $regions [expr {round($x + $offset * cos($angle))}] [expr {round($y + $offset * sin($angle))}] $width]
      lappend groups [list "$::spare_prefix${unit}_$index" $point $domain]
    }
    incr unit_groups $count
  }
  set index 0
  foreach point [spare_grid $regions [expr {[dict get $::spare_groups $level] - $unit_groups}]] {
    lappend groups [list "${::spare_prefix}grid_$index" $point clk]
    incr index
  }

  set by_region {}
  set by_domain {}
  foreach group $groups {
    lassign $group name point domain
    set region [lindex $regions [lindex $point 2]]
    insert_spare_group $name $point $region [dict get $domains $domain] $flop_master $diode
    dict incr by_region [lindex $point 2]
    dict incr by_domain $domain
  }
  keep_spares
  set index 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    puts [format "spares: region %d, x %.1f to %.1f, y %.1f to %.1f um: %d groups" $index \
      [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {[dict exists $by_region $index] ? [dict get $by_region $index] : 0}]]
    incr index
  }
  puts "spares: [llength $groups] groups, flops [join [lmap {domain count} $by_domain {list $domain $count}] {, }], $flop_name"
  return [llength $groups]
}

# The database keeps no dont_touch, so each stage that repairs sets it
# again: spare gates, ties and diodes, and the tie nets. Spare flops stay
# free, since the tree builder stops at a dont_touch sink.
proc keep_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || [spare_kind $inst] eq "flop"} {
      continue
    }
    $inst setDoNotTouch 1
    if {[spare_kind $inst] eq "tie"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
    incr count
  }
  return $count
}

# REPORTS AND CHECKS
# Spares by kind
proc spare_counts {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      dict incr counts [spare_kind $inst]
    }
  }
  return $counts
}

# Every group whole, its gates of their own masters with inputs on its ties
# and outputs open, its flop a scan flop with D tied, as many groups as
# were inserted.
proc check_spares {level} {
  set failures {}
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      dict lappend groups [spare_group_of $inst] $inst
    }
  }
  set expected 0
  dict for {unit spec} [dict get $::spare_units $level] {
    incr expected [lindex $spec 1]
  }
  incr expected [llength [spare_grid [spare_regions] [expr {[dict get $::spare_groups $level] - $expected}]]]
  if {[dict size $groups] != $expected} {
    lappend failures "spares: [dict size $groups] groups, $expected inserted"
  }
  set wanted [concat [dict keys $::spare_gates] flop tie]
  if {[dict get $::spare_diodes $level]} {
    lappend wanted diode
  }
  dict for {group insts} $groups {
    set kinds [lmap inst $insts {spare_kind $inst}]
    foreach kind $wanted {
      if {$kind ni $kinds} {
        lappend failures "spares: $group has no $kind"
      }
    }
    foreach inst $insts {
      set kind [spare_kind $inst]
      set master [[$inst getMaster] getName]
      if {[dict exists $::spare_gates $kind] && $master ne [dict get $::spare_gates $kind]} {
        lappend failures "spares: [$inst getName] is $master"
      }
      if {$kind eq "flop" && [$inst findITerm SCD] eq "NULL"} {
        lappend failures "spares: [$inst getName] is $master, no scan flop"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
          continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $::spare_gates $kind] || ($kind eq "flop" && $pin eq "D")} {
          if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
              lappend failures "spares: [$inst getName]/$pin drives a load"
            }
          } elseif {$net eq "NULL" || [set driver [driver_iterm $net]] eq "" || ![is_spare [$driver getInst]] || [spare_kind [$driver getInst]] ne "tie"} {
            lappend failures "spares: [$inst getName]/$pin not tied"
          }
        }
        if {$kind eq "tie" && $net ne "NULL" && [llength [$net getITerms]] - 1 > $::spare_tie_fanout} {
          lappend failures "spares: [$inst getName] drives [expr {[llength [$net getITerms]] - 1}] inputs"
        }
      }
    }
  }
  return [lrange $failures 0 19]
}

# One line for a stage's cell count, e.g. "348 spares, 116 spare ties"
proc spare_summary {} {
  set counts [spare_counts]
  set spares 0
  set parts {}
  foreach kind [concat [dict keys $::spare_gates] flop] {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    incr spares $count
    lappend parts "$count $kind"
  }
  set ties [expr {[dict exists $counts tie] ? [dict get $counts tie] : 0}]
  set diodes [expr {[dict exists $counts diode] ? [dict get $counts diode] : 0}]
  return [list $spares $ties $diodes "$spares spares ([join $parts {, }]), $ties spare ties, $diodes spare diodes"]
}
