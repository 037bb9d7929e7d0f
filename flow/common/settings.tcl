# KIT
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $kit_dir/lef/sg13g2_tech.lef
set cell_lef $kit_dir/lef/sg13g2_stdcell.lef
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set cell_lib $kit_dir/lib/sg13g2_stdcell_$slow_corner.lib
set fast_cell_lib $kit_dir/lib/sg13g2_stdcell_$fast_corner.lib
set rc_rules $kit_dir/rcx_patterns.rules
set rc_script $kit_dir/setRC.tcl

# MACROS
set parity_macro RM_IHPSG13_1P_1024x16_c2_bm_bist
set llr_macro RM_IHPSG13_2P_1024x32_c2_bm_bist

# The kit folder of the flow carries some SRAMs, the PDK all of them. The
# SRAMs' fast view is at -55 C, the nearest to the cells' fast corner.
set macro_corners [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
proc macro_file {name kind {corner slow}} {
  set base [expr {$kind eq "lef" ? "$name.lef" : "${name}_[dict get $::macro_corners $corner].lib"}]
  foreach dir [list $::kit_dir $::sram_dir] {
    if {[file exists $dir/$kind/$base]} {
      return $dir/$kind/$base
    }
  }
  error "no $kind view of $name"
}

# FLOORPLAN
set site CoreSite
set site_width 0.48
set row_height 3.78
set start_utilization 0.54
set utilization_band {0.535 0.545}   ;# a netlist that starts within it keeps the released outline
set pair_released_core {709.44 2131.92}
set pair_aspect 3.0                  ;# height over width, so that four in a row under the bank band give a die near 1.3 to 1
set pair_margin_x 4.80               ;# die edge to core, partition
set pair_margin_y 3.78
set pair_macro_halo 8.0
set pair_name siso_pair
set pair_channel 40.0                ;# between partitions, at most
set keepout_share 0.10               ;# monitor corner, share of the die area
set top_margin 30.24                 ;# die edge to core, top
set bank_channel 200.0               ;# between the two bank rows
set pair_to_bank 60.0                ;# between the partitions and the lower bank row
set top_macro_halo 10.0

# TRACKS
proc make_level_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# ROUTING
set pair_routing {Metal2 Metal5}
set pair_supply_layer TopMetal1
set top_routing {Metal2 TopMetal1}
set top_supply_layer TopMetal2
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# PLACEMENT
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# The top's nets run up to millimetres between the sequencer, the banks and
# the partitions. Its repair strung the weakest buffer along them: at the
# development build after the closure one, a partition input went through
# eight sg13g2_buf_1 that each drove 0.14 to 0.15 pF in 0.9 to 1.0 ns, and
# missed its budget by 0.071 ns after repair. The top's repair buffers with sg13g2_buf_2 and up.
set top_dont_use_cells [concat $dont_use_cells sg13g2_buf_1]
set place_density 0.62
set pair_place_density 0.60

# SCAN
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set pair_scan_chains 8

# ECO
# The ECO stage reads the routed wires with the flow's own extraction, which
# lay within 0.015 ns of sign-off's slack on the grade's first closure
# build. A check that comes closer than its guard to zero is repaired to the
# guard, and only the endpoints below it are touched.
set eco_setup_guard 0.02
set eco_hold_guard 0.03

# FILL MARGIN OF THE TOP
# Sign-off extracts the DEF, which holds no fill. With every fill shape
# taken as ground (the fill bound), the top's wires carry 12.9% more
# capacitance and its worst logic path lost 0.25 ns (flat timing +0.061 ns
# without fill, -0.188 ns at the bound, on the development build after
# 4a9229b). The top's setup repair, at the tree and in the ECO, aims this
# far inside the clock.
set top_fill_margin 0.30
