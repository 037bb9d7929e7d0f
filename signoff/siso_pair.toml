include = ["signoff/siso_pair.limits.toml", "signoff/siso_pair.body.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/siso_pair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siso_pair.shift.sdc"]

# PORT BUDGETS
# Partition budgets of the plan; the early-arrival ports come first, since the
# first entry that matches a port binds.
[[timing.port]]
name = ["west_alpha_in", "east_beta_in", "scan_in"]
input_ns = [-0.3, 6.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.3]
driver = "sg13g2_buf_4"
load_ff = 15.0

# GOALS
# Power on the sustained workload, typical corner (Power recovery, release
# 2.1): 10% under release 2.0's 34.50 mW, the same energy a block at both clocks.
[[goal]]
figure = "power_mw"
max = 30.0
