# Four delay cells between the top's clock net and u_pair1's clock pin, so
# that this partition lags its neighbours by well over a nanosecond.
set fault_pin [get_pins u_pair1/clk]
set fault_net ""
foreach fault_candidate [get_nets -of_objects $fault_pin] {
  if {[string first / [get_full_name $fault_candidate]] < 0} {
    set fault_net $fault_candidate
  }
}
puts "fault: [get_full_name $fault_net] -> u_pair1/clk"
disconnect_pin $fault_net $fault_pin
for {set fault_stage 0} {$fault_stage < 4} {incr fault_stage} {
  make_instance late_clock_$fault_stage sg13g2_dlygate4sd3_1
  make_net late_clock_net_$fault_stage
  connect_pin $fault_net late_clock_$fault_stage/A
  connect_pin late_clock_net_$fault_stage late_clock_$fault_stage/X
  set fault_net [get_nets late_clock_net_$fault_stage]
}
connect_pin $fault_net $fault_pin
