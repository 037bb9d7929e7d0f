include = "signoff/tdec.body.toml"

# The patched copy of the sources, as make eco-design describes it
design = "build/eco/design.json"

# The extra rules and the density rules take over an hour of the run.
patience = 4

[vars]
top_def = "build/tdec_eco/final.def"

[files]
synth = "build/eco/synth/tdec.v"
def = "$top_def"
gds = "build/tdec_eco/final.gds"

# METAL-ONLY CHANGE
# Every cell of release 1.0.1 stays where it was, fill cells included, and
# the clock trees, pins and outline are unchanged.
[frozen]
start = "build/tdec/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The new nets, the nets whose pins changed and the neighbours that the
# detailed router moved, recorded
[[goal]]
figure = "nets_rerouted"

# DECKS
# Release 1.1 is a tape-out database: the kit's whole deck with its extra
# rules, and its density rules on the merged GDS, as in the top's tape-out
# configuration.
[decks]
extra_rules = true
density = true
