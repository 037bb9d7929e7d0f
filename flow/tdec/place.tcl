source [file dirname [info script]]/../common/views.tcl
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/scan_stitch.tcl
source [file dirname [info script]]/../common/spares.tcl

set results [env_or RESULTS build/tdec]
set sdc [env_or SDC constraints/tdec.func.sdc]
set pair_lef [env_or PAIR_LEF build/siso_pair/$pair_name.lef]
set pair_lib [env_or PAIR_LIB build/siso_pair/${pair_name}_$slow_corner.lib]
set_thread_count [env_or THREADS 4]

read_views [list $llr_macro] [list $pair_name $pair_lef $pair_lib]
read_def $results/floorplan.def
read_constraints $sdc
timing_setup
set_dont_use $top_dont_use_cells
set_routing_layers -signal [join $top_routing -]

# NEIGHBOUR NETS
# Edge metrics and scan data cross only the 40 um channel between facing
# pins. The channel holds no cells, so a repair buffer there would be
# legalized far away and turn the hop into a detour.
set neighbour_nets 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set between 1
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ne $pair_name} {
      set between 0
    }
  }
  if {$between} {
    $net setDoNotTouch 1
    incr neighbour_nets
  }
}
puts "neighbour nets: $neighbour_nets"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SPARE CELLS
# After global placement, so that the die stays at its outline goal and
# the placer is not drawn to them, and before stitching, so that the spare
# flops of both domains join the chains.
insert_spares tdec

# SCAN CHAINS
# The partitions' chains are already joined in the netlist, west to east.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $pair_name} {
    lappend partitions [$inst getName]
  }
}
stitch_top_chains $pair_scan_chains clk pclk [lsort -dictionary $partitions]

# PORT BUFFERS
# Each switching port meets a buffer first. The clocks start at their
# trees' roots and the scan enable at its own tree; constant ports are
# left out.
estimate_parasitics -placement
buffer_ports

# DESIGN REPAIR
repair_design

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
optimize_mirroring

# SUPPLY PINS OF NEW CELLS
source [file dirname [info script]]/../common/supply.tcl

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $results/place_timing.rpt
report_design_area

write_def $results/place.def

# CHECKS
finish_stage [concat [check_constraints] [check_macros {R0 MX}] [check_supplies {VDD VSS}]]
