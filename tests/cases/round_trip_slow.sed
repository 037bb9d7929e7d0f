# Partition: two more registers ahead of engine 0's input register, so its
# round trip grows from 6 to 8 cycles.
/^  reg \[13:0\] rd_data0_q;$/a\
  reg [13:0] rd_data0_late;\
  reg [13:0] rd_data0_later;
s/^    rd_data0_q <= rd_data0;$/    rd_data0_late <= rd_data0;\
    rd_data0_later <= rd_data0_late;\
    rd_data0_q <= rd_data0_later;/
