# Per-corner parasitics from one extraction. The kit's rules are nominal
# only, so each corner's file is that extraction with its capacitances scaled
# as sign-off reads them: 1.12 for the slow corner (max RC) and 0.88 for the
# fast one (min RC). The LEF leaves out the resistance of Via3, which the kit
# gives as 20 ohm like its neighbours.
proc scale_spef_capacitance {source target factor} {
  set input [open $source]
  set output [open $target w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set section [lindex [split $line] 0]
      set scaled [expr {$section eq "*D_NET"}]
    } else {
      set scaled [expr {$section eq "*CAP" && [llength [split [string trim $line]]] >= 3}]
    }
    if {$scaled && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
      set line $head[format %g [expr {$value * $factor}]]
    }
    puts $output $line
  }
  close $input
  close $output
}

proc write_corner_spefs {results name} {
  [[ord::get_db_tech] findLayer Via3] setResistance 20.0
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $results/${name}_nominal.spef
  foreach {corner factor} {slow 1.12 fast 0.88} {
    scale_spef_capacitance $results/${name}_nominal.spef $results/${name}_$corner.spef $factor
  }
}
