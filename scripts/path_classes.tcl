# Worst setup path of each path class at the slow corner, on a placed,
# clock-tree or final DEF of either level, with the wires estimated from
# placement or, given SPEF, extracted. Environment: LEVEL (siso_pair or
# tdec), DEF, SDC, STAGE (place, cts or final), SPEF, and for the top
# PAIR_LEF and PAIR_LIB. Prints one line a class:
#   class NAME SLACK STARTPOINT -> ENDPOINT
# and fails when a class finds no path.
source [file dirname [info script]]/../flow/common/views.tcl

set level [env_or LEVEL tdec]
set stage [env_or STAGE place]

# VIEWS AND LAYOUT
if {$level eq "tdec"} {
  read_views [list $llr_macro] [list $pair_name $::env(PAIR_LEF) $::env(PAIR_LIB)]
} else {
  read_views [list $parity_macro]
}
read_def $::env(DEF)
timing_setup
if {$stage ne "place"} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
read_sdc $::env(SDC)
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# CLASSES
proc registers {pattern} {
  get_cells -quiet $pattern
}

if {$level eq "tdec"} {
  set classes [list \
    llr_bank_read      [list -from [registers {u_bank*.u_sram}]] \
    qpp_write_head     [list -to [get_pins -quiet {u_qpp_agen.head_word_q*/D u_qpp_agen.head_bank_q*/D u_qpp_agen.head_set_q*/D}]] \
    qpp_replay_read    [list -to [get_pins -quiet {u_qpp_agen.next_word_q*/D u_qpp_agen.next_bank_q*/D}]] \
    pair0_wr_valid     [list -through [get_pins u_pair0/wr_valid]] \
    partition_outputs  [list -from [registers {u_pair*}]] \
    partition_inputs   [list -to [registers {u_pair*}]] \
    scan_out           [list -to [get_ports scan_out*]] \
    llr_ports          [list -from [get_ports {llr_valid llr_first llr_data* llr_size* llr_f1* llr_f2*}]] \
    llr_ready          [list -to [get_ports llr_ready]] \
    decoded_ports      [list -to [get_ports {dec_valid dec_last dec_data*}]] \
    decoded_ready      [list -from [get_ports dec_ready]] \
    apb_to_core        [list -from [get_clocks pclk] -to [get_clocks clk]] \
    core_to_apb        [list -from [get_clocks clk] -to [get_clocks pclk]] \
    all                {} ]
} else {
  set recursion [registers {u_engine*.alpha_q* u_engine*.beta_q* u_engine*.dummy_q*}]
  set classes [list \
    parity_bank_read   [list -from [registers {u_parity*.u_sram}]] \
    acs_recursion      [list -from $recursion -to $recursion] \
    in_rd_data         [list -from [get_ports {rd_data0* rd_data1*}]] \
    in_ld              [list -from [get_ports ld_*]] \
    in_seq             [list -from [get_ports seq_*]] \
    in_control         [list -from [get_ports {rst_n scan_en test_mode}]] \
    in_west_alpha      [list -from [get_ports west_alpha_in*]] \
    in_east_beta       [list -from [get_ports east_beta_in*]] \
    in_scan            [list -from [get_ports scan_in*]] \
    out_wr_valid       [list -to [get_ports wr_valid]] \
    out_wr_data        [list -to [get_ports {wr_ext* wr_hard*}]] \
    out_west_beta      [list -to [get_ports west_beta_out*]] \
    out_east_alpha     [list -to [get_ports east_alpha_out*]] \
    out_scan           [list -to [get_ports scan_out*]] \
    all                {} ]
}

set missing 0
foreach {name filter} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$filter]
  if {[llength $paths] == 0} {
    puts "class $name none"
    incr missing
    continue
  }
  set path [lindex $paths 0]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts [format "class %-18s %8.3f %s -> %s" $name [get_property $path slack] $from $to]
}
if {$missing} {
  puts "path classes: $missing classes found no path"
  exit 1
}
