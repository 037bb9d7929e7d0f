=====================
Step fault ECO plan
=====================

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
returns 0. Nothing else reads the flag. The write-back still follows
``u_pair0``'s strobe, so the block in progress and the following blocks are
decoded and output as before.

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

The spare stage of release 1.0.1 puts one gate of each kind and one scan
flop in every group, and one group above each partition's north pin field,
whose flops are in ``clk``. Those four groups hold 4 NAND2, 4 NOR2, 4 MUX2
and 4 buffers, enough for the compare, the flag and a buffer at each pin.
The two read-path multiplexers take a group beside the APB registers, whose
flop is in ``pclk`` and stays unused.

In the routed top of release 1.0, ``sel`` exists as one net. It is the output
of a NOR2B that feeds the STATUS terms of ``result_data[0]`` to
``result_data[3]`` (the terms with ``loading`` and ``header_wait``), and it is
found by that structure, since net names change between runs. If a rebuilt
netlist has no such net, decoding it from the ``hold_addr`` and
``hold_write`` flops takes 11 more gates (7 NOR2, 3 NAND2 and one inverter).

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
     - compare inputs. ``u_pair0``'s net already runs to the write
       generator and gets a branch. The other three pins have no load today
   * - STATUS select ``sel``
     - read logic of ``u_apb_regs``
     - STATUS term
   * - D of ``u_apb_regs.result_data[4]``
     - read data register, near the APB pins
     - net cut at the D pin and driven by the new multiplexer
   * - spare flop D and Q
     - spare scan flop in a top ``clk`` chain
     - D from the hold multiplexer. Q to the hold and STATUS multiplexers, in
       addition to the next flop's scan input

Each pin is driven inside the partition by an ``sg13g2_buf_1``, closed for the
15 fF load of the partition's own constraints. Its maximum capacitance is
0.3 pF, and the partition's slow timing view gives 2.73 ns from its clock pin
at 23 fF, 3.42 ns at 180 fF and 3.94 ns at 300 fF (clock slew 0.17 ns). Each
of the three unloaded pins therefore gets a spare buffer within a few tens of
microns, and the long run starts at that buffer.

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

The four ``wr_valid`` pins lie at x = 1,586.4, 2,345.3, 3,104.2 and
3,863.0 um on the partitions' north edge (y = 2,169.7 um), so ``u_pair0`` and
``u_pair3`` are 2,276.6 um apart. In the routed top of release 1.0 the read
register ``result_data[4]`` stands at (4,166.9, 2,797.2) um. With the compare
in the channel between ``u_pair1`` and ``u_pair2``, the runs are about
1,140 um from the outer pins and 380 um from the inner ones, and the flag is
about 2,100 um (Manhattan) from the read register.

OpenROAD's platform values for the kit give an average signal wire of about
2.1 ohm and 0.17 fF per micron. A run of 1,140 um is then about 200 fF and
2.4 kohm (0.5 RC is 0.24 ns). A run of 2,300 um, about 400 fF, would pass the
0.3 pF maximum of the single-strength gates and of the partition's output
buffer, so every long run is driven by a spare buffer and no gate output
drives more than about 1.2 mm.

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
     - buffer at the pin, 1,140 um, four gate levels, about 2 ns
   * - STATUS read
     - flag Q
     - ``result_data[4]`` D, 9.7 ns less setup
     - 2,100 um with one or two repeaters, two multiplexers, about 2 ns
   * - scan shift
     - flag Q
     - next flop's scan input, 40 ns
     - Q carries more load, so the shift path is timed again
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
  STATUS[4] = 0, and the fault runs.
* The fault runs build ``step_fault_tb``, which holds ``tdec_tb`` and forces
  each partition's ``wr_valid`` net for one cycle, high while the strobes are
  low and low while they are high. After each fault the bench reads
  STATUS[4] = 1, in some episodes checks that the bit survives the rest of the
  block or ``presetn``, and reads 0 after an ``rst_n`` of minimum length, with an
  access in the first cycle after that reset.
* The sign-off bench may not reach inside the design, so the fault runs
  stand outside it. As an extra bench they would count for coverage, but the
  sign-off mutants run on a flattened copy whose partition nets have no
  names, where the fault bench does not build. The ECO's sign-off
  configuration therefore leaves them out, and ``make eco-fault-mutants``
  holds them to the compare instead: each of ten mutants (each partition
  left out of the AND, each left out of the OR, a flag never set, a flag that
  no reset clears) must fail the fault run, which passes unmutated.
* The equivalence check proves the ECO netlist equal to the patched RTL, with
  the spare flop taken as ``step_fault``.

Physical implementation
=======================
