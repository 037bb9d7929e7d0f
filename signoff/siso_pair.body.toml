design = "designs/siso_pair.json"

# MACROS
# The LLR bank macro is not inside the partition; the top's bench, which
# tests the partition where it stands, needs its model.
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The layout that sign-off extracts; the fill bound gives its own copy with
# -D pair_def=build/siso_pair/fill_bound.def.
[vars]
pair_def = "build/siso_pair/final.def"

[files]
synth = "build/siso_pair/synth.v"
def = "$pair_def"
gds = "build/siso_pair/siso_pair.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement; the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the pin set carries test_mode to every partition; this partition has no reset synchronizer or test logic of its own, its reset arrives synchronized from the top"

[[allow]]
what = "unread_input"
names = ["seq_last"]
reason = "the engines give the extrinsic and the hard decision on every step and the top's write side chooses between them, so the partition does not need the last-half flag"

# DECKS
# The partition draws no TopMetal2, so its own run cannot meet the kit's
# global TopMetal2 density rule (TM2.c). Density is judged on the top's merged
# GDS, which holds the partitions.
[decks]
density = false
