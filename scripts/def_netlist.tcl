source [file dirname [info script]]/../flow/common/settings.tcl

# Netlist of a stage's DEF for simulation, without the physical-only cells.
read_lef $tech_lef
read_lef $cell_lef
foreach macro [list $parity_macro $llr_macro] {
  read_lef [macro_file $macro lef]
}
if {[info exists ::env(PAIR_LEF)] && $::env(PAIR_LEF) ne ""} {
  read_lef $::env(PAIR_LEF)
}
read_def $::env(DEF)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST)
