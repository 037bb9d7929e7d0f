# Per-corner parasitics from one extraction. The kit's rules are nominal
# only, so each corner's file is that extraction with its capacitances scaled
# as sign-off reads them: 1.12 for the slow corner (max RC) and 0.88 for the
# fast one (min RC). Via3 is held at the kit's 20 ohm, as its neighbours are.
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

# The extraction takes each layer's resistance from the technology, which
# the kit's RC script rewrites for placement estimates (Metal1 ten times its
# LEF value, vias a tenth). The LEF's values stand in for the extraction, as
# sign-off reads them, and the script's come back after it.
proc extract_wires {} {
  set tech [ord::get_db_tech]
  set kept {}
  if {[info exists ::lef_resistance]} {
    dict for {name value} $::lef_resistance {
      set layer [$tech findLayer $name]
      dict set kept $name [$layer getResistance]
      $layer setResistance $value
    }
  }
  [$tech findLayer Via3] setResistance 20.0
  extract_parasitics -ext_model_file $::rc_rules
  dict for {name value} $kept {
    [$tech findLayer $name] setResistance $value
  }
}

# The corner files of a routed level come from the open extractor, run on
# the level's DEF in a session of its own (flow/extract.tcl, by the command
# in the environment's EXTRACT). The router's in-session extraction above
# serves the ECO's repair only.
set ::extract_script [file normalize [file join [file dirname [info script]] extract.tcl]]
proc write_corner_spefs {results name def lefs} {
  set spef $results/${name}_nominal.spef
  file delete -force $spef
  if {![info exists ::env(EXTRACT)]} {
    error "no extractor: EXTRACT is not set"
  }
  set log $results/${name}_extract.log
  set script $::extract_script
  set ::env(DEF) $def
  set ::env(LEFS) $lefs
  set ::env(SPEF) $spef
  if {[catch {exec {*}$::env(EXTRACT) $script > $log 2>@1} message] || ![file exists $spef]} {
    error "extraction of $def failed, see $log: $message"
  }
  puts "extraction: $spef by the open extractor, log $log"
  scale_corner_spefs $results $name
}

# The ECO's repair reads the router's extraction in its session, which
# reads the partition's wires 2.4% heavier than sign-off does.
proc write_session_spefs {results name} {
  extract_wires
  write_spef $results/${name}_nominal.spef
  scale_corner_spefs $results $name
}

# NAME_slow.spef and NAME_fast.spef from NAME_nominal.spef
proc scale_corner_spefs {results name} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    scale_spef_capacitance $results/${name}_nominal.spef $results/${name}_$corner.spef $factor
  }
}
