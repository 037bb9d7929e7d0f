Release 2.0
===========

Release 2.0 is the 120 MHz grade of the block: ``clk`` at 8.333 ns in
``func``, on the RTL frozen at e522cca, with every port, pin, pin order,
macro, the outline and the keep-out of release 1.1. Its layouts are signed
off in the grade's configurations (``siso_pair_120``, ``tdec_120``) and in
the mission's at 10 ns (``siso_pair``, ``tdec``).

The layouts were built from commit 87aa145 by one ``make signoff`` in a
clean clone of main at that commit, with ``build/`` linked to an empty
folder. It built both levels to GDS at 8.333 ns in about six minutes, ran
the whole sign-off of the partition and then the top in both
configurations, each with ``--record`` and a folder of its own, the
tape-out DRC run, the hand-off SDCs, every own check and the fill bound,
and ended with every step passed (06:07 to 08:53, 2 h 46 min). An
earlier clean build at the same commit was cut off by a stop of the
machine during its partition runs; this build started again from an empty
``build/``. The final layouts of this build:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/siso_pair/final.def``
     - 5d446f45f87e2bea06ea53c48754d821514f08d05d4cfb57c2c07d3c7d739608
   * - ``build/siso_pair/siso_pair.gds``
     - 9361e032bcf353fa002817c87b9f133f1206a3ee648ce0579066340c8de11771
   * - ``build/tdec/final.def``
     - daeb7f7504bdbfb5e2e76f0a2c9670e221e6461650f38067b9e073240e9052d8
   * - ``build/tdec/final.gds``
     - 0568c40b726b713b4448599886552b663b46c22e1b66149861a301fc4db0d9a7

The partition is the one of the closure build at 993aa9d
(runs/grade_120_closure.rst): no commit since changed its stages, and its
four sign-off figures below are that build's to the last digit. The top
changed with three fixes after that build, by class below. ``make
release``, ``make handoff`` and ``make eco-demo`` ran on the same build.
Between 87aa145 and the release commit (0ee7d88) stand only records.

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
    own-checks             exit 0
    own-checks-fill-bound  exit 0
    signoff: all steps passed

.. list-table::
   :header-rows: 1

   * - figure
     - ``siso_pair_120``
     - ``tdec_120``
     - ``siso_pair``
     - ``tdec``
   * - setup slack, slow corner (ns)
     - +0.367
     - +0.687
     - +0.650
     - +2.254
   * - hold slack, fast corner (ns)
     - +0.049
     - +0.051
     - +0.049
     - +0.051
   * - setup slack in ``shift``, slow corner (ns)
     - +0.547
     - +1.278
     - +0.716
     - +2.945
   * - power (mW)
     - 41.39
     - 293.79
     - 34.50
     - 244.92
   * - static IR drop
     - 0.042%
     - 0.118%
     - 0.035%
     - 0.098%
   * - throughput, 6,144-bit blocks (Mbps)
     -
     - 68.67
     -
     - 57.22
   * - clock skew / port skew (ns)
     - 0.129 / 0.079
     - 0.390 / 0.126
     - 0.129 / 0.079
     - 0.390 / 0.126
   * - cells placed
     - 34,706
     - 20,950
     - 34,706
     - 20,950
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - line / branch coverage, mutants caught
     - 100 / 100%, 96.7 / 80%
     - 99.5 / 99.2%, 93.3 / 80%
     - 100 / 100%, 96.7 / 80%
     - 99.5 / 99.2%, 93.3 / 80%

The figures are the runs' own and are recorded in ``runs/signoff.csv``.
LVS passed at both levels in every run. The top's worst setup path at
8.333 ns is the LLR read network's (``u_bank7.b_select_q`` to
``u_bank_net.rd_out_q[15]``, +0.687 ns), and its worst hold lies at the
fast corner in both modes (+0.051 ns). The finish stage counts 20,962 top
cells, 20,665 of the function, 198 spares, 66 spare ties and 33 spare
diodes, and 54,023 fill cells; the sign-off run counts 20,950 placed.

Fixes by class
--------------

The closure build at 993aa9d gave SIGNOFF PASS in all four configurations
but missed three own checks. Each was fixed at its cause, in the top's
repair and in the extraction, and none moved a target or a budget.

.. list-table::
   :header-rows: 1

   * - check
     - closure build (993aa9d)
     - release build (87aa145)
   * - partition budgets at the four placements, func slow setup / fast
       hold
     - ``u_pair0`` ``seq_half`` -0.526 ns, ``u_pair1`` ``rst_n`` -0.126 ns
     - +0.291 / +0.080 ns
   * - hand-off SDC, ``siso_pair_120`` func slow setup against sign-off
     - 0.2703 against 0.3670 ns, 0.0966 ns apart (window 0.083 ns)
     - 0.3651 against 0.3670 ns, 0.0019 ns apart; all 48 figures within
       0.0042 ns
   * - fill bound, flat setup func / shift
     - -0.280 / -0.308 ns
     - +0.092 / +0.859 ns
   * - top at sign-off (``tdec_120``), setup / hold
     - +0.095 / +0.094 ns
     - +0.687 / +0.051 ns
   * - flat timing, func slow setup / fast hold
     - +0.052 / +0.081 ns
     - +0.365 / +0.051 ns

Partition budgets at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the closure build the top's clock tree stage held every partition input
to the mission's 6.0 ns and every output arc to the mission's 3.7 ns, and
``u_pair0/seq_half`` reached its pin through a chain of 16 rebuffer cells,
most of them ``sg13g2_buf_1``, at 9.376 ns against a budget of 8.850 ns
(report lines in runs/grade_120_closure.rst). Three commits mend the
class:

* a53197e reads the partition's budgets by pin group from its constraints
  of the build and holds them at the tree stage 0.35 ns inside and in the
  ECO stage 0.15 ns inside. On the development build after it, ``rst_n``
  passed and ``u_pair0`` ``seq_size[2]`` missed by 0.071 ns (our own run
  of ``make pair-budgets``), reached at 8.903 ns through eight
  ``sg13g2_buf_1`` each driving 0.14 to 0.15 pF in 0.9 to 1.0 ns.
* 87aa145 holds each budgeted input by its path delay alone: a path delay
  that ends at a pin with a setup check in the partition's view also takes
  the capture clock's latency and the view's setup time (about 1.5 ns at
  the slow corner), so the inputs stood about 1 ns inside their budgets and
  repair stopped at nets that run straight from one partition to the
  next, where no top cell can mend them (on a development run,
  ``u_pair2/west_alpha_in[1]`` at -0.947 ns at the tree stage). The
  views' checks at the held inputs are cut while setup is repaired and
  judged, and restored for hold; the 528 inputs driven straight by a
  partition are left to the views. The same commit keeps
  ``sg13g2_buf_1`` out of the top's repair.
* 2c002b6 runs the top's stages with the router's price of area against
  slack at 20 (``tools/README.rst``, Top repair), since at its default the
  repair stopped as not worth its area with 2.8 mm2 of the core free. Its
  effect alone was not measured.

The tree stage's log on the release build::

    budgets: 520 partition inputs and 780 outputs held to siso_pair_120.func.sdc, 0.35 ns inside; 528 inputs driven straight by a partition left to its checks
    budgets: 520 partition inputs released for hold repair

and ``make pair-budgets`` (report of the slow corner, columns: placement,
pin, group, direction, clock, late and early arrival, late and early
budget, setup and hold margin, in ns; then two summary lines)::

    # placement pin group direction clock late early budget_late budget_early setup_margin hold_margin
    u_pair0 seq_half seq input 2.439 4.954 4.422 8.439 2.439 3.485 1.983
    u_pair0 seq_size[2] seq input 2.439 6.426 5.722 8.439 2.439 2.014 3.283
    PASS pair budgets func slow u_pair2 budgets: worst setup 0.291 ns at scan_in[0] (scan_in), hold 0.344 ns at scan_out[1] (scan_out)
    PASS pair budgets func fast u_pair3 budgets: worst setup 0.833 ns at scan_in[2] (scan_in), hold 0.080 ns at ld_addr[7] (ld)

``seq_half`` now arrives at 4.954 ns (9.376 ns before) and ``seq_size[2]``
at 6.426 ns (8.903 ns on the development build before 87aa145). The
worst budget margin of the check is now at ``scan_in[0]`` of ``u_pair2``
(+0.291 ns), a net from the neighbour partition's scan end.

Extraction of the routed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's own extraction gave the partition 320.808 pF of wire
capacitance on the closure build, where the open extractor that sign-off
runs gives 313.176 pF on the same DEF, rules and via resistances. It
carried into the hand-off SPEF and the views, and set the grade
partition's hand-off SDC 0.097 ns of setup under sign-off's. 4a9229b and
87aa145 take every routed level's parasitics (the partition's finish
stage, the top's views, the own checks' flat timing and the fill bound)
from the open extractor (design plan, Extraction); the ECO stage keeps the
router's, which only makes it repair earlier. From ``make
handoff-sdc-check`` on the release build::

    PASS handoff sdc siso_pair_120 func slow_1p08V_125C setup: worst 0.3651 ns against sign-off 0.3670 ns, -0.0019 ns apart (at most 0.083)
    FIGURE handoff sdc tdec_120 func slow_1p08V_125C hold 0.1513 0.1556 -0.0042

The second line is the widest of the 48 figures.

Fill margin on the top's setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts the DEF, which holds no fill; the fill bound takes every
fill shape as ground, where the wires carry about 13% more capacitance. On
the closure build the grade's flat timing missed at the bound by 0.280 ns
in ``func`` (``u_qpp_agen.step_q[7]`` to ``next_bank_q[2]``), where the
top's repair had left single-drive cells on the QPP address generator's
paths: on the development build before 2c002b6 its replay path
(``after_stage_q`` to ``next_word_q[5]``) read +0.061 ns without fill,
through ``sg13g2_inv_1``, ``sg13g2_or2_1`` and ``sg13g2_nand3_1`` driving
0.10 to 0.17 pF (the ``nand3_1`` 0.104 pF in 1.268 ns). 87aa145 sets the
top's setup repair at the tree stage and in the ECO 0.30 ns inside the
clock (``top_fill_margin``). On the release build the same QPP path reads
+0.831 ns at sign-off (``tdec_120``, slow corner)::

         5   83.8230    0.1910    0.2072    4.1518 ^ _13454_/Y (sg13g2_inv_4)
         2  107.1114    0.1230    0.1501    4.3019 v rebuffer1248/Y (sg13g2_inv_8)
         3   78.1546    0.4968    0.5003    5.2505 ^ _14025_/X (sg13g2_or2_1)
         6  166.4546    0.8937    0.9310    6.1814 v _14352_/Y (sg13g2_inv_1)
                        0.2012    0.0006    9.2865 v u_qpp_agen.next_bank_q[0]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)

Repair stops at the margin, so single-drive cells remain on paths above
it, as the ``inv_1`` above, at 0.166 pF. The fill bound on the release
build (``make own-checks-fill-bound``)::

    capacitance: 313.176 pF without fill, 354.117 pF at the bound (+13.07 %), 34097 of 34433 nets rose, ...
    capacitance: 398.903 pF without fill, 450.775 pF at the bound (+13.00 %), 21428 of 21510 nets rose, ...
    PASS flat func slow setup: WNS 0.092 ns, TNS 0.000 ns
    FIGURE flat_func_slow setup path 0.092 ns from u_pair0/u_engine0.bwd_parity[3]$_DFF_P_/Q to u_pair0/u_engine0.u_llr.pair_max_q[40]$_DFF_P_/D, through no partition pin
    PASS flat shift slow setup: WNS 0.859 ns, TNS 0.000 ns
    FIGURE port_skew_slow registers 0.214 partitions 0.052
    FIGURE port_skew_fast registers 0.185 partitions 0.066
    FIGURE pair_budgets_func_slow setup 0.333 hold 0.174 untimed 276
    FIGURE pair_budgets_func_fast setup 0.744 hold 0.061 untimed 276

The first line is the partition's, the second the top's with the
partition's fill at its four placements.

The worst path at the bound is now the partition's own (+0.365 ns flat
without fill), a path of the LLR unit that no top repair reaches.

ECO stage
---------

Each level's ECO stage runs between routing and the finish stage (design
plan, ECO stage). On the release build the partition's stage found nothing
to repair and copied its routed DEF; the top's stage repaired setup to its
guard, the fill margin of 0.30 ns (each level's ``eco.rpt``, the level
named in front)::

    siso_pair: before: setup 0.270 ns (tns 0.000) at slow, hold 0.050 ns (tns 0.000) at fast
    siso_pair: eco: nothing was fixed, eco.def is the routed database unchanged
    tdec: before: setup 0.107 ns (tns 0.000) at slow, hold 0.056 ns (tns 0.000) at fast
    tdec: after: setup 0.369 ns (tns 0.000) at slow, hold 0.056 ns (tns 0.000) at fast
    tdec: cells sized: 1, cells added: 0, cells removed: 0, nets rerouted: 2, router violations: 0
    tdec: rebuffer819 sg13g2_inv_2 -> sg13g2_inv_4   (nets net1254, net1255)

.. list-table::
   :header-rows: 1

   * - level
     - ECO stage, after
     - sign-off, release build
   * - ``siso_pair`` setup / hold
     - +0.270 / +0.050 ns (nothing repaired)
     - +0.367 / +0.049 ns
   * - ``tdec`` setup / hold
     - +0.369 / +0.056 ns
     - +0.687 / +0.051 ns

The ECO reads the top's setup with the partition's budgets held, so its
figure lies under sign-off's, which times the partitions by their views.
``make eco-demo`` runs the partition's stage on a copy of its routed
database with the clock cut to 7.8 ns. On the release build, in the same
clean checkout::

    before: setup -0.263 ns (tns -2.707) at slow, hold 0.050 ns (tns 0.000) at fast
    after: setup -0.010 ns (tns -0.012) at slow, hold 0.050 ns (tns 0.000) at fast
    eco: 48 cells sized, 0 added, 0 removed, 108 nets rerouted
    router violations: 0

It took 32 s. Sizing won all but 0.010 ns and the stage reports what is
left without failing, as on the closure build, whose partition this is.

Tape-out run
------------

``signoff/tdec_tapeout.toml`` turns on the kit's extra rules and density on
the filled top. ``make signoff`` ran it with ``--only drc`` and two threads
after both top runs, in 35 minutes (from the deck's logs and the run's
verdict)::

    KLayout DRC run for tables 'main' completed in 203.17 seconds
    KLayout DRC run for tables 'activ activfiller cont contbar gatpoly gatpolyfiller latchup npnsubstratetie psd pwellblock schottkydiode thickgateox' completed in 126.76 seconds
    KLayout DRC run for tables 'nwell nbulay' completed in 157.67 seconds
    KLayout DRC run for maximum ruleSet completed in 1650.08 seconds
    KLayout DRC run for density table completed in 1414.86 seconds
    OPEN  drc          3 of 9 items passed, 2074 s
            fail rule/AFil.g2: 6 ..., M1Fil.h: 6, M2Fil.h: 6, M3Fil.h: 6, M4Fil.h: 6, M5Fil.h: 4 [open: ...]
    SIGNOFF PARTIAL tdec_tapeout (not signed off): 0 passed; open: drc

The main and extra rules found nothing. They read the top with the
partitions and the LLR banks as black boxes (the run's notes); the
partition's main and extra rules ran in its own four runs and found
nothing. The density rules read the merged GDS, which holds the
partitions. The only items are the 800 um windows over the monitor
keep-out, which must stay empty. Their coverage, from
``scripts/keepout_windows.py`` on the density deck's input, with fill, is
that of the closure build to the digit:

.. list-table::
   :header-rows: 1

   * - layer
     - failing windows
     - coverage
   * - Activ (AFil.g2)
     - 6
     - 0.0% to 19.6%
   * - Metal1 (M1Fil.h)
     - 6
     - 0.0% to 22.6%
   * - Metal2 (M2Fil.h)
     - 6
     - 0.0% to 19.7%
   * - Metal3 (M3Fil.h)
     - 6
     - 0.0% to 21.3%
   * - Metal4 (M4Fil.h)
     - 6
     - 0.0% to 21.7%
   * - Metal5 (M5Fil.h)
     - 4
     - 0.0% to 4.4% (the two windows at 28.5% and 29.3% pass)

The rows in ``signoff/pending`` now quote these figures and this run. Every
global density rule is met (Activ 36.53%, GatPoly 18.49%, Metal1 to Metal5
37.50% to 49.80%, TopMetal1 33.80%, TopMetal2 43.52%). LVS of both levels
passed in each of the four whole runs, and the pin grid check found no
shape off the 5 nm grid outside the kit's macros at either level (own
checks below). The fill bound is under Fixes by class.

Own checks
----------

``make signoff`` ran every own check on the final stage of the build. Each
verdict line of the log, with the figures of the check's summary lines::

    flat-timing  PASS   func slow WNS +0.365 ns, hold +0.151 ns; func fast hold +0.051 ns; shift slow WNS +1.283 ns
    port-skew    PASS   port registers 0.296 ns slow, 0.194 ns fast; partition clock pins 0.049 and 0.065 ns apart
    channels     PASS   widest 39.84 um
    utilization  PASS   start 53.82%
    keepout      PASS   0 intruders, 1171.8 x 1171.8 um
    round-trip   PASS   6 to 6 cycles (limit 7)
    xprop        PASS   223 clk and 112 pclk samples, 0 with an unknown control output
    scan-shift   PASS   8 chains, 7229 flops (partition); 9 chains, 33329 flops (top)
    one-partition PASS  4 placements of one cell, 470 pins
    pair-budgets PASS   func slow setup +0.291 ns, hold +0.200 ns; func fast setup +0.725 ns, hold +0.080 ns
    handoff-sdc-check PASS  48 of 48 figures within 1% of the period of their sign-off run (widest 0.0042 ns)
    pin-grid     PASS   no shape outside the kit's macros off the 5 nm grid, at either level

and the fill bound passed as above. The scan chains: the partition's eight
hold 903 or 904 flops each; the top's chains 0 to 7 hold 4,152 or 4,157
flops each, their end flops included, and chain 8 (``pclk``) 88.

Release runs
------------

``make release`` ran on the build, started when the partition's record
runs had ended, beside the top's, and ran the partition's two and then
the top's two (07:16 to 09:15). Its log::

    SIGNOFF PASS siso_pair_120: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS siso_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdec_120: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tdec: 31 passed; not applicable: frozen, rebuilt, faults
    siso_pair_120          exit 0
    siso_pair              exit 0
    tdec_120               exit 0
    tdec                   exit 0

So the release bars pass in all four configurations on these layouts,
with nothing open in them. Their ``record`` item compared each run's
figures with ``runs/signoff.csv`` as the build's record runs had written
it, which this release commits.

Hand-off
--------

``make handoff`` ran in the same checkout after ``make signoff`` and wrote
30 files for each level into ``build/handoff/siso_pair`` and
``build/handoff/tdec``: GDS, LEF, final netlist, Liberty of both modes at
the three corners, SPEF at the three corners, the standalone SDCs of both
clocks by mode and corner (``LEVEL_120.MODE.CORNER.sdc`` at 8.333 ns and
``LEVEL.MODE.CORNER.sdc`` at 10 ns), the pin order, and the port budgets and
throughput of both clocks (68.7 Mbps at 8.333 ns, 57.2 Mbps at 10 ns, from
10,737 cycles a block). Each SDC names its generator, the commit 87aa145
and its inputs in its first line. ``make handoff-sdc-check``, run by ``make
signoff`` on the same files, compared all 24 SDCs with their own
configuration's run: all 48 worst slacks lie within 1% of the period, the
widest 0.0042 ns apart (above). The hand-off GDS of the top and the
partition are the build's ``final.gds`` and ``siso_pair.gds`` (checksums
above); the partition's LEF is the copy that the top reads. The
throughput tables name the commit of ``runs/signoff.csv`` that they
compare with (58ed400), while the build's own runs had rewritten that file
in the checkout; the figures they check, cycles a block and period, are
the same in both. The integration notes list the files and what changed
from release 1.1.

What failed or went unchecked
-----------------------------

* Every step of ``make signoff`` passed, and ``signoff/pending`` holds
  only the six density windows over the monitor keep-out, which must stay
  empty (tape-out run above).
* The top's hold at sign-off is +0.051 ns at the fast corner in both
  modes, after the 0.05 ns hold uncertainty (closure build +0.094 ns);
  the ECO stage repairs hold only under 0.03 ns, and did not touch it.
* The ECO stage leaves what sizing cannot mend and reports it without
  failing (the demonstration at 7.8 ns left -0.010 ns). Its reading of the
  top is under sign-off's by 0.32 ns, since it holds the partition's
  budgets; its reading of the partition uses the router's extraction, 2.4%
  above sign-off's.
* The fill is bounded as ground, not extracted as floating metal; the
  bound is the worst case and passes by 0.092 ns.
* The effect of the router's price of area (2c002b6) alone was not
  measured; the release build has it together with the fill margin and
  the other fixes of 87aa145.
* Typical-corner figures rest on the partition's typical views, power on a
  simulation without cell delays (glitch power left out), and the kit gives
  the SRAMs no minimum cycle time, so their cycle at 8.333 ns is judged
  only by the read paths' slack (integration notes, SRAM cycle time). The
  scan capture test loads its state in a unit testbench; no pattern set
  ran on the netlist.
* The rebuilds of releases 1.0, 1.0.1 and 1.1 from their commits were not
  run again.
