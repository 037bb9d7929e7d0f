source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef [macro_file $llr_macro lef]
read_lef $::env(PAIR_LEF)
read_def $::env(DEF)

# Routed top: cells, banks, partitions and the signal wires. The grid and
# the fill would cover the rest at this scale.
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Misc/Instances/Pins" "Instances/Physical/Fill cell"} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PICTURE)
