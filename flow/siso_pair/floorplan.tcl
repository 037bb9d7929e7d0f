source [file dirname [info script]]/../common/views.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count $pair_threads
source [file dirname [info script]]/../common/scan_swap.tcl

set netlist [env_or NETLIST build/siso_pair/synth.v]
set results [env_or RESULTS build/siso_pair]
file mkdir $results

read_views [list $parity_macro]
read_verilog $netlist
link_design $pair_name
set block [ord::get_db_block]

# SCAN FLOPS
puts "scan: [swap_scan_flops $scan_map scan_en] registers swapped"

# OUTLINE
# The released core stays while the cells, scan flops included, and SRAMs
# start within the utilization band there. Otherwise the core is sized for
# the starting utilization, with a fixed aspect so that four partitions fill
# one row of the die.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $pair_released_core core_width core_height
set released_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $utilization_band band_low band_high
if {$released_utilization < $band_low || $released_utilization > $band_high} {
  set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
  set core_width [expr {ceil(sqrt($core_area / $pair_aspect) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_width * $pair_aspect / $row_height) * $row_height}]
}
puts [format "outline: %.2f%% at the released core, %s" [expr {100 * $released_utilization}] \
  [expr {$core_width * $core_height == [tcl::mathop::* {*}$pair_released_core] ? "kept" : "sized for [expr {100 * $start_utilization}]%"}]]
set die_width [expr {$core_width + 2 * $pair_margin_x}]
set die_height [expr {$core_height + 2 * $pair_margin_y}]
puts [format "outline: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $pair_margin_x $pair_margin_y [expr {$pair_margin_x + $core_width}] [expr {$pair_margin_y + $core_height}]]
make_level_tracks
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# PARITY BANKS
# Both banks sit against the north edge, one in each corner, with their pins
# facing south. Load data and read data enter on the north edge, and the
# 7.5 ns read leaves room for only the register beside the macro, so the
# engines' input end gathers just below the banks. The north pins pass
# between the two banks.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $parity_macro} {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
if {[llength $banks] != 2} {
  error "expected two parity banks, found [llength $banks]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_y [expr {$core_lly + floor(($core_ury - $bank_height - $core_lly) / $row_height) * $row_height}]
set bank_east_x [expr {$core_llx + floor(($core_urx - $bank_width - $core_llx) / $site_width) * $site_width}]
place_macro -macro_name [lindex $banks 0] -location [list $core_llx $bank_y] -orientation R0 -exact
place_macro -macro_name [lindex $banks 1] -location [list $bank_east_x $bank_y] -orientation R0 -exact
foreach name $banks {
  [$block findInst $name] setPlacementStatus LOCKED
}

# ROWS
# The kit has no well-tap or endcap cells (every cell ties its own wells),
# so this step only cuts the rows under the banks and their halo.
cut_rows -halo_width_x $pair_macro_halo -halo_width_y $pair_macro_halo

# PINS
proc bus_bits {port width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$port\[$i\]"
  }
  return $bits
}

proc pin_row {pins layer x0 x1 y} {
  set pitch [expr {max(0.96, floor(($x1 - $x0) / ([llength $pins] + 1) / 0.48) * 0.48)}]
  set x [expr {$x0 + $pitch}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size {0.28 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# North, between the banks: engine 0, shared controls, engine 1
set north_west [concat [bus_bits rd_data0 14] [bus_bits wr_ext0 8] wr_hard0 [bus_bits ld_par0 12]]
set north_middle [concat ld_valid [bus_bits ld_addr 10] seq_start seq_block seq_half seq_last \
  [bus_bits seq_size 10] clk rst_n scan_en test_mode wr_valid]
set north_east [concat [bus_bits rd_data1 14] [bus_bits wr_ext1 8] wr_hard1 [bus_bits ld_par1 12]]
set north_x0 [expr {$core_llx + $bank_width + $pair_macro_halo}]
set north_x1 [expr {$bank_east_x - $pair_macro_halo}]
pin_row [concat $north_west $north_middle $north_east] $pin_layer_vertical $north_x0 $north_x1 $die_height

# West and east share every y, so that the pins of neighbouring placements
# face each other. Scan chain k enters and leaves in band k of eight, from
# the north. The edge metrics sit between the centres of bands 1 and 2, just
# below the banks beside the engines' input registers.
set band [expr {$core_height / $pair_scan_chains}]
for {set k 0} {$k < $pair_scan_chains} {incr k} {
  set y [expr {$core_ury - ($k + 0.5) * $band}]
  place_pin -pin_name "scan_in\[$k\]" -layer $pin_layer_horizontal -location [list 0 $y] -pin_size {1.0 0.28} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$k\]" -layer $pin_layer_horizontal -location [list $die_width $y] -pin_size {1.0 0.28} -force_to_die_boundary
}
set metric_top [expr {$core_ury - 1.5 * $band - 10.0}]
set metric_bottom [expr {$core_ury - 2.5 * $band + 10.0}]
set metric_pitch [expr {max(0.84, floor(($metric_top - $metric_bottom) / 176 / 0.42) * 0.42)}]
set y $metric_top
foreach west [concat [bus_bits west_alpha_in 88] [bus_bits west_beta_out 88]] \
        east [concat [bus_bits east_alpha_out 88] [bus_bits east_beta_in 88]] {
  place_pin -pin_name $west -layer $pin_layer_horizontal -location [list 0 $y] -pin_size {1.0 0.28} -force_to_die_boundary
  place_pin -pin_name $east -layer $pin_layer_horizontal -location [list $die_width $y] -pin_size {1.0 0.28} -force_to_die_boundary
  set y [expr {$y - $metric_pitch}]
}

# POWER GRID
source [file dirname [info script]]/pdn.tcl

write_def $results/floorplan.def
