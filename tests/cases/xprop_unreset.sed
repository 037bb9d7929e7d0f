# LLR input: the busy flag loses its reset, so llr_ready starts unknown.
/^      busy       <= 1'b0;$/d
