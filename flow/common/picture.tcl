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

# Cells below a pixel are not drawn at this scale, so a placed level is
# shown by its placement density, with macros, pins and blockages, and a
# routed one by its signal wires over the cells, coloured by layer. The grid and the cell
# pins only clutter either.
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Misc/Instances/Pins"} {
  lappend options -display_option [list $control false]
}
if {![info exists ::env(ROUTED)]} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PICTURE)
