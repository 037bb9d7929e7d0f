include = ["signoff/tdec_120.limits.toml", "signoff/tdec.common.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tdec_120.func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/tdec_120.shift.sdc"]
corners = ["shift_slow_1p08V_125C", "shift_typ_1p20V_25C", "shift_fast_1p32V_m40C"]

# DECKS
# The body of the configuration is an include of its own, which the grade's
# and the tape-out configurations read too, since an included file's keys
# can't be set again.
[decks]
extra_rules = false     # run in the tape-out configuration, since they take 93 minutes on one core each
density = false         # judged in the tape-out configuration, on the filled top

# The partition's whole run on the same layout
[vars]
pair_report = "build/signoff/siso_pair_120/report.json"

# POWER
# The workload runs at the grade's period.
[power]
workload = "test=workload +period_ns=8.333"

# GOALS
# Power on the sustained workload, typical corner (Power recovery, release
# 2.1): 10% under release 2.0's 293.79 mW, the same energy a block at both clocks.
[[goal]]
figure = "power_mw"
max = 264.0
