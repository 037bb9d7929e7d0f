# SUPPLY NETS
source [file dirname [info script]]/../common/supply.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails are tied straight to the vertical TopMetal1 straps, which are also
# the partition's supply pins. Metal5 straps lie only over the parity
# banks: over the cells they would block the rails' via stacks of the other
# net and take the partition's upper horizontal routing layer.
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
