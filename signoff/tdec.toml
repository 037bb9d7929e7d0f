include = ["signoff/tdec.limits.toml", "signoff/tdec.common.toml", "signoff/tdec.modes.toml"]

# DECKS
# The body of the configuration is an include of its own, which the grade's
# and the tape-out configurations read too, since an included file's keys
# can't be set again.
[decks]
extra_rules = false     # run in the tape-out configuration, since they take 93 minutes on one core each
density = false         # judged in the tape-out configuration, on the filled top

# The partition's whole run on the same layout
[vars]
pair_report = "build/signoff/siso_pair/report.json"

# GOALS
# Power on the sustained workload, typical corner (Power recovery, release
# 2.1): 10% under release 2.0's 244.92 mW, the same energy a block at both clocks.
[[goal]]
figure = "power_mw"
max = 220.0
