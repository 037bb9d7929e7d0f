source [file dirname [info script]]/../flow/common/settings.tcl

# Parasitics of the routed top for flat timing, where its flow writes none,
# by the open extractor (tools.mk, EXTRACT), as the flow writes them.
# As for the partition, the kit's nominal extraction is scaled to each
# corner (capacitance times 1.12 slow, 0.88 fast), and Via3 gets the 20 ohm
# that the LEF leaves out.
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
[[ord::get_db_tech] findLayer Via3] setResistance 20.0
set prefix $::env(SPEF_PREFIX)
extract_parasitics -ext_model_file $rc_rules
write_spef ${prefix}_nominal.spef

# CORNER FILES
# Total and ground or coupling capacitances are the last field of their
# lines; resistances are left as they are. Lines are cut as text, since
# escaped names would not survive as Tcl lists.
proc scaled {line factor} {
  set cut [string last " " $line]
  return "[string range $line 0 $cut][format %.6g [expr {[string range $line $cut+1 end] * $factor}]]"
}

foreach {corner factor} {slow 1.12 fast 0.88} {
  set source [open ${prefix}_nominal.spef]
  set target [open ${prefix}_$corner.spef w]
  set in_caps 0
  while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set line [scaled $line $factor]
    } elseif {[string index $line 0] eq "*"} {
      set in_caps [string match {\*CAP*} $line]
    } elseif {$in_caps && [regexp -all {\S+} $line] >= 3} {
      set line [scaled [string trimright $line] $factor]
    }
    puts $target $line
  }
  close $source
  close $target
}
