source [file dirname [info script]]/settings.tcl

# Kit, macro and partition views for one level.
proc read_views {macros {blocks {}}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $macros {
    read_lef [macro_file $macro lef]
  }
  foreach {block lef lib} $blocks {
    read_lef $lef
  }
  read_liberty $::cell_lib
  foreach macro $macros {
    read_liberty [macro_file $macro lib]
  }
  foreach {block lef lib} $blocks {
    if {$lib ne ""} {
      read_liberty $lib
    }
  }
}

# SDC read with a count of queries that found nothing.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set ::sdc_misses [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing)} $log]
}

# Derates and uncertainty come from the SDC.
proc timing_setup {} {
  source $::rc_script
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
