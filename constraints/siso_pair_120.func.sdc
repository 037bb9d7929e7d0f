# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Functional mode: scan enables off, so the clock gates follow their enables
# and the parity banks are free to run.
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
# Speed grade of 120 MHz. Every port is registered inside the partition.
# Budgets are set by pin group from the trial's wire delays at the four
# placements, counted from the mean clock arrival at the registers once the
# tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set period 8.333

# Read data and controls from the top
set top_inputs [get_ports {rd_data0* rd_data1* rst_n scan_en test_mode}]
set_input_delay {*}$core_clock -max 5.0 $top_inputs
set_input_delay {*}$core_clock -min 0.0 $top_inputs

# Parity load and sequencer controls from the top
# They run from the sequencer and the parity load registers to all four
# partitions, and reach u_pair0 at the west end last.
set sequencer_inputs [get_ports {ld_* seq_*}]
set_input_delay {*}$core_clock -max 6.0 $sequencer_inputs
set_input_delay {*}$core_clock -min 0.0 $sequencer_inputs

# Edge metrics from the neighbour partitions
# They cross a 40 um channel from a neighbour's register and may change 0.3 ns
# before this partition's clock edge.
set neighbour_inputs [get_ports {west_alpha_in* east_beta_in*}]
set_input_delay {*}$core_clock -max 4.0 $neighbour_inputs
set_input_delay {*}$core_clock -min -0.3 $neighbour_inputs

# Scan data through the top's lock-up latches
# A latch passes the neighbour's scan data from the falling clock edge, so they
# arrive at most 1.0 ns after the middle of the cycle, and may change 0.3 ns
# before the edge.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core_clock -max [expr {$period / 2 + 1.0}] $scan_inputs
set_input_delay {*}$core_clock -min -0.3 $scan_inputs

# Write strobe to the top
# It runs furthest at the top, from u_pair0 into the write head of the
# address generators.
set strobe [get_ports wr_valid]
set_output_delay {*}$core_clock -max [expr {$period - 1.5}] $strobe
set_output_delay {*}$core_clock -min 0.0 $strobe

# Write data to the top and edge metrics to the neighbours
set outputs [get_ports {wr_ext* wr_hard* west_beta_out* east_alpha_out*}]
set_output_delay {*}$core_clock -max [expr {$period - 3.0}] $outputs
set_output_delay {*}$core_clock -min 0.0 $outputs

# Scan data to the top's lock-up latches and output ports
# The latches close up to 0.35 ns after this partition's registers are clocked,
# and the last partition's chains end in top flops beside the scan ports, so
# scan data leave within 3.0 ns and hold for 0.3 ns after the clock, which the
# wire of the hop tops up.
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_clock -max [expr {$period - 3.0}] $scan_outputs
set_output_delay {*}$core_clock -min -0.3 $scan_outputs
