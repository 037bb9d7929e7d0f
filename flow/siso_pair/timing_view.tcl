source [file dirname [info script]]/../common/views.tcl
source [file dirname [info script]]/settings.tcl
set_thread_count [env_or THREADS $pair_threads]

set results [env_or RESULTS build/siso_pair]
set mode [env_or MODE func]
set sdc [env_or SDC constraints/siso_pair.$mode.sdc]
set corner [env_or CORNER slow]
set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]   ;# in the file names of other modes' views

# ONE CORNER: slow, typ or fast
# Each corner's view is written in a session of its own: with both loaded,
# the fast view takes the slow clock-to-output and hides hold at the top.
read_lef $tech_lef
read_lef $cell_lef
read_lef [macro_file $parity_macro lef]
set corner_name [dict get [dict create slow $slow_corner typ typ_1p20V_25C fast $fast_corner] $corner]
read_liberty $kit_dir/lib/sg13g2_stdcell_$corner_name.lib
if {$corner eq "typ"} {
  # The banks' typical view has the cells' corner name.
  read_liberty [string map [list $slow_corner $corner_name] [macro_file $parity_macro lib slow]]
} else {
  read_liberty [macro_file $parity_macro lib $corner]
}
read_def $results/final.def

# CONSTRAINTS WITHOUT THE PORT DRIVER
# The driving cell would count into every arc of the view, and the top
# drives the pins itself.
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
# The functional view leaves the scan enable free, as the layout stages do, so
# that it carries the scan arcs. The shift view keeps its mode as written.
if {$mode eq "func"} {
  read_pair_constraints $view_sdc
} else {
  read_constraints $view_sdc
}
timing_setup
# The typical view reads the extraction at nominal RC, the others its copy
# scaled to their corner.
read_spef $results/${pair_name}_[expr {$corner eq "typ" ? "nominal" : $corner}].spef

set library ${pair_name}_$prefix$corner_name
write_timing_model -library_name $library $results/$library.lib
puts "view: $results/$library.lib"
