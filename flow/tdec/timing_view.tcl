# Timing view of the routed top at one corner, for chip integration.
source [file dirname [info script]]/../common/top_views.tcl

set results [env_or RESULTS build/tdec]
set mode [env_or MODE func]
set sdc [env_or SDC constraints/tdec.$mode.sdc]
set corner [env_or CORNER slow]
set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]   ;# in the file names of other modes' views
set pair_lef [env_or PAIR_LEF build/siso_pair/$pair_name.lef]
set pair_lib [env_or PAIR_LIB build/siso_pair/${pair_name}_$prefix$slow_corner.lib]
set pair_fast_lib [env_or PAIR_FAST_LIB build/siso_pair/${pair_name}_$prefix$fast_corner.lib]
set typ_corner typ_1p20V_25C
set pair_typ_lib [env_or PAIR_TYP_LIB build/siso_pair/${pair_name}_$prefix$typ_corner.lib]
set_thread_count [env_or THREADS 4]

# ONE CORNER: slow, typ or fast
# A session a corner: with both loaded, the fast view would take the slow
# clock-to-output.
read_lef $tech_lef
read_lef $cell_lef
read_lef [macro_file $llr_macro lef]
read_lef $pair_lef
if {$corner eq "slow"} {
  read_liberty $cell_lib
  read_liberty [macro_file $llr_macro lib]
  read_liberty $pair_lib
} elseif {$corner eq "typ"} {
  read_liberty $kit_dir/lib/sg13g2_stdcell_$typ_corner.lib
  read_liberty [string map [list $slow_corner $typ_corner] [macro_file $llr_macro lib]]
  read_liberty $pair_typ_lib
} else {
  read_liberty $fast_cell_lib
  read_liberty [fast_macro_lib $llr_macro]
  read_liberty $pair_fast_lib
}
read_def $results/final.def

# CONSTRAINTS WITHOUT THE PORT DRIVER
# The driving cell would count into every arc of the view.
set source [open $sdc]
set text [read $source]
close $source
set view_sdc $results/view_$prefix$corner.sdc
set target [open $view_sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
timing_setup
# The typical view reads the extraction at nominal RC, the others its copy
# scaled to their corner.
read_spef $results/tdec_[expr {$corner eq "typ" ? "nominal" : $corner}].spef

set corner_name [dict get [dict create slow $slow_corner typ $typ_corner fast $fast_corner] $corner]
set library tdec_$prefix$corner_name
write_timing_model -library_name $library $results/$library.lib
puts "view: $results/$library.lib"
