source [file dirname [info script]]/../common/views.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count $pair_threads

set results [env_or RESULTS build/siso_pair]
set sdc [env_or SDC constraints/siso_pair.func.sdc]
set corner [env_or CORNER slow]

# ONE CORNER
# Each corner's view is written in a session of its own: with both loaded,
# the fast view takes the slow clock-to-output and hides hold at the top.
read_lef $tech_lef
read_lef $cell_lef
read_lef [macro_file $parity_macro lef]
read_liberty [expr {$corner eq "slow" ? $cell_lib : $fast_cell_lib}]
read_liberty [macro_file $parity_macro lib $corner]
read_def $results/final.def

# CONSTRAINTS WITHOUT THE PORT DRIVER
# The driving cell would count into every arc of the view, and the top
# drives the pins itself.
set source [open $sdc]
set text [read $source]
close $source
set view_sdc $results/view_$corner.sdc
set target [open $view_sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $target
set ::clock_tree_built 1
read_pair_constraints $view_sdc
timing_setup
read_spef $results/${pair_name}_$corner.spef

set corner_name [expr {$corner eq "slow" ? $slow_corner : $fast_corner}]
write_timing_model -library_name ${pair_name}_$corner_name $results/${pair_name}_$corner_name.lib
puts "view: $results/${pair_name}_$corner_name.lib"
