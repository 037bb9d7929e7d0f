# Partition: the alpha store's group select decoded from address bits 3:1
# instead of 4:2.
s/fwd_addr_q\[4:2\] == GROUP_ID/fwd_addr_q[3:1] == GROUP_ID/
