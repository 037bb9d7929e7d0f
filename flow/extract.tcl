# Extraction of a level's final DEF by the open extractor that sign-off
# runs, in a session of its own: the kit's rules at nominal RC, the LEF's
# layer resistances and Via3 at the kit's 20 ohm, as its neighbours are.
# The router's own extraction gave the partition 2.4% more wire capacitance
# on the same DEF and rules (see tools/README.rst), which moved the
# hand-off views off the sign-off figures.
#   DEF   the routed level
#   LEFS  technology, cell, macro and partition abstracts, in that order
#   SPEF  the nominal parasitics to write
source [file dirname [info script]]/common/settings.tcl

foreach name {DEF LEFS SPEF} {
  if {![info exists ::env($name)]} {
    puts "Error: extraction needs $name"
    exit 1
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
define_process_corner -ext_model_index 0 nominal
[[ord::get_db_tech] findLayer Via3] setResistance 20.0
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(SPEF)
puts "extraction: $::env(SPEF)"
