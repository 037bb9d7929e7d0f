include = "signoff/siso_pair.limits.toml"
design = "designs/siso_pair.json"

# MACROS
# The LLR bank macro is not inside the partition; the top's bench, which
# tests the partition where it stands, needs its model.
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
