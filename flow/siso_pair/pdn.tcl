# SUPPLY NETS
source [file dirname [info script]]/../common/supply.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails are tied to the vertical TopMetal1 straps, which are also the
# partition's supply pins, by via stacks at each crossing.
define_pdn_grid -name core -voltage_domains CORE -pins $pair_supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 16.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# PARITY BANKS
# Their supply pins run upright on Metal4 along the macro, so closer
# Metal5 straps cross every one of them.
define_pdn_grid -name parity_banks -macro -cells $parity_macro -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid parity_banks -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid parity_banks -layers {Metal4 Metal5}
add_pdn_connect -grid parity_banks -layers {Metal5 TopMetal1}

pdngen

# METAL5 STRAPS OVER THE CELLS
# Each strap lies exactly over a rail of its own net, every eighth row, so
# that the rail's stacks under the TopMetal1 straps pass through it and join
# it. The grid generator takes any Metal5 shape on a stack's way for an
# obstruction and drops the stack, and vias all along a rail would close
# Metal2 to Metal4 over it, so the straps are drawn after the grid.
set rail_strap_rows 8
set rail_strap_width 1.6
proc add_rail_straps {rows width} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set metal1 [$tech findLayer Metal1]
  set metal5 [$tech findLayer Metal5]
  set dbu [$block getDbUnitsPerMicron]
  set core_y [[$block getCoreArea] yMin]
  set row_dbu [expr {round($::row_height * $dbu)}]
  set half [expr {round($width * $dbu / 2)}]
  set count 0
  foreach name {VDD VSS} first {3 4} {
    set net [$block findNet $name]
    set rails {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $metal1 || [$box getWireShapeType] ne "FOLLOWPIN"} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {round(double($y - $core_y) / $row_dbu)}]
        if {$row % $rows == $first} {
          lappend rails [list [$box xMin] $y [$box xMax]]
        }
      }
    }
    set strap_wire [odb::dbSWire_create $net ROUTED]
    foreach rail $rails {
      lassign $rail x0 y x1
      odb::dbSBox_create $strap_wire $metal5 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
      incr count
    }
  }
  return $count
}
puts "grid: [add_rail_straps $rail_strap_rows $rail_strap_width] Metal5 straps over rails"
