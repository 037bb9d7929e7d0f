rtl/net_settings.v
rtl/qpp_agen.v
tests/unit/qpp_agen_tb.sv
