Release 2.1
===========

Release 2.1 is release 2.0 with less power on the same workload: the same
function but for one cycle of STATUS (below), 10,737 cycles a block, ports, pins and pin order, macros,
outline, keep-out, clocks, uncertainty, OCV, port budgets and scan chains,
signed off in the same four configurations. Two RTL changes make the
saving: the partition's store entries see write data only while their
group is written, and the top's replay buffer is written in place instead
of shifting every cycle (design plan, Power on the workload).

Two builds are recorded here. The first full pass was built from commit
ab5a6bb by one ``make signoff`` in a clean clone of main at that commit,
with ``build/`` linked to an empty folder (14:46 to 17:34). ``make
release`` and ``make eco-demo`` ran on the same build. The RTL was frozen
again at ab5a6bb. After it, two flow fixes for the own checks that missed
were made and tried on trial layouts (section Own checks). The second
build, at 20914b8, is main with those fixes and with STATUS[1] held
through the hand-over cycle (section Full pass at 20914b8). The final
layouts of the first full pass:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/siso_pair/final.def``
     - 3e196fccc74f635e68a09af53df10fae3f5cc444aeecacd8eafe52b38c94ad1e
   * - ``build/siso_pair/siso_pair.gds``
     - 4be18943d63b92c5736c3ceb19ad1921217afa755a04cfd80871c0f2d525f51a
   * - ``build/tdec/final.def``
     - 16e9992276f2ce16b9a07af7fc12fd0151c9119db6635b4c13a1d3300c60c433
   * - ``build/tdec/final.gds``
     - 71222c9f3cf4f61d2221d4e0079bc7b5e47974d9b8433069f5e1875df1cb0562

Sign-off
--------

From the ``make signoff`` log::

    SIGNOFF PASS siso_pair_120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS siso_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tdec_120: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, faults, record
    ...
    siso_pair_120          exit 0
    siso_pair              exit 0
    tdec_120               exit 0
    tdec                   exit 0
    tdec_tapeout           exit 0
    handoff-sdc            exit 0
    own-checks             exit 2
    own-checks-fill-bound  exit 2
    signoff: some steps failed

The four whole runs passed with the power goals and the tape-out run
found what it found on release 2.0 (below), but three own checks missed,
so this build is release 2.1's first full pass and not its release.
``make release`` ran on the same build (section Release runs).

The power goals are the configurations' own (``signoff/NAME.toml``),
beside the locked limits, which did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - ``siso_pair_120``
     - ``tdec_120``
     - ``siso_pair``
     - ``tdec``
   * - power (mW), goal
     - 34.63, at most 36.0
     - 253.50, at most 264
     - 28.86, at most 30.0
     - 211.34, at most 220
   * - power of release 2.0 (mW)
     - 41.39
     - 293.79
     - 34.50
     - 244.92
   * - change
     - -16.3%
     - -13.7%
     - -16.3%
     - -13.7%
   * - setup slack, slow corner (ns)
     - +0.295
     - +0.648
     - +0.292
     - +2.247
   * - hold slack, fast corner (ns)
     - +0.059
     - +0.057
     - +0.059
     - +0.057
   * - setup slack in ``shift``, slow corner (ns)
     - +0.455
     - +3.373
     - +0.811
     - +5.040
   * - static IR drop
     - 0.047%
     - 0.101%
     - 0.039%
     - 0.084%
   * - throughput (Mbps)
     -
     - 68.67
     -
     - 57.22

The partition's worst setup path at 10 ns, +0.292 ns against release
2.0's +0.650 ns, is the recovery of ``rst_n`` at the edge metric
registers. Its input budget is 6.0 ns at 10 ns and 5.0 ns at 8.333 ns, so
it lies at about the same slack at both periods (+0.295 ns at 8.333 ns,
against release 2.0's +0.367 ns). Every power run lists no unannotated pin
(``power/unannotated.txt`` is empty in all four runs).

Power by unit and class
-----------------------

From ``make power-breakdown`` on the four runs of this build, against the
same for release 2.0 (runs/power_release_2_0.rst). Energy a block is the
power times 10,737 cycles and the period.

.. list-table:: Whole block at 120 MHz (``tdec_120``), mW
   :header-rows: 1

   * - part
     - release 2.0
     - release 2.1
     - change
   * - four partitions
     - 165.57
     - 138.51
     - -27.07
   * - of which the store flops (``g_bank``, ``g_alpha``)
     - 38.24
     - 13.93
     - -24.31
   * - eight LLR banks (SRAMs)
     - 90.34
     - 90.33
     - -0.01
   * - top registers
     - 23.97
     - 13.04
     - -10.93
   * - of which the replay buffer and its clock gates
     - 11.16
     - 0.50
     - -10.66
   * - top clock network (gates, buffers, inverters)
     - 9.33
     - 7.28
     - -2.05
   * - top combinational logic
     - 4.58
     - 4.34
     - -0.24
   * - total
     - 293.79
     - 253.50
     - -40.29
   * - energy a block (nJ)
     - 26,285.8
     - 22,681.4
     - -3,604.4

At 100 MHz the top draws 211.34 mW (22,691.8 nJ a block) and the partition
28.86 mW (3,099.1 nJ), the same energy a block as at 120 MHz to within
0.05%.

.. list-table:: Partition at 120 MHz (``siso_pair_120``), mW
   :header-rows: 1

   * - class
     - release 2.0
     - release 2.1
   * - registers
     - 21.83
     - 15.70
   * - clock gates
     - 0.35
     - 0.35
   * - clock buffers and inverters
     - 4.76
     - 4.49
   * - combinational
     - 9.49
     - 9.11
   * - parity banks (SRAMs)
     - 4.98
     - 4.98
   * - total
     - 41.39
     - 34.63

An engine's alpha store flops fell from 2.79 to 1.15 mW and its window
store flops from 2.00 to 0.59 mW; over both engines the store flops fell
from 9.56 to 3.48 mW. The AND gates that hold the write data count among
the synthesis cells, whose power fell as well (combinational 9.49 to 9.11
mW), since the write buses now drive one bank or group instead of all.

The replay buffer's 1,664 flops fell from 11.16 mW to 0.26 mW, and its 128
clock gates draw 0.24 mW. ``u_qpp_agen`` as a whole fell from 12.61 to
1.92 mW. The top's clock tree fell from 9.32 to 7.03 mW: the 1,664 flops
that took the clock every cycle hang behind clock gates that open once in
128 cycles.

Savings by the kit's energies
-----------------------------

The power analysis counts a gated entry's D energy about twice and a
flop's clock energy about 1.5 times (runs/power_release_2_0.rst). By the
kit's own energies, the stores' saving is therefore about half of the
sign-off's 24.3 mW over four partitions, about 12 mW, and the replay
buffer's about 1/1.4 of its 10.7 mW, about 7.6 mW. These two figures are
estimates from the pin breakdown of release 2.0 and were not measured on
this build's pins.

What each fix gained, on trial layouts
--------------------------------------

Each fix was measured on a trial layout's power run (``signoff run
--only power`` on layouts built by ``make signoff-layouts``) before the
next:

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - run
     - power
   * - release 2.0
     - 87aa145
     - ``siso_pair_120``, ``tdec_120``
     - 41.39 mW, top alone 128.22 mW
   * - store write data held still
     - da5aef9
     - ``siso_pair_120``
     - 34.70 mW (-6.69 mW)
   * - replay buffer in place, bank clock taps
     - 3735fc3 with the flow of bbaf7df
     - ``siso_pair_120``, ``tdec_120``
     - 34.63 mW; top alone 115.00 mW (-13.22 mW), of which the address
       generator 12.61 to 1.92 mW and the clock tree 9.32 to 7.03 mW

A top run with ``--only power`` takes each partition at what its Liberty
states, which is nothing, so the top's trial figure is the top alone. The
release build's figures are the trials' to the last digit shown.

The two classes of the plan that were not built (the top's leaf clusters
and clock gates for idle registers) are in the design plan, Power on the
workload, with their reasons.

Bank clock leads
----------------

Both clock tree stages now report each bank's lead over the earliest of
its wrapper registers at the fast corner and fail below release 2.0's. On
this build:

.. list-table::
   :header-rows: 1

   * - bank
     - release 2.0 (ns)
     - release 2.1 (ns)
   * - ``u_parity0``, ``u_parity1``
     - 0.239, 0.314
     - 0.321, 0.481
   * - ``u_bank0`` to ``u_bank3``
     - 0.421, 0.425, 0.404, 0.432
     - 0.481, 0.490, 0.481, 0.491
   * - ``u_bank4`` to ``u_bank7``
     - 0.374, 0.438, 0.381, 0.419
     - 0.458, 0.472, 0.428, 0.472

On the first trial the top's stage failed on five banks (``u_bank0`` at
0.354 ns), since with the replay buffer behind clock gates the tree's
early taps lay up to 2.5 mm from ``u_bank0``. Aiming 0.50 or 0.55 ns
ahead, trying 32 or 128 taps, a stronger buffer and taps with more loads
each left ``u_bank0`` at 0.375 to 0.399 ns. Standing the bank's buffer
halfway along its wire, with no tap later than the aim, gave the figures
above. The partition's ``u_parity1`` fell to 0.277 ns on its first
trial at the 0.30 ns aim and is aimed 0.40 ns ahead now.

ECO stage
---------

The partition's ECO stage found nothing to repair and left its DEF as it
was (``eco: nothing was fixed``). The top's::

    before: setup 0.276 ns (tns 0.000) at slow, hold 0.053 ns (tns 0.000) at fast
    antenna violations: 0
    after: setup 0.593 ns (tns 0.000) at slow, hold 0.053 ns (tns 0.000) at fast
    eco: 1 cells sized, 0 added, 0 removed, 2 nets rerouted

``make eco-demo`` on this build's routed partition, at the shortened
period that the demonstration sets::

    before: setup -0.263 ns (tns -12.801) at slow, hold 0.054 ns (tns 0.000) at fast
    after: setup -0.125 ns (tns -0.788) at slow, hold 0.054 ns (tns 0.000) at fast
    eco: 116 cells sized, 0 added, 0 removed, 613 nets rerouted

On release 2.0's build it went from -0.263 to -0.010 ns with 48 cells
sized; sizing alone closes less of the new partition's worst paths.

Area and utilization
--------------------

The partition's netlist (29,056 cells synthesized, 35,191 placed) starts at
54.30% of the released core, inside the band of 53.5 to 54.5%, so the
outline stays; release 2.0 started at 53.82%. The top's own logic has
13,816 cells synthesized and 21,233 placed (release 2.0: 13,195 and
20,950). Both outlines are those of release 2.0: 1.538 and 13.698 mm2.

Tape-out run
------------

The kit's main and extra rules found nothing on the filled top. The
800 um density windows over the monitor keep-out miss as on release 2.0
(six each for AFil.g2 and M1Fil.h to M4Fil.h, four for M5Fil.h), and stay
in ``signoff/pending``; every other window and every global density rule
passes.

Own checks
----------

From the ``make signoff`` log::

    flat-timing  PASS
    flat-timing-mission PASS
    port-skew    FAIL
        FAIL port skew slow clock pins: 4 partitions within 0.143 ns (limit 0.1), arrivals 0.975, 1.086, 0.947, 0.943 ns
    pair-budgets FAIL
        FAIL pair budgets func fast u_pair1 rd_data: setup 4.809 ns at rd_data0[0], hold -0.008 ns at rd_data1[13]
    handoff-sdc-check PASS
    ...
    FAIL flat tdec_120 func slow setup: WNS -0.100 ns, TNS -0.837 ns
    FIGURE flat_tdec_120_func_slow setup path -0.100 ns from u_pair1/u_engine0.rem_bwd[3]$_DFFE_PN0P_/Q to u_pair1/u_engine0.alpha_read_q[36]$_DFF_P_/D, through no partition pin

Channels, utilization, keep-out, round trip, four-state simulation, scan
shift, one partition, pin grid and the hand-off SDCs (48 of 48, widest
0.0107 ns apart) passed. The flat timing passed at 8.333 ns (setup
+0.407 ns, hold +0.055 ns) and, for the first time, at 10 ns (setup
+2.074 ns, hold +0.055 ns).

``u_pair1``'s clock pin came 0.14 ns after the other three. Its leaf net
also fed the clock buffers of ``u_bank2`` to ``u_bank5``, whose wires run
to halfway along the banks, and those loads slowed the leaf. The same
late clock made ``u_pair1``'s read data inputs miss their hold budget.
The top's clock tree stage now takes no bank tap from a net that leads to
a partition clock pin.

The fill bound's miss is inside the partition, on the alpha store's read
(``rem_bwd`` through the read address to ``alpha_read_q``). The partition
read +0.295 ns at sign-off, and the fill as ground took 0.40 ns from that
path; release 2.0's partition had no fill margin either, but more slack
on its worst paths (+0.367 ns, +0.092 ns at the bound). The partition's
repair at the clock tree and route stages and its ECO now hold 0.30 ns
inside the clock, as the top's do.

Both fixes were tried on trial layouts built by ``make signoff-layouts``:

* ``make own-checks-fill-bound`` passed: flat setup +0.104 ns and hold
  +0.050 ns at the fill bound (the partition's path that missed now reads
  above its margin), partition clock pins 0.029 ns apart, partition
  budgets setup +0.243 ns and hold +0.041 ns.
* ``make port-skew``: partition clock pins 0.026 ns apart at the slow
  corner and 0.029 ns at the fast one, port registers within 0.364 ns.
* ``make pair-budgets``: setup +0.238 ns, hold +0.078 ns.
* ``make flat-timing`` and ``make flat-timing-mission``: setup +0.406 and
  +2.073 ns, hold +0.043 ns at both periods.
* The partition's finish stage read setup +0.40 ns at the slow corner
  (+0.26 ns on the first full pass), and its ECO stage found nothing to
  repair; the top's ECO stage sized 6 cells (setup +0.085 to +0.329 ns).
* The partition's power run (``--only power``) gave 34.65 mW at
  120 MHz, 0.03 mW over the first full pass, against the goal of 36.0.

These are trial figures on the layouts of 8890a1b; the whole sign-off runs,
the tape-out run and the release runs of that commit are still to run.

Release runs
------------

``make release`` on the first full pass's build (the four configurations
with ``--release``, nothing may be open)::

    SIGNOFF PASS siso_pair_120: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS siso_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdec_120: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tdec: 31 passed; not applicable: frozen, rebuilt, faults

The release bars of the sign-off command pass on these layouts, but the
own checks above did not, so no release was made from them. ``make
handoff`` was not run on this build.

Full pass at 20914b8
--------------------

One ``make signoff`` in a clean clone of main at 20914b8, with ``build/``
linked to an empty folder (01:44 to 04:59 on 2026-12-26), then ``make
release``, ``make handoff``, ``make eco-demo``, ``make pictures`` and
``make picture-tdec`` on the same build. Against the first full pass it
holds the two flow fixes of the own checks (06be681, 8890a1b) and one RTL
change at the top: the sequencer's decoding flag, which drives only
STATUS[1], also holds in the cycle in which the finished block is handed to
the output unit (5c42b88). Before it, STATUS read 0x8 (neither decoding nor
outputting) in that cycle. The new bench ``tests/unit/status_edges_tb.sv``
(``make top-status``, in CI) reads STATUS in every ``clk`` cycle of a
window around the end of each block's decoding and fails on the sequencer
without the change (``make status-edges-negative``: all three sweeps,
``0a ... 0a 08 0c``). A first clean run at 5c42b88 was stopped during its
partition runs: that commit had put the test into the top-level testbench,
which the sign-off limits lock, and both partition runs failed the lock
check (one locked file changed), and CI's run at c751b30 failed the
design check (13 bench runs for at most 12). The test moved to its own
bench at 20914b8, with the layouts' inputs unchanged.

The final layouts of this build:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/siso_pair/final.def``
     - 2eca7d9262af1ac02dce26e046da7872642ecd37a9729801bf8acf453f795355
   * - ``build/siso_pair/siso_pair.gds``
     - 2a1719b4ae2bd2f17ff4f14a58b810961ea0b666ef702464e5174322d42eb8a3
   * - ``build/tdec/final.def``
     - ec2dafb8c77c8d642264176e1140082726b42129d888e112aa7fa972fc99328d
   * - ``build/tdec/final.gds``
     - 7af3e7d035b19a09971f8ebf59e0e571bc7450a0f01ee363fa748228030c8060

From the ``make signoff`` log::

    SIGNOFF PASS siso_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS siso_pair_120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tdec_120: 30 passed; not applicable: frozen, rebuilt, faults, record
    ...
    siso_pair_120          exit 0
    siso_pair              exit 0
    tdec_120               exit 0
    tdec                   exit 0
    tdec_tapeout           exit 0
    handoff-sdc            exit 0
    own-checks             exit 0
    own-checks-fill-bound  exit 2
    signoff: some steps failed

.. list-table::
   :header-rows: 1

   * - figure
     - ``siso_pair_120``
     - ``tdec_120``
     - ``siso_pair``
     - ``tdec``
   * - power (mW), goal
     - 34.65, at most 36.0
     - 253.26, at most 264
     - 28.88, at most 30.0
     - 211.14, at most 220
   * - setup slack, slow corner (ns)
     - +0.500
     - +0.912
     - +0.447
     - +2.098
   * - hold slack, fast corner (ns)
     - +0.056
     - +0.054
     - +0.056
     - +0.054
   * - setup slack in ``shift``, slow corner (ns)
     - +0.501
     - +1.446
     - +0.829
     - +3.113
   * - static IR drop
     - 0.051%
     - 0.099%
     - 0.042%
     - 0.082%
   * - throughput (Mbps)
     -
     - 68.67
     -
     - 57.22

Energy a block of 6,144 bits at six iterations, power times 10,737
cycles: 22.66 uJ at 8.333 ns and 22.67 uJ at 10 ns. The partition has
29,056 cells synthesized and 35,205 placed (58.62% of its core after
repair), and starts at 54.30% of the released core; the top has 13,806
synthesized and 20,998 placed. Both outlines are release 2.0's.

Both ECO stages found nothing to repair (``eco: nothing was fixed``; the
partition before it at +0.370/+0.053 ns, the top at +0.342/+0.039 ns by
the stages' own timing). ``make eco-demo`` on this build's routed
partition at the demonstration's shortened period::

    before: setup -0.163 ns (tns -0.674) at slow, hold 0.053 ns (tns 0.000) at fast
    after: setup 0.184 ns (tns 0.000) at slow, hold 0.054 ns (tns 0.000) at fast
    eco: 158 cells sized, 0 added, 0 removed, 689 nets rerouted

Bank clock leads at the fast corner (clock tree stages): LLR banks 0.476
to 0.582 ns, parity banks 0.321 and 0.481 ns, each at least release 2.0's.

Own checks, from the same log::

    flat-timing  PASS
    flat-timing-mission PASS
    port-skew    PASS
        FIGURE port_skew_slow registers 0.327 partitions 0.055
        FIGURE port_skew_fast registers 0.123 partitions 0.036
    channels     PASS
        FIGURE channels widest 39.84
    utilization  PASS
        FIGURE utilization start 54.30
    keepout      PASS
    round-trip   PASS
    xprop        PASS
    scan-shift   PASS
    one-partition PASS
    pair-budgets PASS
        FIGURE pair_budgets_func_slow setup 0.170 hold 0.079 untimed 276
        FIGURE pair_budgets_func_fast setup 0.701 hold 0.101 untimed 276
    handoff-sdc-check PASS

Flat timing at 8.333 ns: setup +0.499 ns, hold +0.054 ns; at 10 ns setup
+2.098 ns, hold +0.054 ns. The hand-off SDCs: 48 of 48 within 0.0074 ns
of their sign-off runs. The three own checks that missed on the first
full pass now pass: partition clock pins 0.055 ns apart at the slow corner
(0.143 ns before), ``u_pair1``'s read data hold budget +0.151 ns at the
fast corner (-0.008 ns before). The worst hold budget of all four
placements is now ``u_pair1``'s ``scan_out[1]`` at the slow corner,
+0.079 ns.

The fill bound missed::

    FAIL pair budgets func slow u_pair1 scan_out: setup 1.335 ns at scan_out[5], hold -0.067 ns at scan_out[1]
    FAIL pair budgets shift slow u_pair1 scan_out: setup 17.168 ns at scan_out[5], hold -0.067 ns at scan_out[1]

At the bound the flat timing passed (8.333 ns: setup +0.104 ns, hold
+0.035 ns) and so did the partition clock pins (0.060 ns slow, 0.039 ns
fast); the partition's alpha store read, which missed on the first full
pass, now reads above the bound. Three of ``u_pair1``'s scan outputs miss
their hold budget at the slow corner (``scan_out[1]`` -0.067 ns,
``scan_out[7]`` -0.052 ns, ``scan_out[0]`` -0.046 ns; ``u_pair2``'s
``scan_out[7]`` is at +0.005 ns). With the fill as ground, the top's hold
requirement at those pins rose by 0.354 ns and the partition's clock at
its registers by 0.208 ns, and the top's repair had left them 0.079 ns
above the budget without fill. The miss stands in ``signoff/pending``
(``fill-bound``); a hold margin for the fill at the partitions' output
budgets in the top's repair, and a new layout and sign-off of the top,
are the next step.

Tape-out run (``--only drc``, two threads, after both top runs; 45
minutes)::

    KLayout DRC run for tables 'main' completed in 268.23 seconds
    KLayout DRC run for tables 'nwell nbulay' completed in 191.03 seconds
    KLayout DRC run for maximum ruleSet completed in 1923.48 seconds
    KLayout DRC run for density table completed in 1802.8 seconds
    OPEN  drc          3 of 9 items passed, 2701 s
    SIGNOFF PARTIAL tdec_tapeout (not signed off): 0 passed; open: drc

The kit's main and extra rules found nothing on the filled top. The 34
markers are the 800 um density windows over the monitor keep-out, as on
release 2.0: six each for AFil.g2 and M1Fil.h to M4Fil.h, four for
M5Fil.h. Their coverage with fill, from ``scripts/keepout_windows.py`` on
the density deck's input (the six windows at 400 um steps from the
corner)::

    Activ: 0.0 1.7 1.2 2.8 19.5 19.6 (min 0.0, max 19.6) %
    Metal1: 0.0 1.7 1.6 3.2 22.7 22.6 (min 0.0, max 22.7) %
    Metal2: 0.0 2.3 2.2 4.4 19.1 19.0 (min 0.0, max 19.1) %
    Metal3: 0.0 2.3 2.2 4.4 20.2 20.0 (min 0.0, max 20.2) %
    Metal4: 0.0 2.3 2.2 4.4 21.1 20.8 (min 0.0, max 21.1) %
    Metal5: 0.0 2.3 2.2 4.4 27.5 28.6 (min 0.0, max 28.6) %

The rows in ``signoff/pending`` now give these figures.

``make release`` on the same build (the four configurations with
``--release``, nothing may be open)::

    SIGNOFF PASS siso_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS siso_pair_120: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdec: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tdec_120: 31 passed; not applicable: frozen, rebuilt, faults

The release bars of the sign-off command pass on these layouts, but the
fill bound did not, so no release was made from them.

``make handoff`` wrote the views of both levels and both clocks into
``build/handoff``. They were not compared file by file with the first full
pass's or release 2.0's, whose builds are no longer on this machine.

Not checked
-----------

* The STATUS bench covers the end of decoding. The start of STATUS[1]
  after a tail beat and the range of a block's first output beat
  (Interface specification) are not checked by a committed test.
* The stores' equivalence with release 2.0's RTL holds with ``scan_en``
  at 0 only. With ``scan_en`` free the checker finds a difference, since
  in the RTL an open gate now loads the gated word; in the netlist the
  scan flops then take their scan input.
* The replay lockstep bench stays within the write protocol: a read of a
  position not yet read in the block, or a configuration load in
  mid-block, would make the two designs differ and is not tried.
* An alpha group select decoded from the wrong bits is caught by the
  store bench's coverage check, the partition bench and the equivalence
  job, not by the store bench's capture check.
* The bank leads are checked at the fast corner only.
* The savings by the kit's energies are estimates from release 2.0's pin
  breakdown.
* The power analysis has no cell delays, so glitches on the new AND gates
  and on the ungated buses are not counted.
