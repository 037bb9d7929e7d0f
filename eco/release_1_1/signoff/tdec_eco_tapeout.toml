include = "signoff/tdec_eco.common.toml"

# The extra rules and the density rules take over an hour of the run.
patience = 4

# DECKS
# The tape-out run of the ECO top: the kit's whole DRC deck with its extra
# rules, and its density rules on the merged GDS, which holds the released
# partitions, device fill and the metal fill made again around the new wires.
[decks]
extra_rules = true
density = true
