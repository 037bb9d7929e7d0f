include = "signoff/tdec.body.toml"

design = "design.json"

# The layout that sign-off extracts; the fill bound gives its own with
# -D top_def=build/tdec/fill_bound.def.
[vars]
top_def = "build/tdec/final.def"

[files]
synth = "build/tdec/synth.v"
def = "$top_def"
gds = "build/tdec/final.gds"
