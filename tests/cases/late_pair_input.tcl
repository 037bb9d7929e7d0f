# Five nanoseconds of assigned net delay between the top's driver and u_pair2's
# ld_valid loads, so that the pin arrives past its input budget.
set fault_pin [get_pins u_pair2/ld_valid]
set fault_driver ""
foreach fault_candidate [get_pins -of_objects [get_nets -of_objects $fault_pin]] {
  if {![get_property $fault_candidate is_hierarchical] && [get_property $fault_candidate direction] eq "output"} {
    set fault_driver $fault_candidate
  }
}
foreach fault_load [get_pins -of_objects [get_nets u_pair2/ld_valid]] {
  if {![get_property $fault_load is_hierarchical] && [get_property $fault_load direction] eq "input"} {
    puts "fault: [get_full_name $fault_driver] -> [get_full_name $fault_load] +5.0 ns"
    set_assigned_delay -net -from $fault_driver -to $fault_load 5.0
  }
}
