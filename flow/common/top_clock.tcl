# CLOCK ARRIVALS
# Midpoint of the early and late arrival of a rising clock edge at a pin,
# in ns, or "" where no clock reaches it.
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Clock pins of the edge-triggered registers of a clock, macros and clock
# gates left out.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc summary {values} {
  if {[llength $values] == 0} {
    return [list 0 0 0 0]
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Registers of clk and pclk, partition clock pins and bank clock pins at
# one corner; returns the mean register arrival of clk.
proc report_clock_arrivals {corner pairs banks} {
  set mean_clk 0
  foreach clock {clk pclk} {
    set arrivals {}
    foreach pin [register_clock_pins $clock] {
      set time [clock_arrival $pin $corner $clock]
      if {$time ne ""} {
        lappend arrivals $time
      }
    }
    lassign [summary $arrivals] count mean low high
    puts [format "clock %s %s: %d registers, insertion mean %.3f min %.3f max %.3f, spread %.3f ns" \
      $clock $corner $count $mean $low $high [expr {$high - $low}]]
    if {$clock eq "clk"} {
      set mean_clk $mean
    }
  }
  set pair_times {}
  foreach pair $pairs {
    set time [clock_arrival [get_pins $pair/clk] $corner]
    lappend pair_times [expr {$time eq "" ? 0.0 : $time}]
  }
  lassign [summary $pair_times] count mean low high
  puts [format "partition clock pins %s: %s ns, spread %.3f ns" $corner [join [lmap time $pair_times {format %.3f $time}] " "] [expr {$high - $low}]]
  foreach bank $banks {
    set times {}
    foreach pin {A_CLK B_CLK} {
      set time [clock_arrival [get_pins $bank/$pin] $corner]
      lappend times [expr {$time eq "" ? 0.0 : $time}]
    }
    puts [format "sram %s %s: %s ns, %.3f ns before the mean register" $bank $corner [join [lmap time $times {format %.3f $time}] " "] \
      [expr {$mean_clk - [lindex $times 0]}]]
  }
  return $mean_clk
}

# CLOCK NETWORK
# Output pins of the buffers and inverters between a clock port and its
# sinks, ahead of the clock gates.
proc tree_driver_pins {port} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend found $output
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# EARLY SRAM CLOCKS
# Each bank's two clock pins hang on a buffer of their own, fed from the
# tap of the built tree whose arrival, through that buffer, comes nearest
# to lead ns before the bank's wrapper registers. Taps are tried from the
# nearest estimate on, each timed, up to trials of them. A tap that
# comes more than late ns after the aim is taken only when no tap tried
# comes earlier. The buffer stands reach of the way from the tap's driver
# to the bank. Nets named in avoid are never taps.
proc hang_sram_clocks {bank pins lead corner {trials 8} {cell sg13g2_buf_8} {tap_loads 8} {late 1e9} {reach 0.0} {avoid {}}} {
  set block [ord::get_db_block]
  set inst [$block findInst $bank]
  set register_times {}
  foreach pin [register_clock_pins clk] {
    if {[string match "[lindex [split $bank .] 0].*" [get_full_name $pin]]} {
      set time [clock_arrival $pin $corner]
      if {$time ne ""} {
        lappend register_times $time
      }
    }
  }
  lassign [summary $register_times] count mean
  set target [expr {$mean - $lead}]

  # pins to the buffer
  set sum_x 0
  set sum_y 0
  set iterms {}
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    lappend iterms $iterm
  }
  set pin_x [expr {$sum_x / [llength $pins]}]
  set pin_y [expr {$sum_y / [llength $pins]}]
  set name "sram_clock_[string map {. _} $bank]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set dbu [$block getDbUnitsPerMicron]
  $buffer setPlacementStatus PLACED

  # taps by estimate: arrival plus about 0.3 ps a micron and the buffer at
  # the slow corner, about half that at the fast one
  set scale [expr {$corner eq "fast" ? 0.5 : 1.0}]
  set candidates {}
  # Only strong drivers take the extra load without moving the registers
  # below them.
  foreach driver [tree_driver_pins clk] {
    set tap [$driver getNet]
    set driver_cell [[[$driver getInst] getMaster] getName]
    if {[loads_of $tap] >= $tap_loads || [string match sram_clock_* [[$driver getInst] getName]] ||
        [lsearch -exact $avoid [$tap getName]] >= 0 ||
        ![regexp {_(8|16)$} $driver_cell]} {
      continue
    }
    set time [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $corner]
    if {$time eq ""} {
      continue
    }
    lassign [$driver getAvgXY] ok x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {$time + $scale * (0.0003 * $distance + 0.15)}]
    lappend candidates [list [expr {abs($estimate - $target)}] $tap $x $y]
  }
  set best_error ""
  set best_tap ""
  set input [$buffer findITerm A]
  # The buffer stands beside the tap's driver and takes the long wire
  # itself, so that the tap's other sinks keep their time.
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$trials - 1}]] {
    lassign $candidate score tap x y
    set x [expr {round($x + $reach * ($pin_x - $x))}]
    set y [expr {round($y + $reach * ($pin_y - $y))}]
    $buffer setLocation $x $y
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap
    estimate_parasitics -placement
    set error [expr {[clock_arrival [get_pins $bank/[lindex $pins 0]] $corner] - $target}]
    if {$best_error eq "" || ($error <= $late && $best_error > $late) ||
        (($error <= $late) == ($best_error <= $late) && abs($error) < abs($best_error))} {
      set best_error $error
      set best_tap $tap
      set best_place [list $x $y]
    }
    if {abs($error) < 0.05 && $error <= $late} {
      break
    }
  }
  $input disconnect
  $input connect $best_tap
  $buffer setLocation {*}$best_place
  return [list $target $best_error [$best_tap getName]]
}

# PARTITION CLOCK PINS
# A pin that the tree reaches early gets a buffer of its own in front,
# sized by trial, until it lies within tolerance of the latest pin. The
# buffer stands beside the pin, north of the partition.
proc balance_partition_clocks {pairs corner tolerance} {
  set block [ord::get_db_block]
  set cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set latest 0
  foreach pair $pairs {
    set latest [expr {max($latest, [clock_arrival [get_pins $pair/clk] $corner])}]
  }
  foreach pair $pairs {
    for {set stage 0} {$stage < 3} {incr stage} {
      set pin [get_pins $pair/clk]
      set short [expr {$latest - [clock_arrival $pin $corner]}]
      if {$short <= $tolerance} {
        break
      }
      lassign [[[$block findInst $pair] findITerm clk] getAvgXY] ok x y
      set dbu [$block getDbUnitsPerMicron]
      set name "pair_clock_delay_${pair}_$stage"
      set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 8.0}]] \
        -buffer_name $name -net_name ${name}_net]
      set inst [$block findInst [get_full_name $buffer]]
      set best ""
      set best_error ""
      foreach cell $cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set error [expr {$latest - [clock_arrival $pin $corner]}]
        if {$best_error eq "" || abs($error) < abs($best_error)} {
          set best $cell
          set best_error $error
        }
      }
      # A buffer that would overshoot by more than the tolerance is taken out
      # again: it would spread the pins further once the wires are extracted.
      if {abs($best_error) > $tolerance} {
        remove_buffers [list [$inst getName]]
        estimate_parasitics -placement
        puts [format "partition %s: clock pin %.3f ns early, left as it is, since the nearest buffer leaves %+.3f ns" $pair $short $best_error]
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      estimate_parasitics -placement
      puts [format "partition %s: clock pin %.3f ns early, %s in front leaves %+.3f ns" $pair $short $best $best_error]
    }
  }
}

# The partition's mean clock insertion at each corner, as its flow wrote it
# beside its Liberty views
proc partition_insertion {pair_lib} {
  set clock_file [file join [file dirname $pair_lib] clock.txt]
  if {![file exists $clock_file]} {
    error "no clock figures of the partition at $clock_file"
  }
  set insertion {}
  set source [open $clock_file]
  foreach line [split [read $source] \n] {
    if {[regexp {^(slow|fast)\s+([0-9.]+)} $line -> corner mean]} {
      dict set insertion $corner $mean
    }
  }
  close $source
  return $insertion
}

# PARTITION BUDGETS
# The partition's SDC of the mode is read with its timing commands stubbed,
# so that the top is repaired against exactly the budgets by pin group that
# the partition was closed with. Returns the period and, for each port
# delay, its kind, side, value and port patterns.
proc read_partition_budgets {sdc} {
  set reader [interp create]
  $reader eval {
    set budgets {}
    set period ""
    proc unknown {args} {}
    proc source {args} {}
    proc at_mean_arrival {clock} { list -clock $clock }
    proc get_ports {patterns} { return $patterns }
    proc get_clocks {patterns} { return $patterns }
    proc create_clock {args} {
      set ::period [lindex $args [expr {[lsearch $args -period] + 1}]]
    }
    proc port_delay {kind args} {
      set side [expr {"-max" in $args ? "max" : "min"}]
      set value [lindex $args [expr {[lsearch $args -$side] + 1}]]
      lappend ::budgets [list $kind $side $value [lindex $args end]]
    }
    proc set_input_delay {args} { port_delay input {*}$args }
    proc set_output_delay {args} { port_delay output {*}$args }
  }
  set channel [open $sdc]
  $reader eval [read $channel]
  close $channel
  set result [list [$reader eval {set period}] [$reader eval {set budgets}]]
  interp delete $reader
  if {[lindex $result 0] eq "" || [llength [lindex $result 1]] == 0} {
    error "no period or port delays in $sdc"
  }
  return $result
}

# Latest delay of a kind on a pin, as in the SDC a later one replaces an
# earlier one; "" where none names it.
proc partition_budget {budgets pin_name kind} {
  set found ""
  foreach entry $budgets {
    lassign $entry entry_kind side value patterns
    if {$entry_kind ne $kind || $side ne "max"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $pin_name]} {
        set found $value
      }
    }
  }
  return $found
}

# Each clocked partition input is held by set_max_delay to its budget after
# the partitions' mean clock arrival, less a margin. The view's setup and
# hold checks at those inputs are cut meanwhile: at a pin with a check, a
# path delay also takes the capture clock's latency and the view's setup
# time, which held the inputs about 1 ns inside their budgets and left
# repair stuck at nets between two partitions, where no top cell can mend
# them. release_partition_budgets takes both back for hold repair. Each
# clocked output arc is set, for repair alone, to the arrival that its
# budget leaves, plus the margin. Inputs driven straight by another
# partition are counted in ::partition_budget_direct and left out. Scan
# enable, test mode and the scan outputs are left to their own bounds.
# Returns the number of inputs and outputs held.
proc hold_partition_budgets {pairs insertion sdc margin} {
  lassign [read_partition_budgets $sdc] period budgets
  set ::partition_budget_direct 0
  set pin_sum 0.0
  foreach pair $pairs {
    set pin_sum [expr {$pin_sum + [clock_arrival [get_pins $pair/clk] slow]}]
  }
  set reference [expr {$insertion + $pin_sum / [llength $pairs]}]
  set limits {}
  set outputs 0
  foreach pair $pairs {
    foreach pin [get_pins $pair/*] {
      set name [get_property $pin lib_pin_name]
      if {$name in {clk scan_en test_mode} || [string match scan_out* $name]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set budget [partition_budget $budgets $name input]
        if {$budget ne "" && [driven_by_partition $pin]} {
          incr ::partition_budget_direct
        } elseif {$budget ne ""} {
          dict lappend limits [format %.4f [expr {$reference + $budget - $margin}]] $pin
          set_disable_timing -from clk -to $name [get_cells $pair]
          lappend ::partition_budget_pins [list $pair $name $pin]
        }
      } else {
        set budget [partition_budget $budgets $name output]
        if {$budget ne "" && ![catch {set_assigned_delay -cell -max -scene slow -from [get_pins $pair/clk] -to $pin [expr {$insertion + $period - $budget + $margin}]}]} {
          incr outputs
        }
      }
    }
  }
  set inputs 0
  dict for {limit pins} $limits {
    set_max_delay $limit -to $pins
    incr inputs [llength $pins]
  }
  return [list $inputs $outputs]
}

# An input whose net runs straight from another partition's output has no
# top cell on it that repair could change: its budget is left to the views'
# checks and the own check of the budgets, so that repair, which goes by
# the worst end, is not held up there.
proc driven_by_partition {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return [expr {[get_property [get_cells -of_objects $other] ref_name] eq $::pair_name}]
    }
  }
  return 0
}

# The partition inputs' own checks back, and their budgets taken out, so
# that hold is repaired and judged as the views time it. Returns the
# number of inputs released.
set ::partition_budget_pins {}
proc release_partition_budgets {} {
  set pins {}
  foreach entry [lsort -unique $::partition_budget_pins] {
    lassign $entry pair name pin
    unset_disable_timing -from clk -to $name [get_cells $pair]
    lappend pins $pin
  }
  if {[llength $pins] > 0} {
    unset_path_exceptions -setup -to $pins
  }
  set ::partition_budget_pins {}
  return [llength $pins]
}

# Every net of the tree between the root and the given clock pins
proc clock_path_nets {pins} {
  set nets {}
  foreach iterm $pins {
    set net [$iterm getNet]
    while {$net ne "NULL" && [lsearch -exact $nets [$net getName]] < 0} {
      lappend nets [$net getName]
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $nets
}
