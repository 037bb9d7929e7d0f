rtl/net_settings.v
rtl/qpp_agen.v
rtl/clock_gate.v
tests/unit/engine_cells.v
tests/unit/qpp_agen_tb.sv
