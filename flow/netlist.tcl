# Netlist of a placed or routed level, from its DEF.
source [file dirname [info script]]/common/views.tcl

set def [env_or DEF build/siso_pair/place.def]
set netlist [env_or NETLIST build/siso_pair/place.v]

read_views [list $parity_macro]
read_def $def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $netlist
