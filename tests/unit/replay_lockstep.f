rtl/net_settings.v
rtl/clock_gate.v
tests/unit/engine_cells.v
tests/unit/replay_lockstep_tb.sv
