source [file dirname [info script]]/../flow/common/settings.tcl

# Parasitics of the routed top for flat timing, where its flow writes none.
# The kit ships one extraction model, so one file serves both corners.
set_thread_count 2
read_lef $tech_lef
read_lef $cell_lef
foreach macro [list $parity_macro $llr_macro] {
  read_lef [macro_file $macro lef]
}
read_lef $::env(PAIR_LEF)
read_liberty $cell_lib
foreach macro [list $parity_macro $llr_macro] {
  read_liberty [macro_file $macro lib]
}
read_liberty $::env(PAIR_LIB)
read_def $::env(DEF)
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(SPEF)
