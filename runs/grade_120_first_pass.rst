120 MHz grade: trial netlist and first full pass
================================================

Release 2.0 closes the block with ``clk`` at 8.333 ns. We took both levels
from the trial netlist at that period to a first full pass: synthesis,
placement and the clock tree read by path class, the fixes those reads
called for, then routing, fill and GDS of both levels and the four whole
sign-off runs on the same layouts. Every layout here comes from
``make gds-siso_pair views-siso_pair gds-tdec`` at the commit named; the
path classes from ``scripts/path_classes.tcl`` (slow corner, placement
wires, propagated clocks from the clock tree on) with the grade's and the
mission's constraints on the same database.

Trial netlist
-------------

The sources at 4614f73 are release 1.1's RTL with STATUS[4] taken in from
the ECO's patches; the constraints of the grade came in at 1054d60. Both
levels were synthesized at the slow corner with scan flops swapped in at
the floorplan, the RTL's clock gates, OCV and uncertainty:

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - cells
     - registers
     - area (um2, SRAMs included)
     - estimated slack (ns)
   * - siso_pair
     - 1054d60
     - 27,947
     - 7,170
     - 710,340
     - -0.11
   * - tdec, partition as a black box
     - 1054d60
     - 13,202
     - 4,364
     - 2,407,860
     - -1.13 (ideal clocks, before repair)
   * - siso_pair
     - e522cca
     - 27,985
     - 7,170
     - 709,809
     - -0.11
   * - tdec
     - e522cca
     - 13,207
     - 4,372
     - 2,408,370
     - -0.02

The partition starts at 53.82% of the released core (``make utilization``
on the e522cca floorplan: ``PASS utilization start: 53.86% of the core with
2 parity banks`` at the first trial, 53.82% once its budgets moved), inside
the band of 53.5 to 54.5%, so the outline stays (design plan, Outline under
Speed grade of 120 MHz). The first trial floorplan had re-derived the core
from the netlist (718.56 x 2135.70 um); the floorplan now keeps the
released core while the netlist starts within the band.

Path classes
------------

Worst setup slack of each class, in ns. "10" is the mission's 10 ns
constraints on the same database, "8.333" the grade's.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - class
     - trial, tree, 10
     - trial, tree, 8.333
     - chain end flops, tree, 8.333
     - first pass, tree, 10
     - first pass, tree, 8.333
   * - LLR bank read (SRAM to read register)
     - +2.466
     - +0.799
     - +0.850
     - +2.443
     - +0.776
   * - parity bank read (partition)
     - +1.772 (placed)
     - +0.105 (placed)
     - +0.105 (placed)
     - +1.744 (routed)
     - +0.077 (routed)
   * - write head of ``qpp_agen``
     - about +2.50
     - +0.833
     - +0.428
     - +3.445
     - +1.778
   * - replay multiplexer into the waiting entry
     - -
     - -
     - -
     - +2.227
     - +0.560
   * - ACS recursion (partition)
     - +2.864 (placed)
     - +1.197 (placed)
     - +1.197 (placed)
     - +2.309 (routed)
     - +0.642 (routed)
   * - partition pins at the top
     - +1.958
     - +0.382
     - +0.291
     - +2.049
     - +0.808
   * - ``scan_out`` in ``func``
     - -0.070
     - -1.737
     - +2.007
     - +3.623
     - +1.956
   * - LLR ports
     - +2.602
     - +0.935
     - +0.912
     - +2.318
     - +0.651
   * - decoded ports (out, ``dec_ready`` in)
     - +1.986, +2.317
     - +0.319, +0.650
     - +0.789, +0.516
     - +2.229, +2.224
     - +0.562, +0.557
   * - APB crossing (``pclk`` to ``clk``, bound 8.333 ns)
     - +5.567
     - +3.900
     - +3.904
     - +5.328
     - +3.661

The trial's "tree" columns are the top's clock-tree stage (trial at
1054d60, chain end flops at 2bedf8b, first pass at e522cca); the partition
rows are its placement (trial) and its routed layout with extracted wires
(first pass). The write head at 10 ns in the trial is the 8.333 ns figure
plus the 1.667 ns of period, since both ends are ``clk`` registers of the
same tree; the path class script then still named the reset path there.

What the reads called for:

* ``scan_out``: the trial's top missed by 1.737 ns at the clock tree, on
  ``u_pair3``'s ``scan_out[7]`` along the east margin::

      Startpoint: u_pair3 (rising edge-triggered flip-flop clocked by clk)
      Endpoint: scan_out[7] (output port clocked by clk)
                 -1.737   slack (VIOLATED)

  Each core chain now ends in a top flop at its pin (2bedf8b, G4). The
  top's worst at the tree went from -1.866 to +0.358 ns.
* Write head: +0.833 ns at the tree on placement wires, where the review
  expected about -0.7 ns routed. The head now loads from a waiting entry
  that the replay fills one write ahead (e522cca, G6); into the head
  +1.778 ns, through the multiplexer +0.560 ns.
* Partition budgets: the first routed trial top (2bedf8b) missed the
  5.0 ns input budget at ``u_pair0`` (``seq_size[7]`` -0.661 ns,
  ``ld_par0[7]`` -0.594 ns) while the partition kept 1.5 to 1.8 ns inside::

      FAIL pair budgets func slow u_pair0 ld: setup -0.594 ns at ld_par0[7], hold 1.439 ns at ld_par1[0]
      FAIL pair budgets func slow u_pair0 seq: setup -0.661 ns at seq_size[7], hold 2.365 ns at seq_start
      FAIL pair budgets func slow u_pair1 seq: setup -0.037 ns at seq_size[7], hold 2.244 ns at seq_start

  The budgets were set by pin group from these figures (7c66595; the
  derivation is in the design plan, Partition budgets of the grade).
* ACS recursion: +0.642 ns in the routed partition, so it was left as it
  is, one cycle, neither restructured nor sized.
* LLR bank read: +0.776 ns at the tree with the released clock lead, so
  the lead stays (G3) and no second network stage was added.
* Parity bank read: +0.077 ns in the routed partition, the worst path of
  the partition and of the flat view. It is met without a clock lead on the
  partition's macros; it is the first candidate for one at closure.
* LLR bank (G7): the collision is decided from the bank's registered
  addresses (ef01733). The read paths are unchanged.

At placement, with ideal clocks and before the bank clock lead, the top's
worst is ``scan_in[0]`` into ``spare_grid_2_flop`` at -1.479 ns, the LLR
bank read at -0.105 ns and ``dec_ready`` at +0.119 ns; after the tree none
of them is below +0.5 ns. The partition's placed worst is +0.104 ns.

First full pass
---------------

Both levels were routed, filled and merged to GDS at e522cca. The flow's
own figures:

.. list-table::
   :header-rows: 1

   * - figure
     - siso_pair
     - tdec
   * - die
     - 719.04 x 2139.48 um
     - 4238.40 x 3231.90 um, keep-out 1171.80 um square
   * - cells, fill aside
     - 35,091 (354 spares, 118 spare ties)
     - 20,892 (198 spares, 66 spare ties, 33 spare diodes)
   * - routed setup, slow
     - +0.08 ns (flow's estimate)
     - +0.742 ns
   * - routed hold, fast
     - +0.07 ns
     - +0.055 ns
   * - router violations
     - 0
     - 0

Own checks on the routed layouts (``make own-checks``, build at e522cca):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - result
   * - flat timing, both modes, both corners
     - pass; ``func`` slow WNS +0.077 ns (``u_pair2``'s parity bank
       read), hold +0.062 ns (fast, ``llr_data`` into the LLR input
       register); ``shift`` slow WNS +0.865 ns, hold +0.062 ns
   * - skew at partition port registers
     - pass; 2,041 registers within 0.224 ns (slow) and 0.130 ns (fast),
       limit 0.6 ns
   * - partition clock pins
     - pass; within 0.038 ns (slow) and 0.044 ns (fast), limit 0.1 ns
   * - budgets at the four placements
     - pass in both modes at both corners; worst setup margins ``ld``
       +0.358 ns, ``scan_in`` +0.379 ns, ``control`` +0.581 ns,
       ``seq`` +0.706 ns, ``wr_valid`` +3.552 ns
   * - scan shift
     - pass; partition 8 chains, 7,229 flops; top 9 chains, 33,329 flops
       (chains 0 to 7 of 4,152 to 4,157 flops with their end flops)
   * - four-state run
     - pass; 0 unknown control outputs after reset
   * - keep-out
     - pass; nothing in the 1171.8 um square
   * - channels
     - pass; 39.84 um, limit 40
   * - utilization
     - pass; 53.82% at the start, limits 53.5 to 54.5%
   * - one partition
     - pass; one cell, abstract, views and netlist at all four placements
   * - spares
     - the flow's stage checks (354 spares in the partition, 198 at the
       top)
   * - round trip
     - pass; 6 cycles for every engine, limit 7
   * - pin grid
     - pass
   * - hand-off SDCs
     - fail in this pass: it compares with the grade's whole sign-off
       runs and the hand-off SDCs of ``make handoff-sdc``, neither of
       which existed when it ran

Sign-off runs
-------------

Each run has a folder of its own under ``build/signoff``; the grade's
partition run must end before the grade's top run starts, since the top's
DRC, LVS, power, drop and levels items read the partition's report.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - configuration
     - started
     - verdict and failing items
   * - ``tdec_120``, first
     - 17:01
     - ``SIGNOFF FAIL tdec_120 (not signed off): 25 passed; failed: power,
       ir, drc, lvs, levels, record``. Every failure reads ``error run:
       macro.report: there is no file build/signoff/siso_pair_120/report.json``
       (it was started beside the partition's run) or, for record, ``runs/
       signoff.csv has no row for tdec_120``. Slack passed (45 of 45; setup
       +0.380 ns slow, hold +0.058 ns fast), as did bench (16 of 16,
       10,737 cycles a block, 68.67 Mbps), coverage (lines 99.5%, branches
       99.2%), mutants (93.3%, control 80.0%), gatesim, rtl, sdc, clocks,
       electrical and goals.
   * - ``siso_pair_120``, first
     - 18:12
     - stopped after ``FAIL power`` (``the workload test=workload runs clk
       at 10 ns, and the mode func signs it off at 8.333 ns``) and ``ERROR
       ir`` for the same reason; every item before them passed, slack
       included. The grade's configurations now run the workload with
       ``+period_ns=8.333`` (60bf81b).
   * - ``siso_pair``
     - 18:12
     - ``SIGNOFF PASS siso_pair: 29 passed``, setup +0.658 ns, hold
       +0.060 ns, 34.78 mW, recorded
   * - ``siso_pair_120``, again
     - 19:21
     - ``SIGNOFF PASS siso_pair_120: 28 passed``, setup +0.067 ns (the
       parity bank read), hold +0.060 ns, 41.72 mW at 8.333 ns, recorded
   * - ``tdec``
     - 19:25
     - ``SIGNOFF PASS tdec: 30 passed``, setup +2.047 ns, hold +0.058 ns,
       245.89 mW at 10 ns, 57.22 Mbps, recorded
   * - ``tdec_120``, again
     - 20:29
     - ``SIGNOFF PASS tdec_120: 30 passed``, setup +0.380 ns, hold
       +0.058 ns, 294.95 mW at 8.333 ns, 68.67 Mbps, levels passing on
       ``siso_pair_120``'s run, recorded


RTL freeze
----------

The first full pass called for no further RTL change: all four
configurations pass on its layouts, and the failures on the way were the
order of the runs and the workload's period, both matters of
configuration. The
grade's RTL is frozen at e522cca (the last RTL commit, G6 on top of G7),
with the released outline:

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (mm2)
   * - ``tdec`` die
     - 4,238.40 x 3,231.90, keep-out 1,171.80 square (10.0%)
     - 13.698
   * - ``siso_pair`` die
     - 719.04 x 2,139.48 (core 709.44 x 2,131.92)
     - 1.538

What failed or went unchecked
-----------------------------

* The hand-off SDC check ran before the grade's sign-off runs and the
  hand-off SDCs existed, so it failed on missing inputs; it was not run
  again in this pass.
* No tape-out DRC run (extra rules and density) was made on these layouts;
  that, the last violations by a scripted ECO stage, hand-off views with
  the SDCs of both grades and the release are the grade's closure.
* The path classes at the top were read at the clock tree on placement
  wires; the routed figures are the sign-off runs' and the flat check's,
  which report only the worst path of each run.
* The macros' cycle time at 8.333 ns cannot be checked: the kit's Liberty
  and data sheet give none.
* The scan capture test of the LLR bank loads its state in the unit bench,
  not through a stitched chain; no pattern set was generated.
* The releases' rebuilds from their commits (1.0, 1.0.1, 1.1) were not run
  again in this pass; release 1.1's was run at ddef2e8 in its own record.
* The first full pass's sign-off runs were started by hand in the order
  above; ``make signoff`` now runs the same four in the required order.
