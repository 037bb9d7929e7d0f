# Chains by location after global placement. The scan flops are split by
# height into equal bands, band k from the north for chain k, so that each
# chain runs from its west scan input to its east scan output at about its
# own height. Inside a band the chain snakes through columns a few flops
# wide, down one column and up the next.
proc stitch_scan_chains {chains in_port out_port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -decreasing -index 2 $flops]
  set count [llength $flops]
  set core [$block getCoreArea]
  set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]
    set top [lindex $band 0 2]
    set bottom [lindex $band end 2]
    set band_height [expr {max(1.0, ($top - $bottom) / double($dbu))}]

    # Column width from the flop density of the band
    set column_width [expr {max(5.0, sqrt($core_width * $band_height / max(1, [llength $band])) * 1.5)}]
    set column_dbu [expr {round($column_width * $dbu)}]
    set ordered {}
    foreach flop $band {
      set column [expr {([lindex $flop 1] - [$core xMin]) / $column_dbu}]
      set key [expr {$column % 2 == 0 ? -[lindex $flop 2] : [lindex $flop 2]}]
      lappend ordered [list [lindex $flop 0] $column $key]
    }
    # lsort is stable, so the second sort keeps the order inside a column
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    set previous_net [[$block findBTerm "$in_port\[$chain\]"] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "${in_port}_$chain"]
      [$block findBTerm "$in_port\[$chain\]"] connect $previous_net
    }
    foreach item $ordered {
      set inst [lindex $item 0]
      set scan_in [$inst findITerm SCD]
      $scan_in disconnect
      $scan_in connect $previous_net
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous_net [$output getNet]
    }

    # The scan output port was tied low until now.
    set out_term [$block findBTerm "$out_port\[$chain\]"]
    set tied_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous_net
    if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
      foreach iterm [$tied_net getITerms] {
        if {[$iterm isOutputSignal] && [llength [$tied_net getITerms]] == 1} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$tied_net getITerms]] == 0} {
        odb::dbNet_destroy $tied_net
      }
    }
    puts [format "scan chain %d: %d flops" $chain [llength $ordered]]
  }
}
