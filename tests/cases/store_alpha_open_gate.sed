# Partition: the alpha entries' clock gates held open by their scan input, so
# every entry takes its group's write data in every cycle.
/^        \.enable    (alpha_group_write/{
n
s/(scan_en)/(1'b1)/
}
