Release 1.1
===========

Release 1.1 adds the step check to the top as a metal-only change on the
routed and filled top of release 1.0.1: the four partitions' ``wr_valid``
strobes are compared in every ``clk`` cycle, and a disagreement sets the
sticky STATUS[4] (step fault), which only ``rst_n`` clears. The change is
made from spare cells of release 1.0.1 by the ECO stage
(``flow/tdec/eco.tcl``); the RTL, testbench and specification changes are
patches under ``eco/`` (eco/plan.rst). Ports, pins, outline, clock tree and
the partition are unchanged.

The layouts were built from commit ddef2e8 by one ``make signoff`` from a
clean checkout, with ``build/`` linked to an empty folder: release 1.0.1's
two levels, their sign-off and own checks, then the ECO, its whole sign-off
with ``--record``, its views and SDCs, its own checks and its equivalence.
``make release``, ``make handoff`` and the ECO's tape-out run followed on
that build. The layouts of both levels of release 1.0.1 came out bit for
bit those of its release build at 9bbfa66 (same checksums of the GDS and
DEF). Between ddef2e8 and the release stand only records, the fault runs on
the ECO netlist (a8f2c04), which read the built netlist, and the removal of
two pending rows (666b745 and the commit after this record's first
version).

Sign-off
--------

From the ``make signoff`` log::

    SIGNOFF PASS siso_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, faults, record
    (release 1.0.1's own checks: every one PASS, pin-grid included)
    PASS  frozen       5 of 5 items passed, 104 s
    PASS  goals        5 of 5 items passed, 0 s
            note: nets_rerouted = 137, with no bound
    SIGNOFF PASS tdec_eco: 31 passed; not applicable: rebuilt, faults, record
    flat-timing  PASS
    scan-shift   PASS
    xprop        PASS
    pair-budgets PASS
    keepout      PASS
    pin-grid     PASS
    handoff-sdc-check PASS
    Verdict: EQUIVALENT (exit 0)        (make eco-equiv)
    Verdict: NOT-EQUIVALENT (exit 1)    (make eco-equiv-negative, the released netlist)
    signoff: all steps passed

``make release`` then gave SIGNOFF PASS for ``siso_pair`` (30 passed),
``tdec`` (31 passed) and ``tdec_eco`` (32 passed). The partition was not
signed off again for release 1.1: its GDS is release 1.0.1's, and the ECO's
LVS and DRC take it as a black box that passed in the partition's run.

Frozen check
------------

``signoff/tdec_eco.toml`` starts from release 1.0.1's final DEF
(``build/tdec/final.def``) and keeps ``base_layers``, ``placement``,
``clock_tree``, ``pins`` and ``outline``:

.. list-table::
   :header-rows: 1

   * - item or figure
     - result
   * - base_layers, placement, clock_tree, pins, outline
     - 0 changes each
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 137

Spares used
-----------

The ECO stage takes 18 spares by query (the ECO stage log)::

    status select: _08912_, driven by _17707_, 2048 values checked
    eco: 18 spares used, 13 nets created, 16 nets touched

.. list-table::
   :header-rows: 1

   * - function
     - spare
     - cell
     - at (um)
   * - ``u_pair0`` and ``u_pair2`` strobe buffers
     - ``spare_pair0_0_buffer``, ``spare_pair2_0_buffer``
     - ``sg13g2_buf_4``
     - (1578.7, 2186.7), (3095.5, 2190.5)
   * - pair terms of ``u_pair0`` and ``u_pair1``
     - ``spare_pair1_0_nand2``, ``spare_pair1_0_nor2``
     - NAND2, NOR2
     - (2329.4, 2182.9), (2334.2, 2182.9)
   * - pair terms of ``u_pair2`` and ``u_pair3``
     - ``spare_pair3_0_nand2``, ``spare_pair3_0_nor2``
     - NAND2, NOR2
     - (3841.9, 2182.9), (3845.3, 2182.9)
   * - all, any, differ
     - ``spare_pair2_0_nor2``, ``spare_pair2_0_nand2``, ``spare_pair2_0_mux2``
     - NOR2, NAND2, MUX2
     - (3087.8, 2186.7), (3084.5, 2186.7), (3093.6, 2186.7)
   * - hold, flag, flag buffer
     - ``spare_grid_8_mux2``, ``spare_grid_8_flop``, ``spare_grid_8_buffer``
     - MUX2, ``sg13g2_sdfrbpq_1``, ``sg13g2_buf_4``
     - (3080.2, 2424.9), (3093.4, 2424.9), (3083.0, 2421.1)
   * - STATUS term, read register input
     - ``spare_apb_regs_2_mux2``, ``spare_apb_regs_0_mux2``
     - MUX2
     - (4145.3, 2791.5), (4180.3, 2825.6)
   * - diodes of the strobe nets
     - ``spare_pair0_0_diode`` to ``spare_pair3_0_diode``
     - ``sg13g2_antennanp``
     - beside the groups at the four pins

The flag flop stays in its chain on its clock, reset and scan enable trees;
the scan shift check on the ECO top counts 9 chains and all 33,312 scan
flops, as for release 1.0.1.

Wires added
-----------

``make eco-wires`` compares the routing of the two DEFs::

    eco wires new: 13 nets, 0.0 um before, 6890.0 um after (Metal2:79.2 Metal3:423.6 Metal4:425.5 Metal5:2180.9 TopMetal1:3780.8)
    eco wires changed: 124 nets, 75878.7 um before, 76382.5 um after (Metal2:1249.0 Metal3:15513.7 Metal4:9711.4 Metal5:46334.6 TopMetal1:3573.8)
    eco wires removed nets: 0

The 124 changed nets are the 16 whose pins changed and the neighbours that
the detailed router moved to clear its spacing markers, four clock nets
among them (up to 7.6 um longer); the clock tree's cells are unchanged. The
router ended with 0 violations, and the ECO's metal fill was made again
around the new wires with release 1.0.1's Activ and GatPoly fill kept.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - sign-off setup, slow / hold, fast (ns)
     - +1.140 / +0.032
     - +1.140 / +0.035
   * - flat timing func, setup (slow) / hold (fast) (ns)
     - +1.090 / +0.032
     - +1.090 / +0.034
   * - flat timing shift, setup (slow) / hold (fast) (ns)
     - +4.255 / +0.032
     - +4.255 / +0.034
   * - partition budgets, worst setup (slow) / hold (fast) (ns)
     - +0.224 / +0.136
     - +0.224 / +0.136
   * - power, typical corner (mW)
     - 243.53
     - 243.49

Worst paths through the new logic, from the ECO stage's own timing of the
changed database (before detailed routing's parasitics, the stage's
estimate; the sign-off run times the extracted layout and passed)::

    eco path compare slow setup 4.707 hold 2.365
    eco path compare fast setup 7.754 hold 0.884
    eco path status slow setup 6.701 hold 0.859
    eco path status fast setup 8.677 hold 0.321

The compare path runs from a partition's output register through the pin,
the buffer and three gate levels to the flag's D; the status path from the
flag through its buffer and two multiplexers to ``result_data[4]``.

Tape-out run
------------

``signoff/tdec_eco_tapeout.toml --only drc`` (two threads, 30 minutes) on
the ECO's filled GDS::

    OPEN  drc          3 of 9 items passed, 1796 s
            fail rule/AFil.g2: 6 ..., M1Fil.h: 6, M2Fil.h: 6, M3Fil.h: 6, M4Fil.h: 6, M5Fil.h: 4 [open: ...]
            note: nothing fails under the pending row tdec_eco_tapeout:drc:rule/metal1_pin_Offgrid in signoff 1.6d: remove the row if its fault is mended
    SIGNOFF PARTIAL tdec_eco_tapeout (not signed off): 0 passed; open: drc

The kit's main and extra rules found nothing; the only open items are the
keep-out windows of the pending list, as on release 1.0.1. The sign-off
command of this run no longer counts the kit's own off-grid pin shapes
inside the parity SRAMs, so that ``tool:`` row was removed. The tape-out
run of release 1.0.1's top (``signoff/tdec_tapeout.toml``, two threads, 35
minutes) was repeated on the same build and read the same: only the
keep-out windows open, and nothing under its ``metal1_pin_Offgrid`` row,
which was removed as well. A first
tape-out run on the development build (four threads, beside the top's
sign-off) was stopped by the kernel's out-of-memory killer in one of its
extra-rule parts and gave no verdict.

Verification of the change
--------------------------

* ``make eco-bench`` and ``make eco-bench-verilator``: every run of the
  top-level testbench on the patched copy, each ending with STATUS[4]
  read as 0, and the fault testbench with every main run and the two fault
  runs (11 episodes forcing each partition's strobe in turn, STATUS[4]
  read as 1, then 0 after a minimum ``rst_n`` with an access in the first
  cycle after it). Run on the development build in the session before this
  one; not rerun for this record.
* ``make eco-fault-mutants``: 14 mutants, each failing the fault run (same
  session as above).
* ``make eco-gate-fault``: both fault runs on the ECO's routed netlist
  pass; ``make eco-gate-fault-negative`` fails as it must.
* The ECO's sign-off bench, coverage and mutants passed; 7 mutants survive
  in the sign-off's draw (listed in its report), none on the step check.

Not checked
-----------

* The fault runs on the netlist are at zero delay, and the compare is
  symmetric in its inputs, so a swap of two strobes between its inputs is
  seen by neither simulation nor equivalence.
* No own check compares the used spares with the planned connections; the
  released spare check does not apply to the ECO database.
* The flag's scan path is timed by sign-off and shifted by the scan shift
  check, but no test pattern set was made for the changed capture logic.
