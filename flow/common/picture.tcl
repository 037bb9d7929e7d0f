source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro [list $parity_macro $llr_macro] {
  read_lef [macro_file $macro lef]
}
if {[info exists ::env(PAIR_LEF)]} {
  read_lef $::env(PAIR_LEF)
}
read_def $::env(DEF)

# Cells, macros, pins and blockages; the grid, tracks and rows only clutter
# a small picture.
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Misc/Instances/Pins"} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PICTURE)
