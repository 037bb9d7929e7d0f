# Scan chains by location, after global placement. Chains snake through
# columns a few flops wide, down one column and up the next.
#
# The hops between clock trees (partition to partition, top to the first
# partition) have no lock-up latch. A latch at the end of a partition chain
# would hold scan_out until the falling edge, past the 3.7 ns output budget
# of the functional mode. The receiving partition pads its scan inputs for
# the 0.3 ns early arrival instead.

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc snake_order {flops} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[llength $flops] == 0} {
    return {}
  }
  set x0 [lindex [[lindex $flops 0] getLocation] 0]
  set x1 $x0
  set y0 [lindex [[lindex $flops 0] getLocation] 1]
  set y1 $y0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }

  # Columns from the flop density of the box
  set area [expr {max(1.0, double($x1 - $x0)) * max(1.0, double($y1 - $y0))}]
  set column [expr {max(5 * $dbu, round(1.5 * sqrt($area / [llength $flops])))}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set index [expr {($x - $x0) / $column}]
    lappend keyed [list $inst $index [expr {$index % 2 == 0 ? -$y : $y}]]
  }

  # lsort is stable, so the second sort keeps the order inside a column
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set ordered {}
  foreach item $keyed {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block "${name}_net"]
  }
  return [$bterm getNet]
}

# Threads the flops from a net; returns the net of the last output.
proc thread_chain {net flops} {
  set block [ord::get_db_block]
  foreach inst $flops {
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set net [$output getNet]
  }
  return $net
}

# The scan output port of a chain is tied low until it is stitched.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
}

# PARTITION
# Flops split by height into equal bands, band k from the north for chain k,
# so that each chain runs from its west input to its east output at about
# its own height.
proc stitch_partition_chains {chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [scan_flops] {
    lappend flops [list $inst [lindex [$inst getLocation] 1]]
  }
  set flops [lsort -integer -decreasing -index 1 $flops]
  set count [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band {}
    foreach item [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]] {
      lappend band [lindex $item 0]
    }
    set last [thread_chain [port_net "scan_in\[$chain\]"] [snake_order $band]]
    drive_port "scan_out\[$chain\]" $last
    puts [format "scan chain %d: %d flops" $chain [llength $band]]
  }
}

# TOP
# The clock domain of a register, through clock gates and buffers
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver findITerm CLK]
    if {$source eq "NULL"} {
      set source [$driver findITerm A]
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# A synchronizer's first stage (data from a port, a tie or a register of
# the other clock) is followed in its chain by its own second stage, so
# that its output drives nothing else.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc first_stage_partner {inst port} {
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$data eq "NULL" || $output eq "NULL"} {
    return ""
  }
  set source [driver_inst $data]
  set foreign [expr {[llength [$data getBTerms]] > 0}]
  if {$source ne ""} {
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      set foreign 1
    } elseif {[$source findITerm CLK] ne "NULL" && [clock_port_of $source] ne $port} {
      set foreign 1
    }
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend sinks $iterm
    }
  }
  if {!$foreign || [llength $sinks] != 1 || [[[lindex $sinks 0] getMTerm] getName] ne "D"} {
    return ""
  }
  return [[lindex $sinks 0] getInst]
}

proc keep_synchronizers_together {ordered port} {
  foreach inst $ordered {
    set partner [first_stage_partner $inst $port]
    if {$partner eq "" || [set at [lsearch -exact $ordered $partner]] < 0} {
      continue
    }
    set ordered [lreplace $ordered $at $at]
    set ordered [linsert $ordered [expr {[lsearch -exact $ordered $inst] + 1}] $partner]
  }
  return $ordered
}

# Top registers of the core clock go in front of the partitions' chains:
# scan_in[k], a share of them, the four partitions in turn, scan_out[k]. The
# APB clock's registers form the last chain on their own.
proc stitch_top_chains {core_chains core_clock apb_clock partitions} {
  set block [ord::get_db_block]
  set core_flops {}
  set apb_flops {}
  foreach inst [scan_flops] {
    set port [clock_port_of $inst]
    if {$port eq $core_clock} {
      lappend core_flops $inst
    } elseif {$port eq $apb_clock} {
      lappend apb_flops $inst
    } else {
      error "scan flop [$inst getName] has no clock from $core_clock or $apb_clock"
    }
  }

  set ordered [keep_synchronizers_together [snake_order $core_flops] $core_clock]
  set count [llength $ordered]
  set bounds {0}
  for {set chain 1} {$chain < $core_chains} {incr chain} {
    set bound [expr {$chain * $count / $core_chains}]
    if {[first_stage_partner [lindex $ordered [expr {$bound - 1}]] $core_clock] ne ""} {
      incr bound
    }
    lappend bounds $bound
  }
  lappend bounds $count
  set first [$block findInst [lindex $partitions 0]]
  set last [$block findInst [lindex $partitions end]]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set share [lrange $ordered [lindex $bounds $chain] [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]]

    # The first partition's scan input leaves the port for the chain.
    set entry [$first findITerm "scan_in\[$chain\]"]
    $entry disconnect
    $entry connect [thread_chain [port_net "scan_in\[$chain\]"] $share]

    set exit [[$last findITerm "scan_out\[$chain\]"] getNet]
    drive_port "scan_out\[$chain\]" $exit
    puts [format "scan chain %d: %d top flops, then %s" $chain [llength $share] [join $partitions ", "]]
  }

  set chain $core_chains
  set tail [thread_chain [port_net "scan_in\[$chain\]"] [keep_synchronizers_together [snake_order $apb_flops] $apb_clock]]
  drive_port "scan_out\[$chain\]" $tail
  puts [format "scan chain %d: %d top flops of %s" $chain [llength $apb_flops] $apb_clock]
}
