# Partition: the backward recursion's offset one higher, so the first read of
# each full window it runs uses index W.
s/bwd_offset = len_bwd - 5'd1 - step;/bwd_offset = len_bwd - step;/
