create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay 6.0 -clock clk [get_ports {rd_data* ld_* seq_* rst_n scan_en test_mode west_alpha_in* east_beta_in* scan_in*}]

# East metrics and scan outputs left without a delay
set_output_delay 6.3 -clock clk [get_ports {wr_* west_beta_out*}]

# A port that does not exist
set_false_path -from [get_ports seq_abort]
