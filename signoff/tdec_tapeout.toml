include = ["signoff/tdec.limits.toml", "signoff/tdec.common.toml", "signoff/tdec.modes.toml"]

# The extra rules alone took 93 minutes on one core at the first layout, and
# the density rules add about 20 minutes on the filled top.
patience = 4

# DECKS
# The tape-out run of the filled top: the kit's whole DRC deck with its extra
# rules, and its density rules on the merged GDS, which holds the partitions.
[decks]
extra_rules = true
density = true

# The partition's whole run on the same layout
[vars]
pair_report = "build/signoff/siso_pair/report.json"
