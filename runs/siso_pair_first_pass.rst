Partition siso_pair: first full sign-off pass
=============================================

The partition was taken from the W = 16 netlist (28,047 cells, 7,170
registers) through floorplan, placement, clock tree, routing and finish with
``make finish-siso_pair views-siso_pair gds-siso_pair``, and the whole
sign-off was run once on the final DEF and GDS::

    signoff run signoff/siso_pair.toml -j 6 --out build/so/pair_full

A first attempt of the same run stopped after the ``slack`` group when the
machine's disk filled up (a job outside the partition flow). We started the
run again from scratch once space was back; the results below are from that
complete run, which took 22 minutes.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 719.04 x 2139.48 um, 709.44 x 2131.92 um (1.51 mm2)
   * - Placed cells (without fill)
     - 34,313, of which 1,539 clock buffers and 264 input-pin diodes
   * - Cell area, utilization
     - 0.709 mm2 of cells, 57.4 % with the parity banks
   * - Global route
     - no overflow on real tracks; 8 gcell edges beside the west and east
       metric pins use 9 tracks of the reserve that the layer adjustments
       hold back
   * - Detailed route
     - 2.15 m of wire, 286,491 vias, 0 violations
   * - Antennas
     - 109 nets bridged by the router, 0 left
   * - Clock tree
     - 7,172 sinks, 12 levels at most, fanout 8 at most, slew 76 ps at the
       typical corner
   * - Static drop
     - 0.03 % (fed over the TopMetal1 pins)
   * - Power (bench workload)
     - 34.4 mW

Timing at sign-off, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow 1.08 V 125 C
     - 1.517
     - 0.321
   * - func
     - typical
     - 2.339
     - 0.159
   * - func
     - fast 1.32 V -40 C
     - 2.801
     - 0.046
   * - shift
     - slow
     - 1.802
     - 0.341
   * - shift
     - fast
     - 2.811
     - 0.046

The worst hold paths all enter at ``west_alpha_in``, whose budget lets the
data change 0.3 ns before the clock edge. The flow's own final timing,
on the same layout, read 1.48 ns of setup at the slow corner and 0.06 ns of
hold at the fast one.

Results
-------

27 checks passed, among them slack, clocks, electrical, routing, antenna,
grid, ir, drc (density not checked), lvs, equiv, rtl and gatesim. Two failed:

``mutants``
    ::

        FAIL  mutants      1 of 2 items passed, 1316 s
              fail all: 83.333 % (at least 85), 25 of 30 caught
              note: survivor 0 (all): rtl/siso_engine.v:119: u_engine1.dummy_edge_q stuck at 0
              note: survivor 18 (all): rtl/siso_engine.v:201: u_engine1.bwd_parity[0] inverted

    Five of the 30 mutants drawn over all modules survive the bench. All of
    them sit in the engine's RTL (edge metric selection, a clock gate
    enable, one adder bit, a parity register bit, the LLR saturation bound),
    so this concerns the bench and not the layout. The control draw passed.

``record``
    ::

        ERROR record       0 of 1 items passed, 0 s
              error run: runs/signoff.csv has no row for siso_pair: run once with --record, and commit it

    The partition has never been run with ``--record``. It should be run
    once the mutant bar is met, so that the recorded row is a passing one.

Nothing in the layout failed, so the layout was not changed after this
run. The parasitics given to the top were changed afterwards, with the same
DEF (same checksum) and GDS. Each corner's SPEF is now the one extraction
with its capacitances scaled by 1.12 (slow) and 0.88 (fast), as sign-off
reads the kit's nominal rules, and the Liberty views were written again
from these files.

Unchecked
---------

- Metal density, which the sign-off DRC leaves out at this level.
- The scan chains are not flushed in simulation here. Equivalence and gate
  simulation compare the functional mode only.
- Flat timing with the top, where the hold paths at ``west_alpha_in`` and
  the scan inputs meet the neighbour partition's real launch.
