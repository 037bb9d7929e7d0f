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

# Slow and fast corners in one session, for repairs that must see both.
proc read_corner_views {macros} {
  define_corners slow fast
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $macros {
    read_lef [macro_file $macro lef]
  }
  read_liberty -corner slow $::cell_lib
  read_liberty -corner fast $::fast_cell_lib
  foreach macro $macros {
    read_liberty -corner slow [macro_file $macro lib slow]
    read_liberty -corner fast [macro_file $macro lib fast]
  }
}

# SDC read with a count of queries that found nothing.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set ::sdc_misses [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing)} $log]
}

# Derates and uncertainty come from the SDC. The layers' resistances from
# the LEF are kept for the extraction.
proc timing_setup {} {
  if {![info exists ::lef_resistance]} {
    set ::lef_resistance {}
    foreach layer [[ord::get_db_tech] getLayers] {
      dict set ::lef_resistance [$layer getName] [$layer getResistance]
    }
  }
  source $::rc_script
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
