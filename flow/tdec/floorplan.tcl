source [file dirname [info script]]/../common/views.tcl
source [file dirname [info script]]/../common/scan_swap.tcl

set netlist [env_or NETLIST build/tdec/synth.v]
set results [env_or RESULTS build/tdec]
set pair_lef [env_or PAIR_LEF build/siso_pair/$pair_name.lef]
set pair_lib [env_or PAIR_LIB build/siso_pair/${pair_name}_$slow_corner.lib]
file mkdir $results

set_thread_count [env_or THREADS 4]
read_views [list $llr_macro] [list $pair_name $pair_lef $pair_lib]
read_verilog $netlist
link_design tdec
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
puts "scan: [swap_scan_flops $scan_map scan_en] registers swapped"

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# OUTLINE
# The height stacks the partitions, the channel above them and the two bank
# rows with their channel. The width is the keep-out, the partition row and
# its channels. The keep-out is square and a tenth of the die, which closes
# the width: keepout^2 = share * (row + keepout) * height.
lassign [master_size $pair_name] pair_width pair_height
lassign [master_size $llr_macro] bank_width bank_height
set die_height [expr {2 * $top_margin + $pair_height + $pair_to_bank + 2 * $bank_height + $bank_channel}]
set die_height [expr {ceil(($die_height - 2 * $top_margin) / $row_height) * $row_height + 2 * $top_margin}]
set row_width [expr {$pair_channel + 4 * $pair_width + 3 * $pair_channel + $top_margin}]
set keepout [expr {($keepout_share * $die_height + sqrt(pow($keepout_share * $die_height, 2) + 4 * $keepout_share * $row_width * $die_height)) / 2}]
set keepout [expr {ceil($keepout / $row_height) * $row_height}]
set die_width [expr {$keepout + $row_width}]
set die_width [expr {ceil(($die_width - 2 * $top_margin) / $site_width) * $site_width + 2 * $top_margin}]
puts [format "outline: die %.2f x %.2f um (%.2f to 1), keep-out %.2f um square (%.1f%%), partition %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $keepout \
  [expr {100.0 * $keepout * $keepout / ($die_width * $die_height)}] $pair_width $pair_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_margin $top_margin [expr {$die_width - $top_margin}] [expr {$die_height - $top_margin}]]
make_level_tracks
set core_llx $top_margin
set core_lly $top_margin
# The top of the rows as the floorplan made them: computing it again with
# floor() lost a row to rounding and left the upper bank row one row low.
set core_ury [expr {double([[$block getCoreArea] yMax]) / $dbu}]

# KEEP-OUT
# No cells, wires or grid in the monitor corner: an obstruction on every
# metal and cut layer, and a placement blockage one halo wider, because the
# rails of a row that starts on the keep-out's edge would reach into it.
set keepout_dbu [expr {round($keepout * $dbu)}]
set blockage_dbu [expr {round(($keepout + $top_macro_halo) * $dbu)}]
odb::dbBlockage_create $block 0 0 $blockage_dbu $blockage_dbu
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer 0 0 $keepout_dbu $keepout_dbu
  }
}

# PARTITIONS
# One row along the south edge, east of the keep-out, all R0, so that the
# west pins of each face the east pins of its neighbour across the channel.
set pairs [instances_of $pair_name]
if {[llength $pairs] != 4} {
  error "expected four partitions, found [llength $pairs]"
}
set pair_pitch [expr {floor(($pair_width + $pair_channel) / $site_width) * $site_width}]
set pair_x0 [expr {$core_llx + ceil(($keepout + $pair_channel - $core_llx) / $site_width) * $site_width}]
set pair_centres {}
foreach name $pairs index {0 1 2 3} {
  set x [expr {$pair_x0 + $index * $pair_pitch}]
  place_macro -macro_name $name -location [list $x $core_lly] -orientation R0 -exact
  lappend pair_centres [expr {$x + $pair_width / 2}]
}

# LLR BANKS
# Two rows of four: R0 against the north edge and MX below them, pins facing
# each other across the channel that holds the address generators, the
# network and the bank registers. The columns stand between the partitions'
# north pin fields, so the lower row leaves an opening above each field.
# Column m holds banks 2m (upper) and 2m+1 (lower), beside partition m.
set banks [instances_of $llr_macro]
if {[llength $banks] != 8} {
  error "expected eight LLR banks, found [llength $banks]"
}
set opening [expr {$pair_pitch - $bank_width}]
if {$opening < 2 * $top_macro_halo + 40.0} {
  error [format "opening of %.1f um between lower banks is too narrow" $opening]
}
set upper_y [expr {$core_lly + floor(($core_ury - $bank_height - $core_lly) / $row_height) * $row_height}]
set lower_y [expr {$core_lly + floor(($upper_y - $bank_channel - $bank_height - $core_lly) / $row_height) * $row_height}]
for {set column 0} {$column < 4} {incr column} {
  set right [expr {[lindex $pair_centres $column] - $opening / 2}]
  set x [expr {$core_llx + floor(($right - $bank_width - $core_llx) / $site_width) * $site_width}]
  place_macro -macro_name [lindex $banks [expr {2 * $column}]] -location [list $x $upper_y] -orientation R0 -exact
  place_macro -macro_name [lindex $banks [expr {2 * $column + 1}]] -location [list $x $lower_y] -orientation MX -exact
}
puts [format "partitions: pitch %.2f um, channels %.2f um" $pair_pitch [expr {$pair_pitch - $pair_width}]]
puts [format "banks: rows at y %.2f and %.2f um, channel %.2f um, openings %.2f um" \
  $lower_y $upper_y [expr {$upper_y - $lower_y - $bank_height}] $opening]
# The channels beside each partition carry only the edge metrics and scan
# hops, which are registered on both sides.
set channel [expr {$pair_pitch - $pair_width}]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$pair_x0 + $index * $pair_pitch - $channel}]
  odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($core_lly * $dbu)}] \
    [expr {round(($x + $channel) * $dbu)}] [expr {round(($core_lly + $pair_height) * $dbu)}]
}
foreach name [concat $pairs $banks] {
  [$block findInst $name] setPlacementStatus LOCKED
}

# ROWS
# The kit has no well-tap or endcap cells, so this step only cuts the rows
# under the macros, their halo and the keep-out.
cut_rows -halo_width_x $top_macro_halo -halo_width_y $top_macro_halo

# PINS
# LLR input, clocks, resets and test on the north edge east of the banks,
# decoded output and APB on the east edge beside the bank rows.
proc bus_bits {port width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$port\[$i\]"
  }
  return $bits
}

proc pin_line {pins layer side from to edge} {
  set pitch [expr {($to - $from) / ([llength $pins] + 1)}]
  set position [expr {$from + $pitch}]
  foreach pin $pins {
    if {$side eq "north"} {
      place_pin -pin_name $pin -layer $layer -location [list $position $edge] -pin_size {0.28 1.0} -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $edge $position] -pin_size {1.0 0.28} -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

set band_east [expr {[lindex $pair_centres 3] - $opening / 2 + $top_macro_halo}]
# The scan outputs take the east end, nearest the last partition's scan
# outputs low on its east edge.
set north_pins [concat clk rst_n pclk presetn scan_en test_mode [bus_bits scan_in 9] \
  llr_valid llr_first llr_ready [bus_bits llr_size 13] [bus_bits llr_f1 9] [bus_bits llr_f2 10] [bus_bits llr_data 144] \
  [bus_bits scan_out 9]]
pin_line $north_pins $pin_layer_vertical north $band_east [expr {$die_width - $top_margin}] $die_height
set east_pins [concat dec_valid dec_ready dec_last [bus_bits dec_data 8] \
  psel penable pwrite pready pslverr [bus_bits paddr 12] [bus_bits pwdata 32] [bus_bits prdata 32]]
pin_line $east_pins $pin_layer_horizontal east $lower_y [expr {$die_height - $top_margin}] $die_width

# POWER GRID
source [file dirname [info script]]/pdn.tcl

write_def $results/floorplan.def
