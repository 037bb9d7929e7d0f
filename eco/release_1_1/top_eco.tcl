source [file dirname [info script]]/../common/top_views.tcl
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/spares.tcl

set start [env_or START build/tdec/final.def]
set results [env_or RESULTS build/tdec_eco]
set sdc [env_or SDC constraints/tdec.func.sdc]
set pair_lef [env_or PAIR_LEF build/tdec/$pair_name.lef]
set pair_lib [env_or PAIR_LIB build/siso_pair/${pair_name}_$slow_corner.lib]
set pair_fast_lib [env_or PAIR_FAST_LIB build/siso_pair/${pair_name}_$fast_corner.lib]
set_thread_count [env_or THREADS 4]
file mkdir $results

read_top_views $pair_lef $pair_lib $pair_fast_lib
read_def $start
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
timing_setup
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# BEFORE
# Worst paths of the released layout, on the router's extraction, for the
# record of the change.
set_extraction_rules_file $kit_dir/IHP_rcx_patterns.rules
extract_parasitics -for_timing
foreach corner {slow fast} {
  puts "before $corner setup [format %.3f [sta::worst_slack -max -scene $corner]] hold [format %.3f [sta::worst_slack -min -scene $corner]]"
}

# QUERIES
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The unused spare of a kind nearest to a point; a flop must be in clk.
set used {}
proc in_clk {inst} {
  return [expr {[get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]] eq "clk"}]
}

proc nearest_spare {kind point} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || [spare_kind $inst] ne $kind || $inst in $::used} {
      continue
    }
    if {$kind eq "flop" && ![in_clk $inst]} {
      continue
    }
    set here [distance [inst_xy $inst] $point]
    if {$best eq "" || $here < $best_distance} {
      set best $inst
      set best_distance $here
    }
  }
  if {$best eq ""} {
    error "no free spare $kind"
  }
  lappend ::used $best
  return $best
}

# The group nearest to a point with every kind still free
proc nearest_group {kinds point} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst] && $inst ni $::used && [spare_kind $inst] in $kinds} {
      if {[spare_kind $inst] eq "flop" && ![in_clk $inst]} {
        continue
      }
      dict lappend groups [spare_group_of $inst] $inst
    }
  }
  set best ""
  set best_distance 0
  dict for {group insts} $groups {
    if {[llength [lsort -unique [lmap inst $insts {spare_kind $inst}]]] != [llength $kinds]} {
      continue
    }
    set here [distance [inst_xy [lindex $insts 0]] $point]
    if {$best eq "" || $here < $best_distance} {
      set best $group
      set best_distance $here
    }
  }
  if {$best eq ""} {
    error "no spare group with $kinds"
  }
  set picked {}
  foreach kind $kinds {
    set inst [[ord::get_db_block] findInst ${best}_$kind]
    lappend ::used $inst
    lappend picked $inst
  }
  return $picked
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Takes a spare's input off its tie and onto a net
proc wire_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_output {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm $pin] connect $net
  lappend ::created $net
  return $net
}

set touched {}
set created {}

# TAPS
# The four strobes at the partitions' north pins, the read register's
# bit 4 and its D net.
foreach index {0 1 2 3} {
  set pair [$block findInst u_pair$index]
  set strobe_pin($index) [$pair findITerm wr_valid]
  set strobe($index) [pin_net $pair wr_valid]
  lappend touched $strobe($index)
}
set read_flop [$block findInst {u_apb_regs.result_data\[4\]$_DFF_P_}]
if {$read_flop eq "NULL"} {
  error "no read register result_data\[4\]"
}
set read_d [$read_flop findITerm D]
set old_d [$read_d getNet]

# STATUS SELECT
# The net that is 1 exactly when the held address is STATUS (2) and the
# access is a read: every net whose cone ends in the eleven hold registers
# alone is evaluated over all 2,048 of their values, by the cells' Liberty
# functions. Names change between runs, so the net is found by what it
# computes.
set hold_regs {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend hold_regs [format {u_apb_regs.hold_addr\[%d\]$_DFF_P_} $bit]
}
lappend hold_regs {u_apb_regs.hold_write$_DFF_P_}
set hold_nets {}
foreach name $hold_regs {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no hold register $name"
  }
  lappend hold_nets [[$inst findITerm Q] getNet]
}

proc liberty_function {master pin} {
  return [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
}

# Value of a net for one assignment of the hold registers, or "" when its
# cone leaves them
proc net_value {net values depth} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [driver_iterm $net]
  if {$depth > 12 || $driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst findITerm CLK] ne "NULL" || [string match sg13g2_tie* $master] || $master eq $::pair_name} {
    return ""
  }
  set expression [liberty_function $master [[$driver getMTerm] getName]]
  if {$expression eq ""} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || ![regexp "\\m$pin\\M" $expression]} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      return ""
    }
    set value [net_value [$iterm getNet] $values [expr {$depth + 1}]]
    if {$value eq ""} {
      return ""
    }
    regsub -all "\\m$pin\\M" $expression $value expression
  }
  return [expr [string map {+ | * &} $expression] ? 1 : 0]
}

# Nets of the logic that the hold registers feed, eight levels deep
proc cone_nets {} {
  set candidates {}
  set front $::hold_nets
  for {set level 0} {$level < 8} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] getName] eq $::pair_name} {
          continue
        }
        foreach output [$inst getITerms] {
          set out [$output getNet]
          if {[$output isOutputSignal] && $out ne "NULL" && $out ni $candidates} {
            lappend candidates $out
            lappend next $out
          }
        }
      }
    }
    set front $next
  }
  return $candidates
}

proc hold_values {code} {
  set values {}
  for {set bit 0} {$bit < 11} {incr bit} {
    dict set values [[lindex $::hold_nets $bit] getName] [expr {($code >> $bit) & 1}]
  }
  return $values
}

set select_net ""
set candidates [cone_nets]
foreach net $candidates {
  if {[net_value $net [hold_values 2] 0] ne "1" || [net_value $net [hold_values 0] 0] ne "0"} {
    continue
  }
  set matches 1
  for {set code 0} {$code < 2048} {incr code} {
    set value [net_value $net [hold_values $code] 0]
    set address [expr {$code & 1023}]
    set write [expr {($code >> 10) & 1}]
    if {$value eq "" || $value != ($address == 2 && !$write)} {
      set matches 0
      break
    }
  }
  if {$matches} {
    set select_net $net
    break
  }
}
if {$select_net eq ""} {
  error "no net of the hold registers' cone decodes a STATUS read ([llength $candidates] evaluated)"
}
puts "status select: [$select_net getName], driven by [[[driver_iterm $select_net] getInst] getName], 2048 values checked"
lappend touched $select_net

# SPARES
# Each stage takes the nearest free spare of its kind: the buffer of u_pair0
# and u_pair2 at their pins, the first pair's compare beside u_pair1 and the
# second's beside u_pair3, the combining gates beside u_pair2, the flag in
# the nearest clk group, and the STATUS term beside the read register.
set pin_xy0 [iterm_xy $strobe_pin(0)]
set pin_xy1 [iterm_xy $strobe_pin(1)]
set pin_xy2 [iterm_xy $strobe_pin(2)]
set pin_xy3 [iterm_xy $strobe_pin(3)]
set buffer0 [nearest_spare buffer $pin_xy0]
set buffer2 [nearest_spare buffer $pin_xy2]
set high01 [nearest_spare nand2 $pin_xy1]
set low01 [nearest_spare nor2 $pin_xy1]
set high23 [nearest_spare nand2 $pin_xy3]
set low23 [nearest_spare nor2 $pin_xy3]
set all_high [nearest_spare nor2 $pin_xy2]
set any_high [nearest_spare nand2 $pin_xy2]
set differ_mux [nearest_spare mux2 $pin_xy2]
lassign [nearest_group {mux2 flop buffer} [inst_xy $differ_mux]] hold_mux flag flag_buffer
set read_xy [inst_xy $read_flop]
set term_mux [nearest_spare mux2 $read_xy]
set read_mux [nearest_spare mux2 $read_xy]

# LOGIC
# The kit's mux gives X = S ? A1 : A0, so a mux stands in for an AND or
# an OR with its select as one data input.
set strobe0_buffered [new_output $buffer0 X step_strobe0]
wire_input $buffer0 A $strobe(0)
set strobe2_buffered [new_output $buffer2 X step_strobe2]
wire_input $buffer2 A $strobe(2)

set high01_n [new_output $high01 Y step_high01_n]
wire_input $high01 A $strobe0_buffered
wire_input $high01 B $strobe(1)
set low01_n [new_output $low01 Y step_low01_n]
wire_input $low01 A $strobe0_buffered
wire_input $low01 B $strobe(1)
set high23_n [new_output $high23 Y step_high23_n]
wire_input $high23 A $strobe2_buffered
wire_input $high23 B $strobe(3)
set low23_n [new_output $low23 Y step_low23_n]
wire_input $low23 A $strobe2_buffered
wire_input $low23 B $strobe(3)

# all = strobes all high, any = some strobe high
set all_net [new_output $all_high Y step_all]
wire_input $all_high A $high01_n
wire_input $all_high B $high23_n
set any_net [new_output $any_high Y step_any]
wire_input $any_high A $low01_n
wire_input $any_high B $low23_n

# differ = all ? high01_n : any, and high01_n is 0 whenever all is 1
set differ_net [new_output $differ_mux X step_differ]
wire_input $differ_mux S $all_net
wire_input $differ_mux A1 $high01_n
wire_input $differ_mux A0 $any_net

# Flag: D = differ ? differ : Q. Q keeps its scan hop to the next flop.
set flag_q [[$flag findITerm Q] getNet]
lappend touched $flag_q
set hold_net [new_output $hold_mux X step_fault_d]
wire_input $hold_mux S $differ_net
wire_input $hold_mux A1 $differ_net
wire_input $hold_mux A0 $flag_q
wire_input $flag D $hold_net
set flag_buffered [new_output $flag_buffer X step_fault]
wire_input $flag_buffer A $flag_q

# STATUS[4]: term = Q ? select : Q, and the read register's D becomes
# term ? term : old
set term_net [new_output $term_mux X step_status_term]
wire_input $term_mux S $flag_buffered
wire_input $term_mux A1 $select_net
wire_input $term_mux A0 $flag_buffered
lappend touched $old_d
$read_d disconnect
set read_net [new_output $read_mux X step_status_d4]
$read_d connect $read_net
wire_input $read_mux S $term_net
wire_input $read_mux A1 $term_net
wire_input $read_mux A0 $old_d

# DIODES
# As at every partition output that drives a top gate, a diode stands
# beside each gate that a strobe now reaches: the spare diode of the
# gate's own group.
foreach {inst net} [list $buffer0 $strobe(0) $high01 $strobe(1) $buffer2 $strobe(2) $high23 $strobe(3)] {
  set diode [$block findInst [spare_group_of $inst]_diode]
  if {$diode eq "NULL" || $diode in $used} {
    error "no free diode beside [$inst getName]"
  }
  lappend used $diode
  [$diode findITerm A] connect $net
}

foreach inst $used {
  $inst setDoNotTouch 1
  lassign [inst_xy $inst] x y
  puts [format "eco: %-24s %-16s at %8.1f %8.1f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "eco: [llength $used] spares used, [llength $created] nets created, [llength [lsort -unique $touched]] nets touched"

# ROUTING
# Only the new nets and the nets whose pins changed lose their wires and
# are routed again, on the layers and with the adjustments of the routing
# stage; every other wire stays as drawn.
set reroute [lsort -unique [concat $touched $created]]
set_routing_layers -signal [join $top_routing -] -clock Metal3-TopMetal1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0
global_route -start_incremental
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $results/antenna.rpt
source [file dirname [info script]]/../common/supply.tcl

# RESULTS
write_def $results/final.def
write_verilog $results/final.v
set spare_list [open $results/spares_used.txt w]
foreach inst $used {
  puts $spare_list [$inst getName]
}
close $spare_list

# TIMING AFTER
extract_parasitics -for_timing
foreach corner {slow fast} {
  puts "after $corner setup [format %.3f [sta::worst_slack -max -scene $corner]] hold [format %.3f [sta::worst_slack -min -scene $corner]]"
}
set report $results/eco_timing.rpt
report_checks -path_delay max -through [get_nets step_differ] -format full_clock_expanded -fields {slew cap} -digits 3 > $report
report_checks -path_delay min -through [get_nets step_differ] -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -through [get_nets step_status_d4] -format full_clock_expanded -fields {slew cap} -digits 3 >> $report
report_checks -path_delay min -through [get_nets step_status_d4] -format full_clock_expanded -digits 3 >> $report
foreach {name through} {compare step_differ status step_status_d4} {
  foreach corner {slow fast} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -through [get_nets $through] -sort_by_slack -scene $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -through [get_nets $through] -sort_by_slack -scene $corner] 0] slack]
    puts [format "eco path %s %s setup %.3f hold %.3f" $name $corner $setup $hold]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_electrical.rpt
report_tns -digits 3

# CHECKS
set failures {}
if {[file size $results/eco_drc.rpt] > 0 && [regexp {violation} [read [open $results/eco_drc.rpt]]]} {
  lappend failures "routing: detailed route left markers, see $results/eco_drc.rpt"
}
if {[regexp {Found ([1-9][0-9]*) net violations} [read [open $results/antenna.rpt]]]} {
  lappend failures "antenna: violations after the change, see $results/antenna.rpt"
}
finish_stage [concat [top_check_constraints] [check_supplies {VDD VSS}] $failures]
