# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# MODE
# Functional mode: scan enables off, so the clock gates follow their enables
# and the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_fanout 8 [current_design]
set_max_transition 2.5 [current_design]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
# Speed grade of 120 MHz: the neighbours' budgets keep their absolute values.
# Delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# LLR input stream (clk)
set llr_inputs [get_ports {llr_valid llr_first llr_data* llr_size* llr_f1* llr_f2*}]
set_input_delay {*}$core_clock -max 4.0 $llr_inputs
set_input_delay {*}$core_clock -min 0.0 $llr_inputs
set_output_delay {*}$core_clock -max 4.0 [get_ports llr_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports llr_ready]

# Decoded output stream (clk)
set dec_outputs [get_ports {dec_valid dec_last dec_data*}]
set_input_delay {*}$core_clock -max 5.0 [get_ports dec_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_clock -max 5.0 $dec_outputs
set_output_delay {*}$core_clock -min 0.0 $dec_outputs

# APB3 (pclk)
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Test ports: chains 0 to 7 on clk, chain 8 on pclk
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_test_inputs [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$core_clock -max 5.0 $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_output_delay {*}$core_clock -max 5.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max 5.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max 5.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# rst_n and presetn are asynchronous and reach each clock domain only through
# a reset or two-flop synchronizer. Their paths are bounded to one clk period
# in place of a clocked check, and an asynchronous input has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# clk and pclk are asynchronous. Every path between them is the APB
# request/acknowledge handshake (synchronized levels, and address, data and
# read data held stable until the other side has synchronized the level) or a
# reset seen through sync_2ff. Each is bounded to one clk period (8.333 ns) in place of a
# clocked check, and has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
