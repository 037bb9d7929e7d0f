source [file dirname [info script]]/../flow/common/settings.tcl

set_thread_count 2
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set output $::env(OUTPUT)
set sram_corner [string map {m40C m55C} $corner]

# VIEWS OF ONE CORNER
read_lef $tech_lef
read_lef $cell_lef
set macros [expr {$level eq $pair_name ? [list $parity_macro] : [list $llr_macro]}]
foreach macro $macros {
  read_lef [macro_file $macro lef]
}
if {$level ne $pair_name} {
  read_lef $::env(PAIR_LEF)
}
read_liberty $kit_dir/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
if {$level ne $pair_name} {
  read_liberty $::env(PAIR_LIB)
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# COMMITTED CONSTRAINTS
# Read as sign-off reads them, with the tree built, so that the port delays
# count from the clock arrival nearest the registers' mean.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SDC's own text is evaluated a statement at a time with every SDC
# command recorded, so that comments, patterns and order carry over.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_propagated_clock set_case_analysis set_timing_derate set_max_fanout
  set_max_transition set_max_capacitance set_driving_cell set_drive set_input_transition set_load
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_operating_conditions
}
set queries {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks current_design}

proc sdc_reader {} {
  set reader [interp create]
  $reader eval {
    set calls {}
    set referenced {}
    proc source {args} {}
    proc mean_clock_arrival {args} { error "mean_clock_arrival has no plain SDC form" }
    proc at_mean_arrival {clock} {
      lappend ::referenced $clock
      list -clock $clock -mean_arrival $clock
    }
    set found {}
    proc query {command args} {
      lappend ::found [list $command {*}$args]
      return QUERY:[expr {[llength $::found] - 1}]
    }
    proc record {command args} { lappend ::calls [list $command $args] }
  }
  foreach command $::queries {
    $reader eval [list proc $command {args} "query $command {*}\$args"]
  }
  foreach command $::sdc_commands {
    $reader eval [list proc $command {args} "record $command {*}\$args"]
  }
  return $reader
}

set channel [open $sdc]
set text [read $channel]
close $channel

# Clocks whose port delays count from the mean arrival
set reader [sdc_reader]
if {[catch {$reader eval $text} message]} {
  error "$sdc: cannot evaluate: $message"
}
set referenced [lsort -unique [$reader eval {set referenced}]]
interp delete $reader

set statements {}
set comments {}
set statement ""
foreach line [split [string trimright $text \n] \n] {
  if {$statement eq "" && ([string trim $line] eq "" || [string index [string trim $line] 0] eq "#")} {
    lappend comments $line
    continue
  }
  append statement $line \n
  if {[info complete $statement]} {
    lappend statements [list $comments $statement]
    set comments {}
    set statement ""
  }
}

# PLAIN FORM
# Objects travel through the SDC's variables as tokens, one for each query,
# and come out as queries again, those of one kind and options merged.
proc render_query {tokens} {
  set groups {}
  foreach token $tokens {
    set query [lindex $::found [string range $token 6 end]]
    set options {}
    set patterns {}
    foreach word [lrange $query 1 end] {
      if {[string index $word 0] eq "-"} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    dict lappend groups [concat [lindex $query 0] $options] {*}$patterns
  }
  if {[dict size $groups] != 1} {
    error "objects of [join [dict keys $groups] { and }] in one argument have no plain SDC form"
  }
  dict for {head patterns} $groups {
    return [expr {[llength $patterns] ? "\[$head [list [join $patterns]]\]" : "\[$head\]"}]
  }
}

proc render_word {word} {
  if {[regexp {^\s*QUERY:[0-9]+(\s+QUERY:[0-9]+)*\s*$} $word]} {
    return [render_query $word]
  }
  if {[string is double -strict $word] || [regexp {^[-A-Za-z_][-A-Za-z0-9_.]*$} $word]} {
    return $word
  }
  return [list $word]
}

proc ns {value} {
  set text [format %.4f $value]
  regsub {0+$} $text "" text
  regsub {\.$} $text ".0" text
  return $text
}

# A port delay against the mean arrival becomes a delay against the clock
# edge: the reference register's late arrival for -max and its early one for
# -min, added at inputs and taken off at outputs.
proc render_delay {command arguments} {
  set options {}
  set positional {}
  set sides {}
  set mean ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -mean_arrival { set mean [lindex $arguments [incr index]] }
      -clock - -reference_pin { lappend options $word [lindex $arguments [incr index]] }
      -max - -min { lappend sides [string range $word 1 end] }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          lappend options $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  if {$mean eq ""} {
    return [list [join [lmap word [concat $command $arguments] {render_word $word}]]]
  }
  lassign $positional delay ports
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side [expr {[llength $sides] ? $sides : {max min}}] {
    set value [expr {$delay + $sign * [dict get $::arrivals $mean $side]}]
    lappend lines [join [list $command {*}[lmap word $options {render_word $word}] -$side [ns $value] [render_word $ports]]]
  }
  return $lines
}

proc render_call {call} {
  lassign $call command arguments
  if {$command in {set_input_delay set_output_delay}} {
    return [render_delay $command $arguments]
  }
  list [join [lmap word [concat $command $arguments] {render_word $word}]]
}

# ARRIVALS AT THE REFERENCE REGISTERS
proc arrivals_of {clock} {
  set reference [at_mean_arrival $clock]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    error "$clock has no reference register: is the tree built and annotated?"
  }
  set pin [lindex $reference [expr {$at + 1}]]
  dict create pin [get_full_name $pin] mean [mean_clock_arrival $clock] \
    max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise]
}

set arrivals {}
foreach clock $referenced {
  dict set arrivals $clock [arrivals_of $clock]
}

set reader [sdc_reader]
set body {}
set carried {}
set explained 0
foreach entry $statements {
  lassign $entry comments statement
  set before [llength [$reader eval {set calls}]]
  if {[catch {$reader eval $statement} message]} {
    error "$sdc: cannot evaluate '[string trim $statement]': $message"
  }
  lappend carried {*}$comments
  if {!$explained && [llength [$reader eval {set referenced}]]} {
    dict for {clock figures} $arrivals {
      lappend carried [format "# %s at %s: mean arrival at the registers %s ns; the register nearest it," \
        $clock $corner [ns [dict get $figures mean]]]
      lappend carried [format "# %s, is reached %s ns late and %s ns early." [dict get $figures pin] [ns [dict get $figures max]] [ns [dict get $figures min]]]
    }
    lappend carried "# Each -max delay counts from the late arrival there and each -min delay from" \
      "# the early one, so that the 5% derate reaches the port delays as in sign-off."
    set explained 1
  }
  set calls [lrange [$reader eval {set calls}] $before end]
  set found [$reader eval {set found}]
  if {[llength $calls] == 0} {
    continue
  }
  lappend body {*}$carried {*}[concat {*}[lmap call $calls {render_call $call}]]
  set carried {}
}
interp delete $reader

# Routed tree and on-chip variation, as sign-off sets them around the SDC
set clock_end -1
set derate_end -1
for {set index 0} {$index < [llength $body]} {incr index} {
  regexp {^(\S*)} [lindex $body $index] -> first
  if {$first in {create_clock set_clock_uncertainty}} {
    set clock_end $index
  }
  if {$first eq "set_timing_derate"} {
    set derate_end $index
  }
}
if {$clock_end < 0 || $derate_end < 0} {
  error "$sdc: no clock or no derate to carry over"
}
set body [linsert $body [expr {$derate_end + 1}] "set_operating_conditions -analysis_type on_chip_variation"]
if {$clock_end > $derate_end} {
  incr clock_end
}
set body [linsert $body [expr {$clock_end + 1}] "set_propagated_clock \[all_clocks\]"]

# OUTPUT
file mkdir [file dirname $output]
set target [open $output w]
set commit [expr {[info exists ::env(COMMIT)] && $::env(COMMIT) ne "" ? " at $::env(COMMIT)" : ""}]
puts $target "# Generated by scripts/handoff_sdc.tcl$commit from $sdc, [file tail $::env(DEF)] and [file tail $::env(SPEF)] of $level at $corner; do not edit"
puts $target [join $body \n]
close $target
dict for {clock figures} $arrivals {
  puts [format "arrival: %s %s %s mean %s late %s early %s at %s" $level $mode $clock [ns [dict get $figures mean]] \
    [ns [dict get $figures max]] [ns [dict get $figures min]] [dict get $figures pin]]
}
puts "written: $output"
