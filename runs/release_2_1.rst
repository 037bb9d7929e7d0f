Release 2.1
===========

Release 2.1 is release 2.0 with less power on the same workload: the same
function, 10,737 cycles a block, ports, pins and pin order, macros,
outline, keep-out, clocks, uncertainty, OCV, port budgets and scan chains,
signed off in the same four configurations. Two RTL changes make the
saving: the partition's store entries see write data only while their
group is written, and the top's replay buffer is written in place instead
of shifting every cycle (design plan, Power on the workload).

The layouts were built from commit ab5a6bb by one ``make signoff`` in a
clean clone of main at that commit, with ``build/`` linked to an empty
folder (14:46 to 17:34). ``make release`` and ``make eco-demo`` ran on the
same build. The RTL was frozen again at ab5a6bb, the first full pass.
After it, two flow fixes for the own checks that missed were made and
tried on trial layouts (section Own checks); the clean rebuild at the
fixed commit and the release are still to run. The final layouts of this
build:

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

Not checked
-----------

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
