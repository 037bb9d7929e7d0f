# Partition: the alpha store's group select reaches the write data one cycle
# late, so the first entry written in each group of four stores zero.
/^  wire \[77\*WIN\/4-1:0\] alpha_group_data;$/a\
  reg  [WIN/4-1:0]    alpha_group_late;\
  always @(posedge clk) alpha_group_late <= alpha_group_write;
s/alpha_norm & {77{alpha_group_write\[group\]}}/alpha_norm \& {77{alpha_group_late[group]}}/
