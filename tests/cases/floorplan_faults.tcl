# Faults for the floorplan check: each one must turn its item to FAIL.
set fault_block [ord::get_db_block]
set fault_dbu [$fault_block getDbUnitsPerMicron]

proc first_inst_of {pattern} {
  foreach inst [$::fault_block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no instance of $pattern"
}

# A bank turned over (macros:parity, macros:banks)
proc turn {inst orientation} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setPlacementStatus FIRM
}

if {$level eq "siso_pair"} {
  turn [first_inst_of RM_IHPSG13_1P_*] MX
} else {
  foreach inst [$fault_block getInsts] {
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]] && [$inst getOrient] eq "MX"} {
      turn $inst R0
      break
    }
  }
}

# An edge metric pin moved to the north edge (pins:sides, pins:facing), and
# a decoded output pin to the north edge of the top (pins:sides)
set fault_die [$fault_block getDieArea]
set fault_north [expr {[$fault_die yMax] / double($fault_dbu)}]
if {$level eq "siso_pair"} {
  place_pin -pin_name {west_alpha_in[5]} -layer Metal4 -location [list 40.0 $fault_north] -pin_size {0.28 1.0} -force_to_die_boundary
} else {
  place_pin -pin_name dec_valid -layer Metal4 -location [list 4000.0 $fault_north] -pin_size {0.28 1.0} -force_to_die_boundary
}

# A signal pin on a layer above the level's routing (routing:pins)
place_pin -pin_name {scan_out[0]} -layer TopMetal2 -location [list 0 100.0] -pin_size {4.0 4.0} -force_to_die_boundary

# A scan flop with its enable cut (scan:flops)
[[first_inst_of sg13g2_sdfrbpq_*] findITerm SCE] disconnect

# A cell in the monitor keep-out (keepout:untouched)
if {$level eq "tdec"} {
  [first_inst_of sg13g2_inv_*] setLocation [expr {100 * $fault_dbu}] [expr {100 * $fault_dbu}]
}

# The flow set to route above the level's limit (routing:settings)
set pair_routing {Metal2 TopMetal1}
set top_routing {Metal2 TopMetal2}

# One cut layer left open over the keep-out (keepout:layers)
foreach obstruction [$fault_block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "Via3"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Spares taken out of one standard-cell region (spares:regions): between
# the parity banks in the partition, west of the bank band at the top
set fault_edge_x ""
set fault_edge_y ""
foreach inst [$fault_block getInsts] {
  if {[[$inst getMaster] getName] in {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}} {
    set box [$inst getBBox]
    set fault_edge_x [expr {$fault_edge_x eq "" ? [$box xMin] : min($fault_edge_x, [$box xMin])}]
    set fault_edge_y [expr {$fault_edge_y eq "" ? [$box yMin] : min($fault_edge_y, [$box yMin])}]
  }
}
foreach inst [$fault_block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {($level eq "siso_pair" && $y >= $fault_edge_y) || ($level eq "tdec" && $x < $fault_edge_x)} {
    odb::dbInst_destroy $inst
  }
}
