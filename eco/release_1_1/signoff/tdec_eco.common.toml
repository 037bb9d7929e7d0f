# The ECO's configuration without its decks: a file that includes this one
# can't set those keys again, so the sign-off configuration and the tape-out
# configuration of release 1.1 each set their own, as release 1.0.1's do.
include = "signoff/tdec.body.toml"

# The patched copy of the sources, as make eco-design describes it
design = "build/eco/design.json"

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
