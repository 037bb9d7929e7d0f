# MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "siso_pair"
lef = "build/tdec/siso_pair.lef"            # the partition's abstract without obstruction slivers inside its pins
gds = "build/siso_pair/siso_pair.gds"
report = "$pair_report"                   # the partition's whole run of the same grade
lib = { slow_1p08V_125C = "$pair_views/siso_pair_slow_1p08V_125C.lib", typ_1p20V_25C = "$pair_views/siso_pair_typ_1p20V_25C.lib", fast_1p32V_m40C = "$pair_views/siso_pair_fast_1p32V_m40C.lib", shift_slow_1p08V_125C = "$pair_views/siso_pair_shift_slow_1p08V_125C.lib", shift_typ_1p20V_25C = "$pair_views/siso_pair_shift_typ_1p20V_25C.lib", shift_fast_1p32V_m40C = "$pair_views/siso_pair_shift_fast_1p32V_m40C.lib" }

# CORNERS AND MODES
# The partition's Liberty is chosen by corner, the same in every mode, so the
# shift mode has corners of its own, named as the partition's shift views
# end, on the kit's cell libraries and RC of the functional corners. The
# functional ones stay first, since the supply check compares against the
# first typical corner.
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[[corner]]
name = "shift_slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "shift_typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "shift_fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# The partition's timing views; the fill bound gives its own with
# -D pair_views=build/siso_pair/fill_views.
[vars]
pair_views = "build/siso_pair"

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
reason = "scan flops, chains, lockup latches and the flop that ends each core chain at its scan_out pin are added after placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches on the scan hops between neighbouring partitions, open while clk is low, so that a partition clocked earlier than its west neighbour can't capture a shifted bit twice"

# POWER
# Feed points where the chip grid lands on the TopMetal2 straps: every
# second strap of each net, 400 um apart along it, none over the keep-out.
[power]
sources.VDD = [
  ["TopMetal2", 1400.0, 90.24], ["TopMetal2", 1800.0, 90.24], ["TopMetal2", 2200.0, 90.24], ["TopMetal2", 2600.0, 90.24], ["TopMetal2", 3000.0, 90.24], ["TopMetal2", 3400.0, 90.24], ["TopMetal2", 3800.0, 90.24],
  ["TopMetal2", 1400.0, 250.24], ["TopMetal2", 1800.0, 250.24], ["TopMetal2", 2200.0, 250.24], ["TopMetal2", 2600.0, 250.24], ["TopMetal2", 3000.0, 250.24], ["TopMetal2", 3400.0, 250.24], ["TopMetal2", 3800.0, 250.24],
  ["TopMetal2", 1400.0, 410.24], ["TopMetal2", 1800.0, 410.24], ["TopMetal2", 2200.0, 410.24], ["TopMetal2", 2600.0, 410.24], ["TopMetal2", 3000.0, 410.24], ["TopMetal2", 3400.0, 410.24], ["TopMetal2", 3800.0, 410.24],
  ["TopMetal2", 1400.0, 570.24], ["TopMetal2", 1800.0, 570.24], ["TopMetal2", 2200.0, 570.24], ["TopMetal2", 2600.0, 570.24], ["TopMetal2", 3000.0, 570.24], ["TopMetal2", 3400.0, 570.24], ["TopMetal2", 3800.0, 570.24],
  ["TopMetal2", 1400.0, 730.24], ["TopMetal2", 1800.0, 730.24], ["TopMetal2", 2200.0, 730.24], ["TopMetal2", 2600.0, 730.24], ["TopMetal2", 3000.0, 730.24], ["TopMetal2", 3400.0, 730.24], ["TopMetal2", 3800.0, 730.24],
  ["TopMetal2", 1400.0, 890.24], ["TopMetal2", 1800.0, 890.24], ["TopMetal2", 2200.0, 890.24], ["TopMetal2", 2600.0, 890.24], ["TopMetal2", 3000.0, 890.24], ["TopMetal2", 3400.0, 890.24], ["TopMetal2", 3800.0, 890.24],
  ["TopMetal2", 1400.0, 1050.24], ["TopMetal2", 1800.0, 1050.24], ["TopMetal2", 2200.0, 1050.24], ["TopMetal2", 2600.0, 1050.24], ["TopMetal2", 3000.0, 1050.24], ["TopMetal2", 3400.0, 1050.24], ["TopMetal2", 3800.0, 1050.24],
  ["TopMetal2", 200.0, 1210.24], ["TopMetal2", 600.0, 1210.24], ["TopMetal2", 1000.0, 1210.24], ["TopMetal2", 1400.0, 1210.24], ["TopMetal2", 1800.0, 1210.24], ["TopMetal2", 2200.0, 1210.24], ["TopMetal2", 2600.0, 1210.24], ["TopMetal2", 3000.0, 1210.24], ["TopMetal2", 3400.0, 1210.24], ["TopMetal2", 3800.0, 1210.24],
  ["TopMetal2", 200.0, 1370.24], ["TopMetal2", 600.0, 1370.24], ["TopMetal2", 1000.0, 1370.24], ["TopMetal2", 1400.0, 1370.24], ["TopMetal2", 1800.0, 1370.24], ["TopMetal2", 2200.0, 1370.24], ["TopMetal2", 2600.0, 1370.24], ["TopMetal2", 3000.0, 1370.24], ["TopMetal2", 3400.0, 1370.24], ["TopMetal2", 3800.0, 1370.24],
  ["TopMetal2", 200.0, 1530.24], ["TopMetal2", 600.0, 1530.24], ["TopMetal2", 1000.0, 1530.24], ["TopMetal2", 1400.0, 1530.24], ["TopMetal2", 1800.0, 1530.24], ["TopMetal2", 2200.0, 1530.24], ["TopMetal2", 2600.0, 1530.24], ["TopMetal2", 3000.0, 1530.24], ["TopMetal2", 3400.0, 1530.24], ["TopMetal2", 3800.0, 1530.24],
  ["TopMetal2", 200.0, 1690.24], ["TopMetal2", 600.0, 1690.24], ["TopMetal2", 1000.0, 1690.24], ["TopMetal2", 1400.0, 1690.24], ["TopMetal2", 1800.0, 1690.24], ["TopMetal2", 2200.0, 1690.24], ["TopMetal2", 2600.0, 1690.24], ["TopMetal2", 3000.0, 1690.24], ["TopMetal2", 3400.0, 1690.24], ["TopMetal2", 3800.0, 1690.24],
  ["TopMetal2", 200.0, 1850.24], ["TopMetal2", 600.0, 1850.24], ["TopMetal2", 1000.0, 1850.24], ["TopMetal2", 1400.0, 1850.24], ["TopMetal2", 1800.0, 1850.24], ["TopMetal2", 2200.0, 1850.24], ["TopMetal2", 2600.0, 1850.24], ["TopMetal2", 3000.0, 1850.24], ["TopMetal2", 3400.0, 1850.24], ["TopMetal2", 3800.0, 1850.24],
  ["TopMetal2", 200.0, 2010.24], ["TopMetal2", 600.0, 2010.24], ["TopMetal2", 1000.0, 2010.24], ["TopMetal2", 1400.0, 2010.24], ["TopMetal2", 1800.0, 2010.24], ["TopMetal2", 2200.0, 2010.24], ["TopMetal2", 2600.0, 2010.24], ["TopMetal2", 3000.0, 2010.24], ["TopMetal2", 3400.0, 2010.24], ["TopMetal2", 3800.0, 2010.24],
  ["TopMetal2", 200.0, 2170.24], ["TopMetal2", 600.0, 2170.24], ["TopMetal2", 1000.0, 2170.24], ["TopMetal2", 1400.0, 2170.24], ["TopMetal2", 1800.0, 2170.24], ["TopMetal2", 2200.0, 2170.24], ["TopMetal2", 2600.0, 2170.24], ["TopMetal2", 3000.0, 2170.24], ["TopMetal2", 3400.0, 2170.24], ["TopMetal2", 3800.0, 2170.24],
  ["TopMetal2", 200.0, 2330.24], ["TopMetal2", 600.0, 2330.24], ["TopMetal2", 1000.0, 2330.24], ["TopMetal2", 1400.0, 2330.24], ["TopMetal2", 1800.0, 2330.24], ["TopMetal2", 2200.0, 2330.24], ["TopMetal2", 2600.0, 2330.24], ["TopMetal2", 3000.0, 2330.24], ["TopMetal2", 3400.0, 2330.24], ["TopMetal2", 3800.0, 2330.24],
  ["TopMetal2", 200.0, 2490.24], ["TopMetal2", 600.0, 2490.24], ["TopMetal2", 1000.0, 2490.24], ["TopMetal2", 1400.0, 2490.24], ["TopMetal2", 1800.0, 2490.24], ["TopMetal2", 2200.0, 2490.24], ["TopMetal2", 2600.0, 2490.24], ["TopMetal2", 3000.0, 2490.24], ["TopMetal2", 3400.0, 2490.24], ["TopMetal2", 3800.0, 2490.24],
  ["TopMetal2", 200.0, 2650.24], ["TopMetal2", 600.0, 2650.24], ["TopMetal2", 1000.0, 2650.24], ["TopMetal2", 1400.0, 2650.24], ["TopMetal2", 1800.0, 2650.24], ["TopMetal2", 2200.0, 2650.24], ["TopMetal2", 2600.0, 2650.24], ["TopMetal2", 3000.0, 2650.24], ["TopMetal2", 3400.0, 2650.24], ["TopMetal2", 3800.0, 2650.24],
  ["TopMetal2", 200.0, 2810.24], ["TopMetal2", 600.0, 2810.24], ["TopMetal2", 1000.0, 2810.24], ["TopMetal2", 1400.0, 2810.24], ["TopMetal2", 1800.0, 2810.24], ["TopMetal2", 2200.0, 2810.24], ["TopMetal2", 2600.0, 2810.24], ["TopMetal2", 3000.0, 2810.24], ["TopMetal2", 3400.0, 2810.24], ["TopMetal2", 3800.0, 2810.24],
  ["TopMetal2", 200.0, 2970.24], ["TopMetal2", 600.0, 2970.24], ["TopMetal2", 1000.0, 2970.24], ["TopMetal2", 1400.0, 2970.24], ["TopMetal2", 1800.0, 2970.24], ["TopMetal2", 2200.0, 2970.24], ["TopMetal2", 2600.0, 2970.24], ["TopMetal2", 3000.0, 2970.24], ["TopMetal2", 3400.0, 2970.24], ["TopMetal2", 3800.0, 2970.24],
  ["TopMetal2", 200.0, 3130.24], ["TopMetal2", 600.0, 3130.24], ["TopMetal2", 1000.0, 3130.24], ["TopMetal2", 1400.0, 3130.24], ["TopMetal2", 1800.0, 3130.24], ["TopMetal2", 2200.0, 3130.24], ["TopMetal2", 2600.0, 3130.24], ["TopMetal2", 3000.0, 3130.24], ["TopMetal2", 3400.0, 3130.24], ["TopMetal2", 3800.0, 3130.24]
]
sources.VSS = [
  ["TopMetal2", 1400.0, 130.24], ["TopMetal2", 1800.0, 130.24], ["TopMetal2", 2200.0, 130.24], ["TopMetal2", 2600.0, 130.24], ["TopMetal2", 3000.0, 130.24], ["TopMetal2", 3400.0, 130.24], ["TopMetal2", 3800.0, 130.24],
  ["TopMetal2", 1400.0, 290.24], ["TopMetal2", 1800.0, 290.24], ["TopMetal2", 2200.0, 290.24], ["TopMetal2", 2600.0, 290.24], ["TopMetal2", 3000.0, 290.24], ["TopMetal2", 3400.0, 290.24], ["TopMetal2", 3800.0, 290.24],
  ["TopMetal2", 1400.0, 450.24], ["TopMetal2", 1800.0, 450.24], ["TopMetal2", 2200.0, 450.24], ["TopMetal2", 2600.0, 450.24], ["TopMetal2", 3000.0, 450.24], ["TopMetal2", 3400.0, 450.24], ["TopMetal2", 3800.0, 450.24],
  ["TopMetal2", 1400.0, 610.24], ["TopMetal2", 1800.0, 610.24], ["TopMetal2", 2200.0, 610.24], ["TopMetal2", 2600.0, 610.24], ["TopMetal2", 3000.0, 610.24], ["TopMetal2", 3400.0, 610.24], ["TopMetal2", 3800.0, 610.24],
  ["TopMetal2", 1400.0, 770.24], ["TopMetal2", 1800.0, 770.24], ["TopMetal2", 2200.0, 770.24], ["TopMetal2", 2600.0, 770.24], ["TopMetal2", 3000.0, 770.24], ["TopMetal2", 3400.0, 770.24], ["TopMetal2", 3800.0, 770.24],
  ["TopMetal2", 1400.0, 930.24], ["TopMetal2", 1800.0, 930.24], ["TopMetal2", 2200.0, 930.24], ["TopMetal2", 2600.0, 930.24], ["TopMetal2", 3000.0, 930.24], ["TopMetal2", 3400.0, 930.24], ["TopMetal2", 3800.0, 930.24],
  ["TopMetal2", 1400.0, 1090.24], ["TopMetal2", 1800.0, 1090.24], ["TopMetal2", 2200.0, 1090.24], ["TopMetal2", 2600.0, 1090.24], ["TopMetal2", 3000.0, 1090.24], ["TopMetal2", 3400.0, 1090.24], ["TopMetal2", 3800.0, 1090.24],
  ["TopMetal2", 200.0, 1250.24], ["TopMetal2", 600.0, 1250.24], ["TopMetal2", 1000.0, 1250.24], ["TopMetal2", 1400.0, 1250.24], ["TopMetal2", 1800.0, 1250.24], ["TopMetal2", 2200.0, 1250.24], ["TopMetal2", 2600.0, 1250.24], ["TopMetal2", 3000.0, 1250.24], ["TopMetal2", 3400.0, 1250.24], ["TopMetal2", 3800.0, 1250.24],
  ["TopMetal2", 200.0, 1410.24], ["TopMetal2", 600.0, 1410.24], ["TopMetal2", 1000.0, 1410.24], ["TopMetal2", 1400.0, 1410.24], ["TopMetal2", 1800.0, 1410.24], ["TopMetal2", 2200.0, 1410.24], ["TopMetal2", 2600.0, 1410.24], ["TopMetal2", 3000.0, 1410.24], ["TopMetal2", 3400.0, 1410.24], ["TopMetal2", 3800.0, 1410.24],
  ["TopMetal2", 200.0, 1570.24], ["TopMetal2", 600.0, 1570.24], ["TopMetal2", 1000.0, 1570.24], ["TopMetal2", 1400.0, 1570.24], ["TopMetal2", 1800.0, 1570.24], ["TopMetal2", 2200.0, 1570.24], ["TopMetal2", 2600.0, 1570.24], ["TopMetal2", 3000.0, 1570.24], ["TopMetal2", 3400.0, 1570.24], ["TopMetal2", 3800.0, 1570.24],
  ["TopMetal2", 200.0, 1730.24], ["TopMetal2", 600.0, 1730.24], ["TopMetal2", 1000.0, 1730.24], ["TopMetal2", 1400.0, 1730.24], ["TopMetal2", 1800.0, 1730.24], ["TopMetal2", 2200.0, 1730.24], ["TopMetal2", 2600.0, 1730.24], ["TopMetal2", 3000.0, 1730.24], ["TopMetal2", 3400.0, 1730.24], ["TopMetal2", 3800.0, 1730.24],
  ["TopMetal2", 200.0, 1890.24], ["TopMetal2", 600.0, 1890.24], ["TopMetal2", 1000.0, 1890.24], ["TopMetal2", 1400.0, 1890.24], ["TopMetal2", 1800.0, 1890.24], ["TopMetal2", 2200.0, 1890.24], ["TopMetal2", 2600.0, 1890.24], ["TopMetal2", 3000.0, 1890.24], ["TopMetal2", 3400.0, 1890.24], ["TopMetal2", 3800.0, 1890.24],
  ["TopMetal2", 200.0, 2050.24], ["TopMetal2", 600.0, 2050.24], ["TopMetal2", 1000.0, 2050.24], ["TopMetal2", 1400.0, 2050.24], ["TopMetal2", 1800.0, 2050.24], ["TopMetal2", 2200.0, 2050.24], ["TopMetal2", 2600.0, 2050.24], ["TopMetal2", 3000.0, 2050.24], ["TopMetal2", 3400.0, 2050.24], ["TopMetal2", 3800.0, 2050.24],
  ["TopMetal2", 200.0, 2210.24], ["TopMetal2", 600.0, 2210.24], ["TopMetal2", 1000.0, 2210.24], ["TopMetal2", 1400.0, 2210.24], ["TopMetal2", 1800.0, 2210.24], ["TopMetal2", 2200.0, 2210.24], ["TopMetal2", 2600.0, 2210.24], ["TopMetal2", 3000.0, 2210.24], ["TopMetal2", 3400.0, 2210.24], ["TopMetal2", 3800.0, 2210.24],
  ["TopMetal2", 200.0, 2370.24], ["TopMetal2", 600.0, 2370.24], ["TopMetal2", 1000.0, 2370.24], ["TopMetal2", 1400.0, 2370.24], ["TopMetal2", 1800.0, 2370.24], ["TopMetal2", 2200.0, 2370.24], ["TopMetal2", 2600.0, 2370.24], ["TopMetal2", 3000.0, 2370.24], ["TopMetal2", 3400.0, 2370.24], ["TopMetal2", 3800.0, 2370.24],
  ["TopMetal2", 200.0, 2530.24], ["TopMetal2", 600.0, 2530.24], ["TopMetal2", 1000.0, 2530.24], ["TopMetal2", 1400.0, 2530.24], ["TopMetal2", 1800.0, 2530.24], ["TopMetal2", 2200.0, 2530.24], ["TopMetal2", 2600.0, 2530.24], ["TopMetal2", 3000.0, 2530.24], ["TopMetal2", 3400.0, 2530.24], ["TopMetal2", 3800.0, 2530.24],
  ["TopMetal2", 200.0, 2690.24], ["TopMetal2", 600.0, 2690.24], ["TopMetal2", 1000.0, 2690.24], ["TopMetal2", 1400.0, 2690.24], ["TopMetal2", 1800.0, 2690.24], ["TopMetal2", 2200.0, 2690.24], ["TopMetal2", 2600.0, 2690.24], ["TopMetal2", 3000.0, 2690.24], ["TopMetal2", 3400.0, 2690.24], ["TopMetal2", 3800.0, 2690.24],
  ["TopMetal2", 200.0, 2850.24], ["TopMetal2", 600.0, 2850.24], ["TopMetal2", 1000.0, 2850.24], ["TopMetal2", 1400.0, 2850.24], ["TopMetal2", 1800.0, 2850.24], ["TopMetal2", 2200.0, 2850.24], ["TopMetal2", 2600.0, 2850.24], ["TopMetal2", 3000.0, 2850.24], ["TopMetal2", 3400.0, 2850.24], ["TopMetal2", 3800.0, 2850.24],
  ["TopMetal2", 200.0, 3010.24], ["TopMetal2", 600.0, 3010.24], ["TopMetal2", 1000.0, 3010.24], ["TopMetal2", 1400.0, 3010.24], ["TopMetal2", 1800.0, 3010.24], ["TopMetal2", 2200.0, 3010.24], ["TopMetal2", 2600.0, 3010.24], ["TopMetal2", 3000.0, 3010.24], ["TopMetal2", 3400.0, 3010.24], ["TopMetal2", 3800.0, 3010.24],
  ["TopMetal2", 200.0, 3170.24], ["TopMetal2", 600.0, 3170.24], ["TopMetal2", 1000.0, 3170.24], ["TopMetal2", 1400.0, 3170.24], ["TopMetal2", 1800.0, 3170.24], ["TopMetal2", 2200.0, 3170.24], ["TopMetal2", 2600.0, 3170.24], ["TopMetal2", 3000.0, 3170.24], ["TopMetal2", 3400.0, 3170.24], ["TopMetal2", 3800.0, 3170.24]
]

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are 32-bit words, so the two byte-address bits are ignored; an access is taken on psel and completes on pready, so penable is not needed"

[[inserted]]
hold = { scan_en = 0, "u_pair*/scan_in*" = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "the partitions' scan inputs are rewired from their ties to the top's chains and the lock-up latches when the chains are stitched; with scan_en at 0 no partition reads them"
