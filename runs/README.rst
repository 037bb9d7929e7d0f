Runs
====

Each row is one run of the flow at the commit named. Setup slack is the
worst at the slow corner (1.08 V, 125 C) and hold the worst at the fast corner
(1.32 V, -40 C), with 5% OCV derates and 0.3 ns setup and 0.05 ns hold
uncertainty, over both modes. Placement rows use ideal clocks; sign-off rows
use propagated clocks and parasitics extracted from the routed layout. Empty
cells belong to stages that the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `trial placement, W = 20 <trial_netlist.rst>`_
     - 221cf12
     - siso_pair
     - detailed placement
     - +1.312
     - 0
     -
     -
     -
     - 751.20 x 2233.98 die
   * - `trial placement, W = 20 <trial_netlist.rst>`_
     - 221cf12
     - tdec
     - detailed placement
     - +0.703
     - 0
     -
     -
     -
     - 4408.80 x 3326.40 die
   * - `trial placement, W = 16 <trial_netlist.rst>`_
     - a380aeb
     - tdec
     - detailed placement
     - -0.658
     - -2.694
     -
     -
     -
     - 4238.40 x 3231.90 die
   * - `trial placement, W = 16 <trial_netlist.rst>`_
     - fc798f9
     - siso_pair
     - detailed placement
     - +0.624
     - 0
     -
     -
     -
     - 719.04 x 2139.48 die, 847,092 cells and macros
   * - `trial placement, W = 16 <trial_netlist.rst>`_
     - fc798f9
     - tdec
     - detailed placement
     - +0.749
     - 0
     -
     -
     -
     - 4238.40 x 3231.90 die
   * - `partition first pass <siso_pair_first_pass.rst>`_
     - 28211da
     - siso_pair
     - whole sign-off on the routed GDS
     - +1.517
     - 0
     - +0.046
     - 0
     - 0
     - 719.04 x 2139.48 die, 34,313 cells
   * - `top first pass <tdec_first_pass.rst>`_
     - e0837a0
     - tdec
     - whole sign-off on the routed GDS
     - +1.639
     - 0
     - +0.041
     - 0
     - 2,048 (kit bank cells inside the partitions)
     - 4238.40 x 3231.90 die, 19,859 cells
   * - `top second whole run <tdec_first_pass.rst>`_
     - cff1727
     - tdec
     - whole sign-off on the routed GDS, extra DRC rules left out
     - +1.639
     - 0
     - +0.041
     - 0
     - 0
     - 4238.40 x 3231.90 die, 19,859 cells
   * - `closure <closure.rst>`_
     - 8e64ae6
     - siso_pair
     - whole sign-off on the routed GDS, from a clean checkout
     - +1.256
     - 0
     - +0.030
     - 0 on real tracks
     - 0
     - 719.04 x 2139.48 die, 34,612 cells
   * - `closure <closure.rst>`_
     - 8e64ae6
     - tdec
     - whole sign-off on the routed GDS, from a clean checkout, extra DRC
       rules left out
     - +1.016
     - 0
     - +0.049
     - 0 on real tracks
     - 0
     - 4238.40 x 3231.90 die, 19,687 cells
   * - `release 1.0 <release_1_0.rst>`_
     - 8e64ae6
     - siso_pair
     - release run on the closure layout
     - +1.256
     - 0
     - +0.030
     - 0 on real tracks
     - 0
     - 719.04 x 2139.48 die, 34,612 cells
   * - `release 1.0 <release_1_0.rst>`_
     - 8e64ae6
     - tdec
     - release run on the closure layout, extra DRC rules left out
     - +1.016
     - 0
     - +0.049
     - 0 on real tracks
     - 0
     - 4238.40 x 3231.90 die, 19,687 cells
   * - release 1.0.1 development build: spares and fill, whole sign-off
       run
     - 2c50b1f
     - siso_pair
     - GDS, SIGNOFF PASS
     - +1.199
     - 0
     - +0.044
     - 0
     - 0, extra rules included
     - 719.04 x 2139.48 die, 35,153 cells (354 spares)
   * - release 1.0.1 development build: spares and fill, whole sign-off
       run and tape-out DRC run
     - 2c50b1f
     - tdec
     - GDS, SIGNOFF FAIL on the figure record only; tape-out run open on
       density
     - +1.140
     - 0
     - +0.032
     - 0
     - 0 in the main and extra rules; density items pending
     - 4238.40 x 3231.90 die, 20,463 cells (198 spares)
   * - `release 1.0.1 <release_1_0_1.rst>`_: ``make signoff`` from a clean
       checkout, release run
     - 9bbfa66
     - siso_pair
     - GDS, SIGNOFF PASS, release run SIGNOFF PASS
     - +1.199
     - 0
     - +0.044
     - 0
     - 0, extra rules included
     - 719.04 x 2139.48 die, 35,153 cells (354 spares)
   * - `release 1.0.1 <release_1_0_1.rst>`_: ``make signoff`` from a clean
       checkout, tape-out DRC run, release run
     - 9bbfa66
     - tdec
     - GDS, SIGNOFF PASS; tape-out run clean in the main and extra rules outside the kit's SRAMs; release run SIGNOFF PASS
     - +1.140
     - 0
     - +0.032
     - 0
     - 0 in the main and extra rules; keep-out density windows pending
     - 4238.40 x 3231.90 die, 20,463 cells (198 spares)
   * - `release 1.1 <release_1_1.rst>`_: metal-only ECO, ``make signoff``
       from a clean checkout, tape-out DRC run, release run
     - ddef2e8
     - tdec (ECO)
     - GDS, SIGNOFF PASS with ``frozen`` passing (0 cells added, removed or
       moved, 137 nets rerouted); tape-out run clean in the main and extra
       rules; release run SIGNOFF PASS
     - +1.140
     - 0
     - +0.035
     - 0
     - 0 in the main and extra rules; keep-out density windows pending
     - 4238.40 x 3231.90 die, 18 spares used
   * - `120 MHz trial <grade_120_first_pass.rst>`_: placement and clock
       tree at 8.333 ns, one budget for all partition inputs
     - 1054d60
     - siso_pair
     - detailed placement
     - +0.097
     - 0
     -
     -
     -
     - 719.04 x 2139.48 die, 27,947 cells synthesized
   * - `120 MHz trial <grade_120_first_pass.rst>`_: clock tree
     - 1054d60
     - tdec
     - clock tree (``scan_out[7]`` -1.737 ns)
     - -1.866
     - -7.415
     - +0.119
     -
     -
     - 4238.40 x 3231.90 die
   * - `120 MHz trial <grade_120_first_pass.rst>`_: chain end flops,
       routed; budget check misses at ``u_pair0``
     - 2bedf8b
     - tdec
     - GDS
     - +0.857
     - 0
     - +0.012
     - 0
     - 0 router violations
     - 4238.40 x 3231.90 die, 20,427 cells
   * - `120 MHz trial <grade_120_first_pass.rst>`_: budgets by pin group
     - 7c66595
     - tdec
     - GDS
     - +0.754
     - 0
     - +0.050
     - 0
     - 0 router violations
     - 4238.40 x 3231.90 die, 20,525 cells
   * - `120 MHz first full pass <grade_120_first_pass.rst>`_: whole runs
       of ``siso_pair_120`` and ``siso_pair``
     - e522cca
     - siso_pair
     - GDS, SIGNOFF PASS in both configurations
     - +0.067 (8.333 ns); +0.658 (10 ns)
     - 0
     - +0.060
     - 0
     - 0, extra rules included
     - 719.04 x 2139.48 die, 35,091 cells (354 spares)
   * - `120 MHz first full pass <grade_120_first_pass.rst>`_: whole runs
       of ``tdec_120`` and ``tdec``
     - e522cca
     - tdec
     - GDS; ``tdec`` SIGNOFF PASS; ``tdec_120`` SIGNOFF FAIL on the items
       that read the partition's report when run before it existed, then
       SIGNOFF PASS
     - +0.380 (8.333 ns); +2.047 (10 ns)
     - 0
     - +0.058
     - 0
     - 0 in the main rules (``tdec``)
     - 4238.40 x 3231.90 die, 20,892 cells (198 spares)
   * - `120 MHz closure build <grade_120_closure.rst>`_: ``make signoff``
       from a clean checkout, parity bank clocks leading, release runs
     - 993aa9d
     - siso_pair
     - GDS, SIGNOFF PASS in both configurations; release runs SIGNOFF PASS
     - +0.367 (8.333 ns); +0.650 (10 ns)
     - 0
     - +0.049
     - 0
     - 0, extra rules included
     - 719.04 x 2139.48 die, 34,708 cells (354 spares)
   * - `120 MHz closure build <grade_120_closure.rst>`_: ``make signoff``
       from a clean checkout, ECO stage, tape-out DRC run, release runs
     - 993aa9d
     - tdec
     - GDS, ECO (13 cells sized, 144 added, 279 nets rerouted), SIGNOFF
       PASS in both configurations; tape-out run clean in the main and extra
       rules; release runs SIGNOFF PASS
     - +0.095 (8.333 ns); +1.762 (10 ns)
     - 0
     - +0.094
     - 0
     - 0 in the main and extra rules; keep-out density windows pending
     - 4238.40 x 3231.90 die, 21,221 cells (198 spares)
   * - `release 2.0 <release_2_0.rst>`_: ``make signoff`` from a clean
       checkout, every own check and the fill bound passing, release runs,
       hand-off
     - 87aa145
     - siso_pair
     - GDS, ECO (nothing to repair), SIGNOFF PASS in both configurations;
       release runs SIGNOFF PASS
     - +0.367 (8.333 ns); +0.650 (10 ns)
     - 0
     - +0.049
     - 0
     - 0, extra rules included
     - 719.04 x 2139.48 die, 34,708 cells (354 spares)
   * - `release 2.0 <release_2_0.rst>`_: ``make signoff`` from a clean
       checkout, ECO stage, tape-out DRC run, release runs, hand-off
     - 87aa145
     - tdec
     - GDS, ECO (1 cell sized, 2 nets rerouted), SIGNOFF PASS in both
       configurations; tape-out run clean in the main and extra rules;
       release runs SIGNOFF PASS
     - +0.687 (8.333 ns); +2.254 (10 ns)
     - 0
     - +0.051
     - 0
     - 0 in the main and extra rules; keep-out density windows pending
     - 4238.40 x 3231.90 die, 20,962 cells (198 spares)
   * - `release 2.1 <release_2_1.rst>`_: trial, store write data held
       still, partition layout and its power run
     - da5aef9
     - siso_pair
     - GDS; power 34.70 mW at 120 MHz (``--only power``)
     - +0.31 (finish stage)
     - 0
     - +0.09
     - 0
     - not run
     - 719.04 x 2139.48 die, 35,334 cells (354 spares)
   * - `release 2.1 <release_2_1.rst>`_: trial, replay buffer in place and
       bank clock taps, both layouts and their power runs
     - 3735fc3 with the flow of bbaf7df
     - tdec
     - GDS; power 34.63 mW (partition), top alone 115.00 mW at 120 MHz
       (``--only power``)
     - +0.593 (ECO stage)
     - 0
     - +0.053
     - 0
     - not run
     - 4238.40 x 3231.90 die, 21,245 cells (198 spares)
   * - `release 2.1 first full pass <release_2_1.rst>`_: ``make signoff``
       from a clean checkout, release runs
     - ab5a6bb
     - siso_pair
     - GDS, ECO (nothing to repair), SIGNOFF PASS in both configurations
       with the power goals (34.63 and 28.86 mW); release runs SIGNOFF
       PASS
     - +0.295 (8.333 ns); +0.292 (10 ns)
     - 0
     - +0.059
     - 0
     - 0, extra rules included
     - 719.04 x 2139.48 die, 35,193 cells (354 spares)
   * - `release 2.1 first full pass <release_2_1.rst>`_: ``make signoff``
       from a clean checkout, ECO stage, tape-out DRC run, release runs
     - ab5a6bb
     - tdec
     - GDS, ECO (1 cell sized, 2 nets rerouted), SIGNOFF PASS in both
       configurations with the power goals (253.50 and 211.34 mW);
       tape-out run clean in the main and extra rules; own checks
       port-skew, pair-budgets and the fill bound missed
     - +0.648 (8.333 ns); +2.247 (10 ns)
     - 0
     - +0.057
     - 0
     - 0 in the main and extra rules; keep-out density windows pending
     - 4238.40 x 3231.90 die, 21,245 cells (198 spares)
   * - `release 2.1 <release_2_1.rst>`_: trial of the own checks' fixes,
       both layouts, own checks, fill bound and the partition's power run
     - 8890a1b
     - tdec
     - GDS; port skew, partition budgets, flat timing at both periods and
       the fill bound pass; partition power 34.65 mW (``--only power``)
     - +0.329 (ECO stage)
     - 0
     - +0.042
     - 0
     - not run
     - 4238.40 x 3231.90 die, 21,254 cells (198 spares)
   * - `release 2.1 full pass at 20914b8 <release_2_1.rst>`_: ``make
       signoff`` from a clean checkout, release runs
     - 20914b8
     - siso_pair
     - GDS, ECO (nothing to repair), SIGNOFF PASS in both configurations
       with the power goals (34.65 and 28.88 mW); release runs SIGNOFF
       PASS
     - +0.500 (8.333 ns); +0.447 (10 ns)
     - 0
     - +0.056
     - 0
     - 0, extra rules included
     - 719.04 x 2139.48 die, 35,207 cells (354 spares)
   * - `release 2.1 full pass at 20914b8 <release_2_1.rst>`_: ``make
       signoff`` from a clean checkout with STATUS[1] through the
       hand-over cycle, ECO stage, tape-out DRC run, release runs
     - 20914b8
     - tdec
     - GDS, ECO (nothing to repair), SIGNOFF PASS in both configurations
       with the power goals (253.26 and 211.14 mW); tape-out run clean in the main and extra rules; every
       own check passed but the fill bound (partition hold budget
       -0.067 ns at ``u_pair1`` ``scan_out[1]``)
     - +0.912 (8.333 ns); +2.098 (10 ns)
     - 0
     - +0.054
     - 0
     - 0 in the main and extra rules; keep-out density windows pending
     - 4238.40 x 3231.90 die, 21,010 cells (198 spares)

Pictures
--------

The four pictures are drawn from the placed and final DEFs of the full
pass at 20914b8 (``make pictures`` and ``make picture-tdec`` draw them).

Records
-------

* `trial_netlist.rst <trial_netlist.rst>`_: first synthesis, the choice of
  the window length, and the first placements of both levels.
* `siso_pair_first_pass.rst <siso_pair_first_pass.rst>`_: the partition
  from placement to GDS and its first whole sign-off run.
* `tdec_first_pass.rst <tdec_first_pass.rst>`_: the top from placement to
  GDS and its first whole sign-off run.
* `closure.rst <closure.rst>`_: both levels from one ``make signoff`` on a
  clean checkout, SIGNOFF PASS at both, the worst flat paths, and the
  findings fixed for it.
* `release_1_0.rst <release_1_0.rst>`_: the release runs of both levels on
  the closure layouts.
* `verification.rst <verification.rst>`_: coverage and mutants of the
  testbench at both levels, and the tests added for them.
* `release_1_0_1.rst <release_1_0_1.rst>`_: release 1.0.1 from one ``make
  signoff`` on a clean checkout: spares, fill and density, the fill's timing
  bound, the tape-out DRC run, shift views, standalone SDCs and the release
  runs.
* `release_1_1.rst <release_1_1.rst>`_: release 1.1, the step check as a
  metal-only ECO on release 1.0.1's top: spares used, wires added, the
  frozen check, timing before and after, and the tape-out and release runs.
* `grade_120_first_pass.rst <grade_120_first_pass.rst>`_: the 120 MHz
  grade from its trial netlist to a first full pass: path classes before
  and after each fix, the partition budgets by pin group, the outline, the
  four whole sign-off runs and the grade's RTL freeze.
* `grade_120_closure.rst <grade_120_closure.rst>`_: the grade's first clean
  closure build: the four whole sign-off runs, the parity bank clock lead,
  the extraction's resistances, the ECO stage on the routed top and its
  demonstration, the tape-out run, the release runs and the own checks that
  missed.
* `release_2_0.rst <release_2_0.rst>`_: release 2.0 from one ``make
  signoff`` on a clean checkout at 87aa145: the four whole sign-off runs,
  the fixes of the closure build's three own-check misses with figures
  before and after, the ECO stage and its demonstration, the tape-out run,
  every own check, the release runs and the hand-off.
* `power_release_2_0.rst <power_release_2_0.rst>`_: release 2.0's power
  by unit, by cell class and, for three flops, by pin, before any change
  of release 2.1.
* `release_2_1.rst <release_2_1.rst>`_: release 2.1's trials, its first
  full pass at ab5a6bb (power before and after by unit and class, the bank
  clock leads, the ECO stage, the three own checks that missed and their
  fixes on trial layouts) and the full pass at 20914b8 with STATUS[1]
  held through the hand-over cycle (sign-off, own checks, the fill bound's
  miss, tape-out and release runs).
