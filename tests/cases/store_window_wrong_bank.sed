# Partition: each window bank's write data are selected by the term of the
# next bank, so the entries store zero.
s/bank_data = write_word & {15{bank_write}};/bank_data = write_word \& {15{in_act \& (bank == BANK_ID + 2'd1)}};/
