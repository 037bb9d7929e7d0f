# Holds a floorplanned or placed level and the flow's settings to the
# floorplan and scan targets. A failed item makes the exit status 1.

source [file dirname [info script]]/../flow/common/settings.tcl
source [file dirname [info script]]/../flow/common/scan_stitch.tcl
source [file dirname [info script]]/../flow/common/spares.tcl

set level $::env(LEVEL)
set stage $::env(STAGE)
set limits [file dirname [info script]]/../signoff/$level.limits.toml

read_lef $tech_lef
read_lef $cell_lef
foreach macro [list $parity_macro $llr_macro] {
  read_lef [macro_file $macro lef]
}
if {$level eq "tdec"} {
  read_lef $::env(PAIR_LEF)
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# A test case can put faults into the design here.
if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} {
  source $::env(FAULTS)
}

set passed 0
set failed 0
proc item {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

proc side_of {box} {
  set die $::die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# ROUTING LAYERS
# The flow's settings against the specification's limits, and the design
# against both.
set text [read [open $limits]]
regexp {top_layer\s*=\s*"([^"]+)"} $text -> limit_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> limit_supply
if {$level eq "siso_pair"} {
  set flow_layer [lindex $pair_routing end]
  set flow_supply $pair_supply_layer
} else {
  set flow_layer [lindex $top_routing end]
  set flow_supply $top_supply_layer
}
item routing:settings [expr {$flow_layer eq $limit_layer && $flow_supply eq $limit_supply}] \
  "flow routes to $flow_layer with supply pins on $flow_supply, limits $limit_layer and $limit_supply"

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
set supply_level [[$tech findLayer $limit_supply] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level_of_pin [[$box getTechLayer] getRoutingLevel]
      if {([$bterm getSigType] in {POWER GROUND} && $level_of_pin != $supply_level) ||
          ([$bterm getSigType] ni {POWER GROUND} && $level_of_pin > $top_level)} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
item routing:pins [expr {[llength $high_pins] == 0}] \
  "signal pins at or below $limit_layer, supply pins on $limit_supply ([llength $high_pins] off: [lrange $high_pins 0 4])"
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
item routing:grid [expr {$highest == $supply_level}] "grid reaches routing level $highest, supply layer is level $supply_level"

# PIN SIDES
if {$level eq "siso_pair"} {
  set sides {
    north {rd_data* wr_* ld_* seq_* clk rst_n scan_en test_mode}
    west {west_* scan_in*}
    east {east_* scan_out*}
  }
  set pin_layers {north Metal4 west Metal3 east Metal3}
} else {
  set sides {
    north {llr_* clk rst_n pclk presetn scan_en test_mode scan_in* scan_out*}
    east {dec_* paddr* psel penable pwrite pwdata* prdata* pready pslverr}
  }
  set pin_layers {north Metal4 east Metal3}
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set planned ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $side
      }
    }
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set actual [side_of $box]
  incr checked
  if {$planned eq "" || $actual ne $planned || [[$box getTechLayer] getName] ne [dict get $pin_layers $planned]} {
    lappend wrong "$name $actual/[[$box getTechLayer] getName]"
  }
}
item pins:sides [expr {[llength $wrong] == 0}] "$checked signal pins on their planned edge and layer ([llength $wrong] off: [lrange $wrong 0 4])"

# West and east pins must meet at one height, since neighbours abut.
if {$level eq "siso_pair"} {
  set pairs {}
  for {set i 0} {$i < 88} {incr i} {
    lappend pairs "west_alpha_in\[$i\]" "east_alpha_out\[$i\]" "west_beta_out\[$i\]" "east_beta_in\[$i\]"
  }
  for {set i 0} {$i < $pair_scan_chains} {incr i} {
    lappend pairs "scan_in\[$i\]" "scan_out\[$i\]"
  }
  set misaligned {}
  foreach {west east} $pairs {
    set west_box [lindex [[lindex [[$block findBTerm $west] getBPins] 0] getBoxes] 0]
    set east_box [lindex [[lindex [[$block findBTerm $east] getBPins] 0] getBoxes] 0]
    if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
      lappend misaligned $west
    }
  }
  item pins:facing [expr {[llength $misaligned] == 0}] \
    "[expr {[llength $pairs] / 2}] west and east pins at shared heights ([llength $misaligned] off: [lrange $misaligned 0 4])"
}

# MACROS
set row_dbu [expr {round($row_height * $dbu)}]
if {$level eq "siso_pair"} {
  set banks [macros_of $parity_macro]
  set wrong {}
  foreach bank $banks {
    if {[$bank getOrient] ne "R0" || [$core yMax] - [[$bank getBBox] yMax] >= $row_dbu} {
      lappend wrong "[$bank getName] [$bank getOrient]"
    }
  }
  item macros:parity [expr {[llength $banks] == 2 && [llength $wrong] == 0}] \
    "[llength $banks] parity banks R0 against the north edge, pins facing the cells ([llength $wrong] off: $wrong)"
} else {
  set banks [macros_of $llr_macro]
  set upper {}
  set lower {}
  set wrong {}
  foreach bank $banks {
    if {[$core yMax] - [[$bank getBBox] yMax] < $row_dbu} {
      lappend upper $bank
      if {[$bank getOrient] ne "R0"} { lappend wrong "[$bank getName] [$bank getOrient]" }
    } else {
      lappend lower $bank
      if {[$bank getOrient] ne "MX"} { lappend wrong "[$bank getName] [$bank getOrient]" }
    }
  }
  item macros:banks [expr {[llength $upper] == 4 && [llength $lower] == 4 && [llength $wrong] == 0}] \
    "[llength $upper] banks R0 against the north edge, [llength $lower] MX below them ([llength $wrong] off: $wrong)"

  set pairs [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [macros_of $pair_name]]
  set wrong {}
  set previous ""
  set widest 0.0
  foreach pair $pairs {
    set box [$pair getBBox]
    if {[$pair getOrient] ne "R0" || [$box yMin] != [$core yMin]} {
      lappend wrong "[$pair getName] [$pair getOrient]"
    }
    if {$previous ne ""} {
      set widest [expr {max($widest, [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]])}]
    }
    set previous $pair
  }
  item macros:partitions [expr {[llength $pairs] == 4 && [llength $wrong] == 0 && $widest <= $pair_channel}] \
    [format "%d partitions R0 in one row on the south edge, widest channel %.2f um ([llength $wrong] off: $wrong)" [llength $pairs] $widest]
}

# KEEP-OUT
# The obstruction at the die's south-west corner on Metal1 gives its size.
if {$level eq "tdec"} {
  set side 0
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
      lappend covered [[$box getTechLayer] getName]
      if {[[$box getTechLayer] getName] eq "Metal1"} {
        set side [$box xMax]
      }
    }
  }
  set missing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $covered} {
      lappend missing [$layer getName]
    }
  }
  set share [expr {100.0 * $side * $side / (double([$die dx]) * [$die dy])}]
  item keepout:size [expr {$side > 0 && $share >= 9.0 && $share <= 11.0}] \
    [format "%.0f um square, %.1f%% of the die" [microns $side] $share]
  item keepout:layers [expr {$side > 0 && [llength $missing] == 0}] "blocked on every metal and cut layer ([llength $missing] missing: [lrange $missing 0 4])"

  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $side && [$box yMax] >= $side} {
      set blocked 1
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] 0 0 $side $side]} {
      lappend intruders [$inst getName]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlaps $wire 0 0 $side $side]} {
          lappend intruders "[$net getName] grid"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [overlaps [$wire getBBox] 0 0 $side $side]} {
      lappend intruders "[$net getName] wire"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box 0 0 $side $side]} {
          lappend intruders "[$bterm getName] pin"
        }
      }
    }
  }
  item keepout:untouched [expr {$blocked && [llength $intruders] == 0}] \
    "placement blockage [expr {$blocked ? "present" : "missing"}], [llength $intruders] cells, wires or pins inside ([lrange $intruders 0 4])"
}

# UTILIZATION
# The outline is set at the floorplan, so the starting figure is read there.
if {$level eq "siso_pair" && $stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
  item utilization:start [expr {abs($utilization - 100.0 * $start_utilization) <= 1.0}] \
    [format "%.2f%% of the core, target %.0f%%" $utilization [expr {100.0 * $start_utilization}]]
}

# SCAN
# Every register is a scan flop with its enable on scan_en, through buffers
# at most; once placed, each partition chain runs from scan_in to scan_out.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers and inverter pairs that the placer adds are looked through.
proc repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc reaches_port {net port} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![repeater [$driver getInst]]} {
      return 0
    }
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# The next scan input, or the scan output port, seen from a net
proc next_in_chain {net port} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set next_front {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [list flop [$iterm getInst]]
        }
        if {[[[$iterm getInst] getMaster] isBlock] && [string match "scan_in*" [[$iterm getMTerm] getName]]} {
          return [list block $iterm]
        }
        if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_front [$output getNet]
            }
          }
        }
      }
    }
    set front $next_front
  }
  return {}
}

set plain {}
set scan 0
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_map $master]} {
    lappend plain [$inst getName]
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    incr scan
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || ![reaches_port $enable scan_en]} {
      lappend loose [$inst getName]
    }
  }
}
item scan:flops [expr {[llength $plain] == 0 && $scan > 0 && [llength $loose] == 0}] \
  "$scan scan flops, [llength $plain] plain registers ([lrange $plain 0 2]), [llength $loose] enables off scan_en ([lrange $loose 0 2])"

# A chain may pass through partitions, from a scan input to the scan output
# of the same index.
if {$stage eq "place"} {
  set chains [expr {$level eq "siso_pair" ? $pair_scan_chains : $pair_scan_chains + 1}]
  set in_chains 0
  set broken {}
  set length 0.0
  set crossings 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_term getNet]
    set position [[lindex [$in_term getBPins] 0] getBBox]
    set last_x [$position xMin]
    set last_y [$position yMin]
    set hops 0
    set ended 0
    while {$net ne "NULL" && $hops <= $scan + 100} {
      lassign [next_in_chain $net "scan_out\[$chain\]"] kind object
      if {$kind eq "block"} {
        set index [string map {scan_in scan_out} [[$object getMTerm] getName]]
        set net [[[$object getInst] findITerm $index] getNet]
        incr crossings
        continue
      }
      if {$kind ne "flop"} {
        set ended [expr {$kind eq "port"}]
        break
      }
      lassign [$object getLocation] x y
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
      set last_x $x
      set last_y $y
      incr hops
      set net [[$object findITerm Q] getNet]
    }
    if {!$ended} {
      lappend broken $chain
    }
    incr in_chains $hops
  }
  item scan:chains [expr {[llength $broken] == 0 && $in_chains == $scan}] \
    [format "%d chains hold %d of %d scan flops and pass %d partitions, %.1f mm between flops (broken: %s)" \
      $chains $in_chains $scan $crossings [expr {$length / $dbu / 1000.0}] $broken]
}

# SPARES
# Counted by kind and by standard-cell region once placed; every region
# holds a whole group, every unit one nearby, and every spare is wired as
# planned: gate inputs and flop D on the group's ties, outputs open, flops
# in the chains on their domain's clock, reset and scan enable.
if {$stage eq "place"} {
  set regions [spare_regions]
  set gate_kinds [dict keys $spare_gates]
  set group_kinds [concat $gate_kinds flop]
  set diode [dict get $spare_diodes $level]
  if {$diode} {
    lappend group_kinds diode
  }

  set counts {}
  set others 0
  set spares {}
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      dict incr counts [spare_kind $inst]
      lappend spares $inst
    } elseif {![string match sg13g2_fill_* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
      incr others
    }
  }
  set groups {}
  foreach inst $spares {
    dict set groups [spare_group_of $inst] 1
  }
  set function 0
  set missing {}
  set text {}
  foreach kind [concat $group_kinds tie] {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    lappend text "$count $kind"
    if {$kind ne "tie" && $kind ne "diode"} {
      incr function $count
    }
    if {$kind ne "tie" && $count != [dict size $groups]} {
      lappend missing $kind
    }
  }
  set share [expr {100.0 * $function / max(1, $others)}]
  item spares:kinds [expr {[dict size $groups] > 0 && [llength $missing] == 0 && $share >= 0.8 && $share <= 1.5}] \
    [format "%d groups: %s; %d spares, %.2f%% of the other %d cells, planned about 1%% (short of a group each: %s)" \
      [dict size $groups] [join $text {, }] $function $share $others $missing]

  # Each spare in the region that holds its centre, else the nearest one
  set in_region {}
  foreach inst $spares {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance ""
    set index 0
    foreach region $regions {
      lassign $region x0 y0 x1 y1
      set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    dict incr in_region "$best [spare_kind $inst]"
  }
  set empty {}
  set text {}
  set index 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set least ""
    foreach kind $group_kinds {
      set count [expr {[dict exists $in_region "$index $kind"] ? [dict get $in_region "$index $kind"] : 0}]
      set least [expr {$least eq "" ? $count : min($least, $count)}]
    }
    lappend text [format "%d at %.0f,%.0f-%.0f,%.0f" $least [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    if {$least == 0} {
      lappend empty $index
    }
    incr index
  }
  item spares:regions [expr {[llength $regions] > 0 && [llength $empty] == 0}] \
    "[llength $regions] standard-cell regions, whole groups in each: [join $text {; }] (without: $empty)"

  # Units: a group no further from the unit's centre than the nearest
  # standard-cell point is, plus a margin for the ring and legalizing
  set far {}
  set text {}
  set width [expr {round([spare_group_width $diode] * $dbu)}]
  dict for {unit spec} [dict get $spare_units $level] {
    lassign $spec patterns count domain
    lassign [unit_centre $patterns] cells x y
    lassign [nearest_in_regions $regions $x $y $width] px py
    set allowed [expr {abs($px - $x) + abs($py - $y) + round(($spare_unit_radius + 60.0) * $dbu)}]
    set nearest ""
    foreach inst $spares {
      if {[spare_kind $inst] ne "flop"} {
        continue
      }
      lassign [$inst getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      set nearest [expr {$nearest eq "" ? $distance : min($nearest, $distance)}]
    }
    lappend text [expr {$nearest eq "" ? "$unit none" : [format "%s %.0f um" $unit [microns $nearest]]}]
    if {$nearest eq "" || $nearest > $allowed} {
      lappend far $unit
    }
  }
  item spares:units [expr {[llength $far] == 0}] "nearest spare flop to each unit's centre: [join $text {, }] (too far: $far)"

  # Wiring
  set domains {}
  foreach port [dict get $spare_domains $level] {
    dict set domains $port [net_root [lindex [domain_nets $port] 1]]
  }
  set wrong {}
  set by_domain {}
  foreach inst $spares {
    set kind [spare_kind $inst]
    set name [$inst getName]
    if {[dict exists $spare_gates $kind] && [[$inst getMaster] getName] ne [dict get $spare_gates $kind]} {
      lappend wrong "$name [[$inst getMaster] getName]"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $spare_gates $kind] || $kind eq "diode"} {
        if {[$iterm isOutputSignal] || $kind eq "diode"} {
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend wrong "$name/$pin connected"
          }
          continue
        }
      } elseif {$kind eq "tie"} {
        if {$net eq "NULL" || [llength [$net getITerms]] - 1 > $spare_tie_fanout} {
          lappend wrong "$name fanout"
        }
        continue
      } elseif {$kind ne "flop" || $pin ne "D"} {
        continue
      }
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      if {$driver eq "" || ![is_spare [$driver getInst]] || [spare_kind [$driver getInst]] ne "tie"} {
        lappend wrong "$name/$pin untied"
      }
    }
    if {$kind eq "flop"} {
      set port [clock_port_of $inst]
      set reset [[$inst findITerm RESET_B] getNet]
      if {![dict exists $domains $port] || $reset eq "NULL" || [net_root $reset] ne [dict get $domains $port]} {
        lappend wrong "$name clock $port, reset off its domain's"
      } else {
        dict incr by_domain $port
      }
    }
  }
  set short {}
  foreach port [dict keys $domains] {
    if {![dict exists $by_domain $port]} {
      lappend short $port
    }
  }
  item spares:wiring [expr {[llength $spares] > 0 && [llength $wrong] == 0 && [llength $short] == 0}] \
    "spare flops by domain: [join [lmap {port count} $by_domain {list $port $count}] {, }]; gates tied with outputs open ([llength $wrong] off: [lrange $wrong 0 4]; domains without: $short)"
}

puts "check_floorplan $level $stage: $passed passed, $failed failed"
exit [expr {$failed > 0}]
