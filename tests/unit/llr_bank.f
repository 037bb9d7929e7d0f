rtl/llr_bank.v
tests/unit/llr_bank_tb.sv
