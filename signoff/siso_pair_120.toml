include = ["signoff/siso_pair_120.limits.toml", "signoff/siso_pair.body.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/siso_pair_120.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siso_pair_120.shift.sdc"]

# PORT BUDGETS
# Budgets of the 120 MHz grade by pin group; the first entry that matches a
# port binds. The write strobe leaves within 1.5 ns, since it runs furthest at
# the top, the parity load and sequencer controls may arrive up to 6.0 ns,
# and the early-arrival ports may change 0.3 ns before the edge.
[[timing.port]]
name = ["west_alpha_in", "east_beta_in", "scan_in"]
input_ns = [-0.3, 4.0]

[[timing.port]]
name = ["ld_*", "seq_*"]
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = "wr_valid"
output_ns = [0.0, 6.833]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = "*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.333]
driver = "sg13g2_buf_4"
load_ff = 15.0

# POWER
# The workload runs at the grade's period.
[power]
workload = "test=workload +period_ns=8.333"

# GOALS
# Power on the sustained workload, typical corner (Power recovery, release
# 2.1): 10% under release 2.0's 41.39 mW, the same energy a block at both clocks.
[[goal]]
figure = "power_mw"
max = 36.0
