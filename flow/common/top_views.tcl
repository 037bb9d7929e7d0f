source [file dirname [info script]]/views.tcl

# CORNERS
set fast_corner fast_1p32V_m40C
set fast_sram_corner fast_1p32V_m55C      ;# nearest fast view that the kit ships for its SRAMs
set fast_cell_lib $kit_dir/lib/sg13g2_stdcell_$fast_corner.lib

proc fast_macro_lib {name} {
  set slow [macro_file $name lib]
  return [string map [list $::slow_corner $::fast_sram_corner] $slow]
}

# Kit, bank and partition views at both corners. The partition's fast view
# is written with its routed views; until then its slow view stands in and
# the fast corner's hold at the partition pins is only an estimate.
proc read_top_views {pair_lef pair_slow_lib pair_fast_lib} {
  define_corners slow fast
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef [macro_file $::llr_macro lef]
  read_lef $pair_lef
  read_liberty -corner slow $::cell_lib
  read_liberty -corner slow [macro_file $::llr_macro lib]
  read_liberty -corner slow $pair_slow_lib
  read_liberty -corner fast $::fast_cell_lib
  read_liberty -corner fast [fast_macro_lib $::llr_macro]
  if {[file exists $pair_fast_lib]} {
    read_liberty -corner fast $pair_fast_lib
  } else {
    puts "views: no fast view of the partition, its slow view stands in"
    read_liberty -corner fast $pair_slow_lib
  }
}

# Nets that join two partitions and nothing else: the edge metrics and the
# scan hops. The channels hold no cells, so these stay as drawn.
proc keep_neighbour_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set between 1
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] getName] ne $::pair_name} {
        set between 0
      }
    }
    if {$between} {
      $net setDoNotTouch 1
      incr count
    }
  }
  return $count
}

# Lock-up latches keep their nets too; they sit in the channels.
proc keep_lockup_latches {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ne "GATE_N"} {
          $net setDoNotTouch 1
        }
      }
      incr count
    }
  }
  return $count
}

proc partitions {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::pair_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# As check_constraints, except that input ports which load nothing (bits
# that the design ignores) are only listed: with a reference pin on their
# input delay the timer counts them as endpoints of their own.
proc top_check_constraints {} {
  set failures {}
  if {$::sdc_misses > 0} {
    lappend failures "constraints: $::sdc_misses SDC queries or commands matched nothing"
  }
  foreach flag {-no_clock -multiple_clock -loops -generated_clocks} {
    if {![check_setup -verbose $flag]} {
      lappend failures "constraints: check_setup $flag"
    }
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::teeStringEnd]
  set block [ord::get_db_block]
  foreach line [split $log "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      puts "constraints: input $name loads nothing"
    } else {
      lappend failures "constraints: unconstrained endpoint $name"
    }
  }
  return $failures
}
