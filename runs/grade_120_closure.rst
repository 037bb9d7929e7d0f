Closure of the 120 MHz grade
============================

This is the first clean build of release 2.0's closure: the block with
``clk`` at 8.333 ns (120 MHz), on the RTL frozen at e522cca, with every
port, pin, macro, the outline and the keep-out of release 1.1, signed off
in the grade's configurations (``siso_pair_120``, ``tdec_120``) and in the
mission's at 10 ns (``siso_pair``, ``tdec``).

The layouts were built from commit 993aa9d by one ``make signoff`` from a
clean checkout, with ``build/`` linked to an empty folder. It built both
levels to GDS at 8.333 ns in about six minutes, ran the whole sign-off of
the partition and then the top in both configurations, each with
``--record`` and a folder of its own, the tape-out DRC run, the hand-off
SDCs, every own check and the fill bound, in 2 h 50 min. The layouts came
out the same as those of the development build in the working tree at that
commit (same checksums of both final DEFs). The release bars ran on the
same build as ``make release``'s four targets: the partition's two beside
the top's record runs, once their rows were written, and the top's two
after them. All four gave SIGNOFF PASS.

All four configurations give SIGNOFF PASS. Three own checks miss, so this
build is not released: the partition budget check at the top, the hand-off
SDC check of the grade's partition, and the fill bound. Each stands in
``signoff/pending`` with its figure and cause. A fix of the first is in
a53197e, after this build, and leaves 0.071 ns on the development build.

Sign-off
--------

From the ``make signoff`` log::

    SIGNOFF PASS siso_pair_120: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS siso_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tdec_120: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``siso_pair_120``
     - ``tdec_120``
     - ``siso_pair``
     - ``tdec``
   * - setup slack, slow corner (ns)
     - +0.367
     - +0.095
     - +0.650
     - +1.762
   * - hold slack, fast corner (ns)
     - +0.049
     - +0.094
     - +0.049
     - +0.094
   * - setup slack in ``shift``, slow corner (ns)
     - +0.547
     - +1.094
     - +0.716
     - +2.761
   * - power (mW)
     - 41.39
     - 293.85
     - 34.50
     - 244.97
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
     - 0.350 / 0.152
     - 0.129 / 0.079
     - 0.350 / 0.152
   * - cells placed
     - 34,706
     - 21,209
     - 34,706
     - 21,209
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
LVS passed at both levels in every run. The top's cell count includes the
ECO's 144 added cells; the finish stage counts 21,221 cells, 20,924 of the
function, 198 spares, 66 spare ties and 33 spare diodes, and 54,507 fill
cells.

Fixes by class
--------------

Parity bank read
~~~~~~~~~~~~~~~~

The parity bank read was the partition's worst path in the first full pass,
+0.067 ns at sign-off. The sign-off report of that run (``siso_pair_120``,
layouts at e522cca) shows the bank's clock 0.088 ns after its capture
register's, ahead of the 7.506 ns access::

    1.5644 ^ u_parity0.u_sram/A_CLK (RM_IHPSG13_1P_1024x16_c2_bm_bist)
    9.0706 ^ u_parity0.u_sram/A_DOUT[1] (RM_IHPSG13_1P_1024x16_c2_bm_bist)
    9.1806 ^ rebuffer1104/X (sg13g2_buf_1)
    9.8095 ^ u_parity0.read_data[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   -0.3000    clock uncertainty
   -0.3146    library setup time
    0.0667    slack (MET)

On the same routed partition the bank inputs had at least 6.19 ns of setup
slack at the slow corner and 0.09 ns of hold at the fast corner (our own
timing of the final DEF and SPEF). A wire or a register moved nearer the
bank could win at most the 0.110 ns buffer, so the bank clock was hung on
an earlier tap after the tree, as the top's LLR banks are (803f89e, design
plan, Parity bank clocks). On the release build, from the routed partition
with its final parasitics::

    1.017 ^ sram_clock_u_parity0_u_sram/X (sg13g2_buf_8)
    1.029 ^ u_parity0.u_sram/A_CLK (RM_IHPSG13_1P_1024x16_c2_bm_bist)
    8.556 ^ u_parity0.u_sram/A_DOUT[11] (RM_IHPSG13_1P_1024x16_c2_bm_bist)
    8.663 ^ rebuffer1114/X (sg13g2_buf_1)
    9.820 ^ u_parity0.read_data[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   -0.300    clock uncertainty
   -0.313    library setup time
    0.624    slack (MET)

.. list-table::
   :header-rows: 1

   * - figure (slow corner for setup, fast for hold)
     - first full pass (e522cca)
     - release build (993aa9d)
   * - bank clock ahead of its registers, fast / slow
     - none (0.09 ns behind at slow)
     - 0.25 and 0.33 ns / 0.57 and 0.73 ns
   * - parity bank read, ``u_parity0`` / ``u_parity1``
     - +0.08 / +0.10 ns
     - +0.62 / +0.76 ns
   * - bank inputs, worst setup
     - +6.19 ns
     - +5.50 ns
   * - bank inputs, worst hold
     - +0.09 ns
     - +0.13 ns
   * - partition's worst path at sign-off (``siso_pair_120``)
     - +0.067 ns, parity bank read
     - +0.367 ns, ``u_engine0.bwd_parity[3]`` to
       ``u_engine0.u_llr.pair_max_q[40]``
   * - partition's worst hold at sign-off
     - +0.060 ns
     - +0.049 ns

The partition's worst path is now the LLR unit's pair maximum, and the
parity bank read lies at +0.624 ns in our own timing.

Extraction and the ECO's reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first top built with the clock lead read hold +0.050 ns in its ECO stage
and +0.0008 ns at sign-off (``--only timing``). The cause was the layers'
resistances: the kit's RC script, which every stage sources for its
estimates, rewrites them in the technology (Metal1 1.367 against the LEF's
0.135 ohm a square, vias 2 against 20 ohm), and an extraction after it takes
the rewritten values. The partition's finish stage extracted so, and with
it its SPEF, its timing views and the hand-off SPEF. Every extraction now
takes the LEF's values, and the ECO stage reads the constraints again on the
extracted wires, since the port budgets count from the clock arrival at the
time they are read (993aa9d, design review C2).

.. list-table::
   :header-rows: 1

   * - top, same routed layout
     - setup (slow)
     - hold (fast)
   * - ECO stage before the fix
     - +0.091 ns
     - +0.050 ns
   * - our timing with the LEF's resistances
     - +0.088 ns
     - +0.008 ns
   * - sign-off (``tdec_120 --only timing``)
     - +0.075 ns
     - +0.001 ns

ECO stage
---------

Each level's ECO stage runs between routing and the finish stage
(b7f66cb, 993aa9d; design plan, ECO stage). On the release build the
partition's stage found nothing to repair and copied its routed DEF; the
top's repaired both checks::

    siso_pair: before: setup 0.270 ns (tns 0.000) at slow, hold 0.050 ns (tns 0.000) at fast
    siso_pair: eco: nothing was fixed, eco.def is the routed database unchanged
    tdec: before: setup -0.126 ns (tns -0.126) at slow, hold 0.015 ns (tns 0.000) at fast
    tdec: after: setup 0.052 ns (tns 0.000) at slow, hold 0.103 ns (tns 0.000) at fast
    tdec: cells sized: 13, cells added: 144, cells removed: 0, nets rerouted: 279, router violations: 0

The 144 added cells are ``sg13g2_buf_1`` hold buffers, and of the 13 sized
cells 11 are hold delay cells made slower and two are logic gates made
stronger on the setup path. The partition's copy is byte for byte its
routed DEF (``cmp``). The stage's reading and sign-off's on the release
build:

.. list-table::
   :header-rows: 1

   * - level
     - ECO stage, after
     - sign-off, release build
   * - ``siso_pair`` setup / hold
     - +0.270 / +0.050 ns (nothing repaired)
     - +0.367 / +0.049 ns
   * - ``tdec`` setup / hold
     - +0.052 / +0.103 ns
     - +0.095 / +0.094 ns

``make eco-demo`` runs the partition's stage on a copy of its routed
database with the clock cut to 7.8 ns. On the release layouts (our own
run of the target in the working tree at 993aa9d)::

    before: setup -0.263 ns (tns -2.707) at slow, hold 0.050 ns (tns 0.000) at fast
    after: setup -0.010 ns (tns -0.012) at slow, hold 0.050 ns (tns 0.000) at fast
    cells sized: 48
    cells added: 0
    cells removed: 0
    nets rerouted: 108
    router violations: 0

It took 21 s. Sizing won all but 0.010 ns (TNS -0.012 ns), and the stage
reports what is left without failing, as the route stage does.
An earlier run of the same target on the first full pass's partition at
8.0 ns moved the worst path by nothing, since that path was the parity
bank's 7.5 ns access, which no sizing shortens.

Tape-out run
------------

``signoff/tdec_tapeout.toml`` turns on the kit's extra rules and density on
the filled top, which holds the partitions. ``make signoff`` ran it with
``--only drc`` and two threads after both top runs, in 38 minutes::

    KLayout DRC run for tables 'main' completed in 205.46 seconds
    KLayout DRC run for tables 'activ activfiller cont ... thickgateox' completed in 133.74 seconds
    KLayout DRC run for tables 'nwell nbulay' completed in 147.49 seconds
    KLayout DRC run for maximum ruleSet completed in 1784.86 seconds
    KLayout DRC run for density table completed in 1494.7 seconds
    OPEN  drc          3 of 9 items passed, 2291 s
            fail rule/AFil.g2: 6 ..., M1Fil.h: 6, M2Fil.h: 6, M3Fil.h: 6, M4Fil.h: 6, M5Fil.h: 4 [open: ...]
    SIGNOFF PARTIAL tdec_tapeout (not signed off): 0 passed; open: drc

The deck ran 862 rules. The main and extra rules found nothing; the only
items are the 800 um windows over the monitor keep-out, which must stay
empty. Their coverage, from ``scripts/keepout_windows.py`` on the deck's
input, with fill:

.. list-table::
   :header-rows: 1

   * - layer
     - failing windows
     - coverage
     - release 1.0.1
   * - Activ (AFil.g2)
     - 6
     - 0.0% to 19.6%
     - 0.0% to 19.5%
   * - Metal1 (M1Fil.h)
     - 6
     - 0.0% to 22.6%
     - 0.0% to 22.6%
   * - Metal2 (M2Fil.h)
     - 6
     - 0.0% to 19.7%
     - 0.0% to 19.3%
   * - Metal3 (M3Fil.h)
     - 6
     - 0.0% to 21.3%
     - 0.0% to 20.9%
   * - Metal4 (M4Fil.h)
     - 6
     - 0.0% to 21.7%
     - 0.0% to 21.3%
   * - Metal5 (M5Fil.h)
     - 4
     - 0.0% to 4.4%
     - 0.0% to 4.4%

The rows in ``signoff/pending`` now quote these figures and this run. Every
global density rule is met (Activ 36.51%, GatPoly 18.47%, Metal1 to Metal5
37.46% to 49.94%, TopMetal1 33.87%, TopMetal2 43.52%). LVS of both levels
passed in each of the four whole runs, and the pin grid check found no
shape off the 5 nm grid outside the kit's macros (own checks below).

Own checks
----------

``make signoff`` ran every own check on the final stage of the build::

    flat-timing  PASS   func slow WNS +0.052 ns, hold +0.328 ns; func fast hold +0.081 ns; shift slow WNS +0.152 ns
    port-skew    PASS   port registers 0.323 ns slow, 0.121 ns fast; partition clock pins 0.017 and 0.010 ns apart
    channels     PASS   widest 39.84 um
    utilization  PASS   start 53.82%
    keepout      PASS   0 intruders, 1171.8 x 1171.8 um
    round-trip   PASS   6 to 6 cycles (limit 7)
    xprop        PASS   223 clk and 112 pclk samples, 0 with an unknown control output
    scan-shift   PASS   8 chains, 7229 flops (partition); 9 chains, 33329 flops (top)
    one-partition PASS  4 placements of one cell, 470 pins
    pair-budgets FAIL   func slow u_pair0 seq: setup -0.526 ns at seq_half; u_pair1 control: setup -0.126 ns at rst_n
    handoff-sdc-check FAIL  siso_pair_120 func slow setup: 0.2703 ns against sign-off 0.3670 ns, -0.0966 ns apart (at most 0.083)
    pin-grid     PASS   0 of 346107 (partition) and 0 of 1610284 (top) shapes outside the kit's macros off the 5 nm grid

and the fill bound (``make own-checks-fill-bound``), with every fill shape of
both levels in the extraction as a ground wire::

    capacitance: 320.808 pF without fill, 363.289 pF at the bound (+13.24 %)   (partition)
    capacitance: 415.266 pF without fill, 468.077 pF at the bound (+12.72 %)   (top)
    FAIL flat func slow setup: WNS -0.280 ns, TNS -1.899 ns   (u_qpp_agen.step_q[7] to next_bank_q[2])
    FAIL flat shift slow setup: WNS -0.308 ns, TNS -2.435 ns  (rst_n to u_pair1/spare_grid_0_flop/RESET_B)
    port skew at the bound: 0.336 ns slow, 0.128 ns fast (PASS)
    pair budgets at the bound: setup -1.000 ns, hold -0.036 ns (FAIL)

Partition budgets
~~~~~~~~~~~~~~~~~

Two top paths reach their partition pins after the budget of their pin
group. ``u_pair1/rst_n`` has 5.0 ns at the grade, but the top's clock tree
stage still held every partition input to the mission's 6.0 ns and every
output arc to the mission's 3.7 ns. ``u_pair0/seq_half`` has 6.0 ns, and the
tree stage held it 0.35 ns inside that on estimated wires, but its net from
the sequencer to the westmost partition is a chain of 16 ``rebuffer`` cells,
most of them ``sg13g2_buf_1``, which routed about 0.9 ns slower::

    3.549 ^ u_sequencer.seq_half_q$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
    3.856 ^ rebuffer5153/X (sg13g2_buf_2)
    ...   (13 more rebuffer and fanout cells)
    8.998 ^ max_length11763/X (sg13g2_buf_2)
    9.374 ^ rebuffer5166/X (sg13g2_buf_1)
    9.376 ^ u_pair0/seq_half (siso_pair)           budget: 8.850

The sign-off runs pass these paths, since the partition's views time the
pins by the partition's own paths. The fix (a53197e) reads the partition's
budgets by pin group from its constraints of the build, at the tree stage
0.35 ns inside and in the ECO stage 0.15 ns inside, since the views read a
pin up to 0.133 ns earlier than the flat netlists do. On the development
build after it, ``rst_n`` passes and ``u_pair0 seq`` misses by 0.071 ns at
``seq_size[2]``, which sizing in the ECO stage did not mend. No clean build
has run with it yet.

Hand-off SDC of the grade's partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off files give the partition's worst path at 8.333 ns 0.097 ns
less slack than sign-off, where the check allows 1% of the period. The
path is the same (``u_engine0.bwd_parity[3]`` to
``u_engine0.u_llr.pair_max_q[40]``, 35 stages), and its data path is 0.088
ns longer in the hand-off timing. The extraction that writes the hand-off
SPEF runs in the router, and on the same DEF with the same rules file and
via resistances it gives the partition 320.808 pF of wire capacitance, where
the open extractor that sign-off runs gives 313.176 pF (2.4% less; both
read with the kit's rules, our own run of each). At 10 ns and at the top the
files stay within the check's window. The first full pass did not show it,
because its worst path was the parity bank read, which wires hardly move.

Fill bound
~~~~~~~~~~

With every fill shape taken as ground, the wire capacitance rises by 13%
at both levels, and the grade's flat timing misses by 0.280 ns (``func``)
and 0.308 ns (``shift``). The bound is the worst case: the kit's fill is
floating, and no extraction of floating fill has been run. At 10 ns the
bound passed in release 1.0.1 (flat ``func`` setup +1.090 ns without fill,
+0.604 ns at the bound). The bound costs the grade's flat setup about 0.33
ns here (+0.052 to -0.280 ns), more than its margins of 0.05 to 0.4 ns.

Release runs
------------

``make release``'s four targets ran on the build. The partition's two
gave::

    SIGNOFF PASS siso_pair_120: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS siso_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's two (``make release-run-tdec_120`` and ``make release-run-tdec``,
started by hand once the top's record runs had ended) ran each partition's
release run again first, as their make prerequisite, which passed again,
and then gave::

    SIGNOFF PASS tdec_120: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tdec: 31 passed; not applicable: frozen, rebuilt, faults

So the release bars pass in all four configurations on these layouts, with
nothing open in them; the own checks that miss are the project's own and
are not among their items.

Hand-off
--------

``make handoff`` ran on the build after ``make signoff`` and wrote 29
files for each level into ``build/handoff/siso_pair`` and
``build/handoff/tdec``: GDS, LEF, final netlist, Liberty of both modes at
the three corners, SPEF at the three corners, the standalone SDCs of both
clocks by mode and corner (``LEVEL_120.MODE.CORNER.sdc`` at 8.333 ns and
``LEVEL.MODE.CORNER.sdc`` at 10 ns), the pin order, and the port budgets and
throughput of both clocks (68.7 Mbps at 8.333 ns, 57.2 Mbps at 10 ns, from
10,737 cycles a block). The hand-off SDC check compared all 24 files with
their own configuration's run: 47 of the 48 worst slacks lie within 1% of
the period, and the grade partition's ``func`` setup at the slow corner is
the miss above. These views are the closure build's and are not a release.
The throughput table names the commit of ``runs/signoff.csv`` that it read
its row from (89a1d04), while the build's own runs had rewritten that file
in the working tree; the figures it checks are the build's.

What failed or went unchecked
-----------------------------

* Three own checks miss on this build: the partition budgets at the top,
  the hand-off SDC of the grade's partition, and the fill bound. They stand
  in ``signoff/pending`` with these figures. The first has a fix after the
  build (a53197e) that leaves 0.071 ns on the development build; the second
  comes from the router's extraction, 2.4% above the open extractor's; the
  third is the worst case of fill as ground, and no extraction of floating
  fill was run.
* The ECO stage leaves what sizing cannot mend and reports it without
  failing (the demonstration at 7.8 ns left -0.010 ns). Its reading of the
  partition lies 0.097 ns under sign-off's setup (the extraction above),
  which only makes it repair earlier.
* The top's setup (+0.095 ns) and hold (+0.094 ns) at 8.333 ns are the
  ECO's result; the grade's flat setup is +0.052 ns at the replay read of
  the address generators (``after_stage_q`` to ``next_word_q``).
* One top placement in the working tree before 993aa9d came out different
  from the clean build's from the same floorplan; three later placements,
  at 8 and 4 threads and side by side, gave the clean build's DEF, and the
  cause of the one difference was not found.
* Typical-corner figures rest on the partition's typical views, power on a
  simulation without cell delays, and the kit gives the SRAMs no minimum
  cycle time, so their cycle at 8.333 ns is judged only by the read paths'
  slack (+0.843 ns LLR banks, +0.624 ns parity banks). The scan capture
  test loads its state in a unit testbench; no pattern set ran on the
  netlist.
* The rebuilds of releases 1.0, 1.0.1 and 1.1 from their commits were not
  run again.
