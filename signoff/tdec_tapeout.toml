include = "signoff/tdec.common.toml"

# DECKS
# The tape-out run of the filled top: the kit's whole DRC deck with its extra
# rules, and its density rules on the merged GDS, which holds the partitions.
[decks]
extra_rules = true
density = true
