rtl/sync_2ff.v
rtl/reset_sync.v
tests/unit/sync_tb.sv
