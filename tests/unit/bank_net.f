rtl/net_settings.v
rtl/bank_net.v
tests/unit/bank_net_tb.sv
