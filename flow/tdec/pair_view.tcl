source [file dirname [info script]]/../common/views.tcl
set_thread_count [env_or THREADS 4]

# The partition's typical view, which the top's power and clock checks read.
# The partition's own flow writes the slow and fast ones; this one is
# written the same way in a session of its own, from the partition's final
# layout and its slow-corner parasitics.
set pair_dir [env_or PAIR_DIR build/siso_pair]
set results [env_or RESULTS build/tdec]
set sdc [env_or PAIR_SDC constraints/siso_pair.func.sdc]
set typical_corner typ_1p20V_25C

read_lef $tech_lef
read_lef $cell_lef
read_lef [macro_file $parity_macro lef]
read_liberty $kit_dir/lib/sg13g2_stdcell_$typical_corner.lib
read_liberty [string map [list $slow_corner $typical_corner] [macro_file $parity_macro lib]]
read_def $pair_dir/final.def

# CONSTRAINTS WITHOUT THE PORT DRIVER
set source [open $sdc]
set text [read $source]
close $source
set view_sdc $results/pair_view_typical.sdc
set target [open $view_sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
timing_setup
read_spef $pair_dir/${pair_name}_slow.spef

write_timing_model -library_name ${pair_name}_$typical_corner $results/${pair_name}_$typical_corner.lib
puts "view: $results/${pair_name}_$typical_corner.lib"
