# OPEN ROWS
# The kit's filler cells are about 37% Activ and 36% GatPoly, while Activ
# fill with its gate stripes covers about half of an opening of two rows or
# more, so long runs of filler cells are taken out to reach the global
# Activ density. A run of at least run um is taken out but for margin um at
# each end.
# The two rows that share an n-well (an N row and the flipped row above
# it) are opened over the same spans only, so that the well ends in one
# edge across both and never leaves a corner gap under the well spacing.
# Returns the count and the area in um2.
proc open_rows {run margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Filler runs and their open spans by row
  set row_cells [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set is_fill [string match sg13g2_fill_* [[$inst getMaster] getName]]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $is_fill $inst]
  }
  set spans [dict create]
  dict for {y members} $row_cells {
    dict set spans $y {}
    set fillers {}
    foreach member [concat [lsort -integer -index 0 $members] [list {-1 -1 0 {}}]] {
      lassign $member x_min x_max is_fill
      if {$is_fill && ([llength $fillers] == 0 || [lindex $fillers end 1] == $x_min)} {
        lappend fillers $member
        continue
      }
      if {[llength $fillers] > 0 && [lindex $fillers end 1] - [lindex $fillers 0 0] >= $run * $dbu} {
        dict lappend spans $y [list [expr {[lindex $fillers 0 0] + round($margin * $dbu)}] \
          [expr {[lindex $fillers end 1] - round($margin * $dbu)}]]
      }
      set fillers {}
      if {$is_fill} {
        set fillers [list $member]
      }
    }
  }

  # Spans open in both rows of a well
  set well_partner [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$row getOrient] eq "R0"} {
      dict set well_partner [$box yMin] [$box yMax]
    } else {
      dict set well_partner [$box yMin] [expr {[$box yMin] - ([$box yMax] - [$box yMin])}]
    }
  }
  set open [dict create]
  dict for {y own} $spans {
    set partner [expr {[dict exists $well_partner $y] ? [dict get $well_partner $y] : ""}]
    if {$partner eq "" || ![dict exists $spans $partner]} {
      dict set open $y $own
      continue
    }
    set shared {}
    foreach span $own {
      foreach other [dict get $spans $partner] {
        set low [expr {max([lindex $span 0], [lindex $other 0])}]
        set high [expr {min([lindex $span 1], [lindex $other 1])}]
        if {$high - $low >= $run * $dbu - 2 * round($margin * $dbu)} {
          lappend shared [list $low $high]
        }
      }
    }
    dict set open $y $shared
  }

  # Fillers inside the open spans
  set opened 0
  set area 0.0
  dict for {y members} $row_cells {
    foreach member $members {
      lassign $member x_min x_max is_fill inst
      if {!$is_fill} {
        continue
      }
      foreach span [dict get $open $y] {
        if {$x_min >= [lindex $span 0] && $x_max <= [lindex $span 1]} {
          set area [expr {$area + double($x_max - $x_min) * $::row_height / $dbu}]
          odb::dbInst_destroy $inst
          incr opened
          break
        }
      }
    }
  }
  return [list $opened $area]
}
