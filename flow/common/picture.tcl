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

# Cells below a pixel are not drawn at this scale, so the picture shows the
# placement density instead, with macros, pins and blockages. The grid and
# the cell pins only clutter it.
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Misc/Instances/Pins"} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PICTURE)
