=====================
Step fault ECO plan
=====================

This is the plan by which release 1.1 was made, kept as the record of its
spare-cell change. Release 2.0 takes the step fault check into the sources
(``rtl/``, ``tb/``, ``tests/unit/`` and ``doc/``), so main's build and CI
no longer read the patches, the ECO stage and its configurations. They
stand in ``eco/release_1_1/`` as they are at 8a2bcae, where they run.
Release 1.1 is rebuilt from that commit as the README says, and its run
record is the release 1.1 record under ``runs/``.

The top writes back the results of all eight engines with ``u_pair0``'s
``wr_valid`` alone, and the strobes of ``u_pair1`` to ``u_pair3`` are unread.
Release 1.1 compares the four strobes in every ``clk`` cycle and sets a sticky
bit, STATUS[4] (step fault), when they differ. We make the change as a
metal-only ECO on the released top: a few spare gates and one spare scan flop
are wired to the partition pins and to the STATUS read path. No port, pin or
partition changes.

The frozen RTL, testbench and specification stay as released. The change
lives in three patches beside this plan, which ``make eco-rtl`` applies to a
copy of ``rtl/``, ``tb/`` and ``doc/`` under the build folder.

Logical change
==============

In ``tdec`` the AND and the OR of the four strobes are formed in every cycle.
When the OR is 1 and the AND is 0, the flop ``step_fault`` is set, and it
holds its value until the core reset. ``apb_regs`` takes it as bit 4 of its
``status`` input, so a STATUS read returns it in bit 4 and a write still
returns 0. Nothing else reads the flag, and the write-back still follows
``u_pair0``'s strobe. A slip of ``u_pair1`` to ``u_pair3`` therefore changes
no result. A missing ``u_pair0`` strobe stops decoding until ``rst_n``, and
an extra one while the first write of a half-iteration is pending shifts
that half-iteration's writes; the interface specification's Step faults
table gives each case as the simulations showed it.

The strobes agree in every cycle of operation, so the compare needs no
qualifier. A partition's ``wr_valid`` has only ``clk``, ``rst_n``,
``seq_start`` and ``seq_size`` in its input cone (``make eco-strobe-cone``,
with its negative case ``make eco-strobe-cone-negative``). The top drives
those four pins of all four partitions from the same nets, and every engine
has S steps (at least 5) in every half-iteration, so no partition is ever idle
while another writes. The strobes can only differ in scan shift and capture,
before the first core reset, or when a partition has failed.

Gates
=====

The spares are NAND2, NOR2, inverter, 2:1 multiplexer, buffer and scan flop
with asynchronous reset. The compare and the flag need eight gates and the
flop. The multiplexer stands in for an AND or an OR by taking its select as
one data input, which saves the inverters.

.. list-table::
   :header-rows: 1
   :widths: 28 16 8 48

   * - function
     - spare
     - count
     - net
   * - pairs high
     - NAND2
     - 2
     - ``n01 = NAND2(v0, v1)``, ``n23 = NAND2(v2, v3)``
   * - all four high
     - NOR2
     - 1
     - ``all = NOR2(n01, n23)``
   * - pairs low
     - NOR2
     - 2
     - ``o01 = NOR2(v0, v1)``, ``o23 = NOR2(v2, v3)``
   * - any high
     - NAND2
     - 1
     - ``any = NAND2(o01, o23)``
   * - strobes differ
     - MUX2
     - 1
     - ``differ = all ? n01 : any``, since ``n01`` is 0 whenever ``all`` is 1
   * - hold
     - MUX2
     - 1
     - ``D = differ ? differ : Q``, which is ``differ | Q``
   * - flag
     - scan flop
     - 1
     - ``Q`` is ``step_fault``
   * - STATUS term
     - MUX2
     - 1
     - ``term = Q ? sel : Q``, which is ``Q & sel``
   * - read register input
     - MUX2
     - 1
     - ``D4 = term ? term : old``, which is ``old | term``

Here v0 to v3 are the four ``wr_valid`` nets, ``sel`` is the read select of
STATUS (``hold_addr`` = 2 and ``hold_write`` = 0) and ``old`` is the net that
drives the D pin of ``u_apb_regs.result_data[4]`` in the released netlist.
The whole change is 3 NAND2, 3 NOR2, 4 MUX2 and one scan flop, plus the
buffers that the wiring needs (see Timing budget).

Each spare group of release 1.0.1 holds one NAND2, one NOR2, one inverter,
one MUX2, one buffer (``sg13g2_buf_4``), one scan flop and one antenna
diode. One group stands just above each partition's north pin field, at
the ``wr_valid`` pin, and the grid puts more groups 230 um further north.
No group stands in the 40 um channels between the partitions, so the
compare is split between the groups at the pins:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - stage
     - spares (nearest free one of the kind)
     - position
   * - strobe buffers
     - buffer of the groups at ``u_pair0`` and ``u_pair2``
     - at the pins
   * - pair 0 and 1
     - NAND2 and NOR2 of the group at ``u_pair1``
     - at ``u_pair1``'s pin
   * - pair 2 and 3
     - NAND2 and NOR2 of the group at ``u_pair3``
     - at ``u_pair3``'s pin
   * - all, any, differ
     - NOR2, NAND2 and MUX2 of the group at ``u_pair2``
     - at ``u_pair2``'s pin
   * - hold and flag
     - MUX2, scan flop and buffer of the nearest group whose flop is in
       ``clk``
     - the grid group 230 um north of ``u_pair2``
   * - STATUS term and read register input
     - the two MUX2 nearest the read register
     - the groups beside the APB registers
   * - diodes
     - the diode of the group of each gate that a strobe reaches
     - beside the gate

Every run between groups is then about 760 um (a pin to the next pin) or
230 um, and the flag's buffered run to the read register about 1,500 um.
The whole change is 3 NAND2, 3 NOR2, 4 MUX2, 3 buffers, one scan flop and
4 diodes, 18 spares in all.

``sel`` is found by what it computes, since net names change between runs:
every net in the first eight levels of logic after the ten ``hold_addr``
registers and ``hold_write`` is evaluated from the cells' Liberty functions
over all 2,048 values of those registers, and the one that is 1 exactly for
a read of address 2 is taken. In release 1.0.1 it is the output of a NOR2B
that feeds the STATUS terms of ``result_data[0]`` to ``result_data[3]``.
Four other NOR2B cells sit in the same cone, so the structure alone would
not tell it. If no net matches, the stage stops.

Taps
====

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - signal
     - where
     - use
   * - ``u_pair0`` to ``u_pair3`` ``wr_valid``
     - north edge pins, Metal4
     - compare inputs. ``u_pair0``'s net is the write-back strobe and gets
       only the input of the spare buffer at its pin, so that its 1.4 mm run
       to the write generator carries no new load beyond it. The other three
       pins have no load today
   * - STATUS select ``sel``
     - read logic of ``u_apb_regs``
     - STATUS term
   * - D of ``u_apb_regs.result_data[4]``
     - read data register, near the APB pins
     - net cut at the D pin and driven by the new multiplexer
   * - spare flop D and Q
     - spare scan flop in a top ``clk`` chain
     - D from the hold multiplexer. Q to the hold multiplexer and the
       flag's buffer, in addition to the next flop's scan input

Each pin is driven inside the partition by an ``sg13g2_buf_1``. The
partition's slow timing view gives 2.39 ns from its clock pin at 23 fF,
3.07 ns at 180 fF and 3.59 ns at 300 fF (clock slew 0.17 ns), so every run
longer than a few tens of microns starts at a spare buffer, or at a gate
whose own output drives the long run.

Reset and scan
==============

* The flag takes a spare flop in ``clk``, never one in ``pclk``. Its reset
  pin is already on the top's synchronized core reset, the same net that
  resets every other ``clk`` register. ``rst_n`` clears the
  flag asynchronously at its assertion, and the release is synchronous, so the
  recovery and removal checks that hold for the other top flops hold for it.
  ``presetn`` does not reach it.
* A reset in mid-block resets the four partitions' output registers on the
  same net, so the strobes fall together and the reset never sets the flag.
* The flop stays in its chain, on its clock, reset and scan enable trees, and
  only D and Q are rewired. The chain lengths do not change. In shift the flop
  passes scan data, and in capture it takes ``differ | Q`` like any other
  scan flop. After a scan test the flag holds pattern data until the next
  ``rst_n``, as every other register does.
* The flag is in ``clk`` and is read through ``result_data``, which already
  crosses to ``pclk`` behind the acknowledge. No new crossing is made.

Timing budget
=============

In the routed top of release 1.0.1 the four ``wr_valid`` pins lie at
x = 1,586.4, 2,345.3, 3,104.2 and 3,863.0 um on the partitions' north edge
(y = 2,169.2 um), and the read register ``result_data[4]`` stands at
(4,173.6, 2,797.2) um. The runs are then:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - net
     - driver
     - run
   * - ``u_pair0`` strobe, buffered
     - ``sg13g2_buf_4``
     - about 760 um to the compare at ``u_pair1``
   * - ``u_pair2`` strobe, buffered
     - ``sg13g2_buf_4``
     - about 760 um to the compare at ``u_pair3``
   * - the two pair results of each side
     - NAND2, NOR2
     - about 760 um to the combining gates at ``u_pair2``
   * - differ, hold
     - MUX2
     - about 230 um each way between the groups at ``u_pair2``
   * - flag, buffered
     - ``sg13g2_buf_4``
     - about 1,500 um to the STATUS term

OpenROAD's platform values for the kit give an average signal wire of about
2.1 ohm and 0.17 fF per micron. With the kit's slow Liberty, a single-strength
NOR2 reaches the 2.5 ns slew limit near 1,100 um of such wire and a
``buf_4`` near 2,400 um, so we keep NOR2 runs under 900 um, NAND2 and MUX2
runs under 1,200 um and each buffered run under 1,600 um.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - path
     - launch
     - capture and budget
     - estimate
   * - compare
     - partition output register, pin within 3.7 ns
     - flag D, 6.0 ns after the pin, setup included
     - buffer at the pin, 760 um, three gate levels, 760 um, about 2 ns
   * - STATUS read
     - flag Q
     - ``result_data[4]`` D, 9.7 ns less setup
     - buffer, 1,500 um, two multiplexers, about 1.5 ns
   * - scan shift
     - flag Q
     - next flop's scan input, 40 ns
     - Q carries two more loads, so the shift path is timed again
   * - hold
     - any of the above
     - 0.05 ns
     - long wires only add delay

The estimates are ours, from the kit's layer values and the partition's
timing view, and are replaced by flat timing of the ECO database in both modes
at both corners. No path needs an exception.

Verification
============

* ``make eco-bench`` and ``make eco-bench-verilator`` run every run of the
  top-level testbench on the patched copy, each ending with a read of
  STATUS[4] = 0, and then ``step_fault_tb`` with every main run's
  arguments and the two fault runs. Its monitors are live in every run:
  the strobes are compared with ``!==``, and the bench fails when the flag
  is 1 outside a forced episode, falls before the core reset, or STATUS[4]
  reads 1 outside an episode.
* The fault runs force each partition's ``wr_valid`` net for one cycle,
  high while the strobes are low and low while they are high, 11 episodes
  in all. After each fault the bench reads STATUS[4] = 1, in some episodes
  checks that the bit survives the rest of the block or ``presetn``, and
  reads 0 after an ``rst_n`` of minimum length, with an access in the first
  cycle after that reset. Three episodes of ``u_pair0`` check the outcomes
  of the Step faults table: a missing strobe left running (STATUS 0x1A, no
  transfer for twice the block's decoding time), an extra strobe while the
  first write is pending (the block output in full, its data counted) and
  one outside that window (decoded correctly).
* The sign-off bench may not reach inside the design, so the fault runs
  stand outside it, and the ECO's sign-off configuration leaves them out.
  ``make eco-fault-mutants`` holds them to the compare instead: each of 14
  mutants (each partition left out of the AND, each left out of the OR, a
  flag never set, a flag that no reset clears, a flag cleared by
  ``presetn``, STATUS[4] and STATUS[3] swapped, one strobe inverted, a
  flag stuck at 1) must fail the fault run, which passes unmutated. A
  mutant that the sign-off draws on the step check can survive the main
  runs, which force no fault.
* ``make eco-unit`` runs the register file's unit test on the patched copy
  with a 5-bit status, as the frozen test is run.
* ``make eco-equiv`` proves the ECO's routed netlist equal to the patched
  RTL, with the partitions compared at their pins, and ``make
  eco-equiv-negative`` must see the released netlist fail against the same
  RTL.
* The fault bench does not run on the ECO netlist, where the flag and the
  sequencer's nets have other names.

Physical implementation
=======================

The ECO stage (``flow/tdec/eco.tcl``, ``make eco-layout``) reads the final
DEF of release 1.0.1 and changes connections only:

* It finds the taps and the select net as above, takes the spares by
  query as in the table of Gates, takes each used gate's inputs off its
  group's tie cell and connects them, gives each gate output a new net,
  moves the read register's D pin to the new multiplexer, and connects the
  diodes.
* The new nets and every net whose pins changed (the four strobes, the
  select, the read register's old D net, the flag's Q and the tie nets)
  lose their wires and are routed again by the incremental global route
  and the detailed router, on the routing stage's layers (Metal1 to
  TopMetal1) and adjustments. Every other wire is left as drawn; the
  detailed router may move a few neighbours to clear a spacing marker,
  and the run record counts them.
* No cell is added, removed, moved or resized, so ``repair_antennas`` and
  ``repair_timing`` are not run. Each partition output that now drives a
  top gate has the spare diode of that gate's group, by the rule of the
  partition pin diodes, and the router's antenna check of the changed
  database must find nothing.
* It writes the DEF, the netlist and the list of used spares, and reports
  the worst paths through the compare and the STATUS read.

The GDS is merged again from the ECO's DEF (``make eco-gds``). The metal
fill is made again, so that it clears the new wires, and the Activ and
GatPoly fill are the released file's, shape for shape, so that no base
layer changes.

The ECO's sign-off configuration (``signoff/tdec_eco.toml``) includes the
top's body and its locked limits unchanged, reads the patched copy of the
sources, and has a ``[frozen]`` table that starts from release 1.0.1's
final DEF and keeps the base layers, the placement, the clock tree, the
pins and the outline, with goals of no cell added, removed or moved. It
judges the kit's main deck, as the top's sign-off configuration does; the
tape-out configuration of the ECO (``signoff/tdec_eco_tapeout.toml``,
``make tapeout-eco``) runs the kit's extra rules and density rules on the
same GDS.
``make signoff`` builds release 1.0.1, signs it off, and then builds the
ECO, runs its whole sign-off with ``--record`` and the own checks on the
changed top.

The released spare check (finish stage and the floorplan check) holds for
release 1.0.1's database, where every spare is unused. It does not apply to
the ECO's database, whose used spares the stage lists instead.
