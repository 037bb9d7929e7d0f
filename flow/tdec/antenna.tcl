source [file dirname [info script]]/../common/top_views.tcl
source [file dirname [info script]]/../common/checks.tcl

set results [env_or RESULTS build/tdec]
set sdc [env_or SDC constraints/tdec.func.sdc]
set pair_lef [env_or PAIR_LEF build/siso_pair/$pair_name.lef]
set pair_lib [env_or PAIR_LIB build/siso_pair/${pair_name}_$slow_corner.lib]
set pair_fast_lib [env_or PAIR_FAST_LIB build/siso_pair/${pair_name}_$fast_corner.lib]
set_thread_count [env_or THREADS 4]

read_top_views $pair_lef $pair_lib $pair_fast_lib
read_def $results/cts.def
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
timing_setup
set_dont_use $top_dont_use_cells
set block [ord::get_db_block]
puts "neighbour nets: [keep_neighbour_nets], latches kept: [keep_lockup_latches]"

# PARTITION PIN DIODES
# The partition's abstract carries no antenna figures, so the router can't
# see the gates behind its inputs or count its outputs as drivers. A diode
# goes beside each partition input that a top cell or port drives, and
# beside each top gate that a partition drives. Nets from one partition to
# its neighbour, directly or through a lock-up latch, cross only the 40 um
# channel and get none: they are the nets kept from repair.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
proc add_diode {net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block $::diode_master "pair_diode_[llength $::diodes]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend ::diodes $diode
}

set pair_inputs 0
set top_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $pair_name} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [[$driver getMaster] getName] eq $pair_name && ![$iterm isOutputSignal]} {
      continue
    }
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      add_diode $net $x $y
      incr pair_inputs
      continue
    }
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      if {[$sink isOutputSignal] || [[$sink_inst getMaster] getName] in [list $pair_name sg13g2_antennanp]} {
        continue
      }
      lassign [$sink getAvgXY] ok x y
      add_diode $net $x $y
      incr top_gates
    }
  }
}
puts "antenna: [llength $diodes] diodes, $pair_inputs at partition inputs, $top_gates at top gates driven by partitions"

# The channels' blockages turn soft, so that a diode for a pin in a channel
# is legalized beside it. Every other cell is already legal and stays.
set channel_width [expr {round(50.0 * [$block getDbUnitsPerMicron])}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] - [$box xMin] < $channel_width} {
    $blockage setSoft
  }
}

# LEGALIZE
source [file dirname [info script]]/../common/supply.tcl
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "worst slack $corner setup [format %.3f [sta::worst_slack -max -scene $corner]] hold [format %.3f [sta::worst_slack -min -scene $corner]]"
}
report_design_area

write_def $results/antenna.def

# CHECKS
finish_stage [concat [top_check_constraints] [check_supplies {VDD VSS}]]
