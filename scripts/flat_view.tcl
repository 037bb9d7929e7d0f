source [file dirname [info script]]/../flow/common/settings.tcl

set_thread_count 2
set corner $::env(CORNER)
set mode $::env(MODE)
set unread {}

# CORNER LIBRARIES
# The kit ships its fast SRAM views at -55 C only, the nearest to -40 C.
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $kit_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro [list $parity_macro $llr_macro] {
  read_liberty $sram_dir/lib/${macro}_[dict get $sram_corners $corner].lib
}

# NETLISTS
# Top and partition netlists of one stage, linked into one hierarchy.
foreach name {PAIR_NETLIST TOP_NETLIST} {
  if {![file readable $::env($name)]} {
    lappend unread "$name '$::env($name)'"
  } else {
    read_verilog $::env($name)
  }
}
if {[llength $unread] > 0} {
  puts "FAIL flat $mode $corner inputs: cannot read [join $unread {, }]"
  exit 1
}
link_design tdec
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $pair_name} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort -dictionary $partitions]

# PARASITICS
# The top's file first, then the partition's for each placement.
set parasitics 1
if {![file readable $::env(TOP_SPEF)] || ![file readable $::env(PAIR_SPEF)]} {
  set parasitics 0
  lappend unread "parasitics ('$::env(TOP_SPEF)', '$::env(PAIR_SPEF)')"
} else {
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(PAIR_SPEF)
  }
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival once the tree is built,
# which the routed data always has.
set ::clock_tree_built $parasitics
read_sdc $::env(SDC)
if {$parasitics} {
  set_propagated_clock [all_clocks]
}

# PORT REFERENCE OF CLK
# The top's port budgets count from the mean clock arrival at the top's own
# registers, as in its sign-off and its timing view. Read flat, the SDC takes
# the partitions' registers into that mean as well and moves the reference
# into a partition, 27 ps early at the fast corner on the first routed top.
# The SDC is read again with the reference on the top register nearest the
# top's own mean.
proc top_reference_pin {clock partitions} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [lsearch -exact $partitions [lindex [split $name /] 0]] >= 0} {
      continue
    }
    lappend arrivals $pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  if {[llength $arrivals] == 0} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set best {}
  set best_error {}
  dict for {pin time} $arrivals {
    if {$best_error eq "" || abs($time - $mean) < $best_error} {
      set best $pin
      set best_error [expr {abs($time - $mean)}]
    }
  }
  return [list [get_full_name $best] $mean [dict size $arrivals]]
}

set reference {}
if {$parasitics} {
  set reference [top_reference_pin clk $partitions]
  set source [open $::env(SDC)]
  set text [read $source]
  close $source
  set pin_name [lindex $reference 0]
  set found [regsub -all {\[at_mean_arrival clk\]} $text "\[list -clock clk -reference_pin \[get_pins {$pin_name}\]\]" text]
  if {[llength $reference] == 0 || $found != 1} {
    lappend unread "clk's port reference (top registers [llength $reference], SDC references $found)"
  } else {
    set session_sdc [file tempfile session_sdc_path flat.sdc]
    puts $session_sdc $text
    close $session_sdc
    read_sdc $session_sdc_path
    file delete $session_sdc_path
    set_propagated_clock [all_clocks]
    puts [format "reference: clk port budgets from %s, %.3f ns, top mean over %d registers" $pin_name [expr {[get_property [get_pins $pin_name] arrival_max_rise]}] [lindex $reference 2]]
  }
}

if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} {
  source $::env(FAULTS)
}

# Drivers without parasitics, from the timer's own list. Outputs that drive
# nothing (unused SRAM data bits, a leftover repair cell) have no wire.
if {$parasitics} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects $driver] {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
          incr loads
        }
      }
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
      lappend missing $name
    }
  }
}
