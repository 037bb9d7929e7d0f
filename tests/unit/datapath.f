rtl/net_settings.v
rtl/qpp_agen.v
rtl/clock_gate.v
tests/unit/engine_cells.v
rtl/bank_net.v
rtl/llr_bank.v
tests/unit/datapath_tb.sv
