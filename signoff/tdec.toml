include = "signoff/tdec.limits.toml"
design = "design.json"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "siso_pair"

[[mode]]
name = "func"
sdc = ["constraints/tdec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdec.shift.sdc"]

[files]
synth = "build/tdec/synth.v"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, released through reset_sync in clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, released through reset_sync in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.sync_out"]
to = ["u_apb_regs.u_core_seen.sync_meta"]
modes = ["func"]
reason = "core reset as seen from pclk, synchronized both ways"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_apb_reset.sync_out"]
to = ["u_apb_regs.u_apb_seen.sync_meta"]
modes = ["func"]
reason = "APB reset as seen from clk, synchronized both ways"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_p", "u_apb_regs.ack_c"]
reason = "four-phase request and acknowledge levels of the APB crossing"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_addr", "u_apb_regs.hold_write", "u_apb_regs.hold_wdata"]
reason = "held in pclk while req is up; the clk side uses them only once the synchronized req is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.result_data", "u_apb_regs.result_error"]
reason = "held in clk while ack is up; the pclk side takes them only once the synchronized ack is seen"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers; both resets are held inactive by the tester while chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches on the scan hops between neighbouring partitions, open while clk is low, so that a partition clocked earlier than its west neighbour can't capture a shifted bit twice"
