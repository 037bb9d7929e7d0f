# SUPPLY NETS
source [file dirname [info script]]/../common/supply.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 runs across the die and carries the supply pins. Vertical
# TopMetal1 straps reach the top's own rails and the banks, outside the
# partitions.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 16.0
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 80.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# LLR BANKS
define_pdn_grid -name llr_banks -macro -cells $llr_macro -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid llr_banks -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid llr_banks -layers {Metal4 Metal5}
add_pdn_connect -grid llr_banks -layers {Metal5 TopMetal1}

# PARTITIONS
# Their TopMetal1 supply pins join the TopMetal2 straps that cross them.
define_pdn_grid -name partitions -macro -cells $pair_name -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
