=============================
Corcovado-TDEC integration
=============================

``tdec`` is a hard macro of 4,238.40 x 3,231.90 um, placed in R0, with one
core clock ``clk`` (100 MHz), one APB clock ``pclk`` (50 MHz, asynchronous),
signal pins on its north and east edges and its supplies on TopMetal2. It
contains four copies of the hardened partition ``siso_pair``. These notes
give what the chip needs to place, connect, time and test it. We keep the
figures that still change (clocks, power, slack) with their sources. Ports,
streams and registers are in the interface specification.

Release 2.0 runs ``clk`` at 8.333 ns (120 MHz) and is signed off on the
same layouts at 10 ns (100 MHz) as well. What an integrator of release 1.1
must change for it, with the figures of its release build (one ``make
signoff`` from a clean checkout at 87aa145, runs/release_2_0.rst), stands
in the section Release 2.0 below. Elsewhere, unless another run is named,
figures come from the build of release 1.0.1, one ``make signoff`` from a
clean checkout at commit 9bbfa66, and the tape-out DRC run on it
(runs/release_1_0_1.rst). The layouts of release 1.0.1 rebuilt bit for bit
at ddef2e8, where release 1.1 was built (runs/release_1_1.rst).

Release 2.1 is release 2.0 with less power on the same workload and
nothing else changed at its boundary; the section Release 2.1 at the end
gives its figures and views.

Outline and keep-out
====================

* Die 4,238.40 x 3,231.90 um (13.7 mm2), routed on Metal2 to TopMetal1,
  supplies on TopMetal2.
* The southwest corner, 1,171.80 um square, is the monitor keep-out. The
  macro has no cell, wire or grid inside it, and it is an obstruction on every
  layer of the abstract. The chip may use it only for the monitor.
* The partitions stand in one row along the south edge east of the
  keep-out, the LLR banks in two rows above them.

Pins
====

The pin order of each level is written by ``make handoff`` from its
abstract (``LEVEL_pins.txt``): every signal pin with its side, layer and
centre, in order along each side, followed by a summary of its groups.
North and south are listed west to east, east and west north to south.

.. list-table:: ``tdec`` pins, west to east on the north edge and north to south on the east edge
   :header-rows: 1
   :widths: 12 12 76

   * - side
     - layer
     - groups in order
   * - north
     - Metal4
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``,
       ``test_mode``, ``scan_in[8:0]``, ``llr_valid``, ``llr_first``,
       ``llr_ready``, ``llr_size``, ``llr_f1``, ``llr_f2``, ``llr_data``
       (144), ``scan_out[8:0]``; 203 pins from x = 3,823 to 4,206 um
   * - east
     - Metal3
     - ``prdata``, ``pwdata``, ``paddr``, ``pslverr``, ``pready``,
       ``pwrite``, ``penable``, ``psel``, ``dec_data``, ``dec_last``,
       ``dec_ready``, ``dec_valid``; 92 pins from y = 3,191 to 2,237 um
   * - south, west
     -
     - none

.. list-table:: ``siso_pair`` pins
   :header-rows: 1
   :widths: 12 12 76

   * - side
     - layer
     - groups in order
   * - north
     - Metal4
     - engine 0 (``rd_data0``, ``wr_ext0``, ``wr_hard0``, ``ld_par0``),
       ``ld_valid``, ``ld_addr``, ``seq_start``, ``seq_block``,
       ``seq_half``, ``seq_last``, ``seq_size``, ``clk``, ``rst_n``,
       ``scan_en``, ``test_mode``, ``wr_valid``, engine 1 (``rd_data1``,
       ``wr_ext1``, ``wr_hard1``, ``ld_par1``); 100 pins between the parity
       banks
   * - west
     - Metal3
     - ``scan_in[1:0]``, ``west_alpha_in`` (88), ``west_beta_out`` (88),
       ``scan_in[7:2]``; 184 pins
   * - east
     - Metal3
     - ``scan_out[1:0]``, ``east_alpha_out`` (88), ``east_beta_in`` (88),
       ``scan_out[7:2]``; 184 pins at the heights of the west pins

Scan pin k of the partition lies in band k of eight from the north.

Port budgets
============

``LEVEL_budgets.txt`` (``CONFIGURATION_budgets.txt`` from release 2.0, one
for each clock) lists, for every port and mode, the input or output delay
that the level's SDC sets beside the limit of its sign-off configuration. Delays count from the mean clock arrival at the level's
registers, which the hand-off SDCs resolve into delays from the clock port
(see Hand-off views). Ports are driven by ``sg13g2_buf_4`` and load 15 fF.

.. list-table:: ``tdec``, ``func`` mode
   :header-rows: 1
   :widths: 40 12 16 32

   * - ports
     - clock
     - delay (ns)
     - notes
   * - ``llr_*``
     - clk
     - 4.0
     -
   * - ``dec_*``
     - clk
     - 5.0
     -
   * - APB (``paddr`` to ``pslverr``)
     - pclk
     - 9.0
     -
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - clk (chain 8 pclk)
     - 5.0
     - ``scan_en`` and ``test_mode`` held at 0
   * - ``rst_n``, ``presetn``
     -
     - 10.0 at most
     - asynchronous, no hold check

In ``shift`` every port has 10 ns, and ``scan_en`` is bounded to 10 ns from
the pin as an asynchronous input.

.. list-table:: ``siso_pair``, both modes
   :header-rows: 1
   :widths: 44 16 16 24

   * - ports
     - input (ns)
     - output (ns)
     - notes
   * - ``rd_*``, ``ld_*``, ``seq_*``, ``rst_n``, ``scan_en``, ``test_mode``
     - 0.0 to 6.0
     -
     -
   * - ``west_alpha_in``, ``east_beta_in``
     - -0.3 to 6.0
     -
     - padded for hold inside
   * - ``scan_in``
     - -0.3 to 6.0 (21.0 in shift)
     -
     - 1.0 ns after mid-cycle, behind the top's lock-up latches
   * - ``wr_*``, ``west_beta_out``, ``east_alpha_out``
     -
     - 6.3 (36.3 in shift)
     - leaves within 3.7 ns
   * - ``scan_out``
     -
     - 7.0 (37.0 in shift), -0.3 least
     - leaves within 3.0 ns, holds 0.3 ns

Input delays count from the partition's mean clock arrival, and an output
delay is the time that the top keeps (the period less what the partition
uses). The sign-off configuration of the partition gives the least that its
SDCs may demand, so both modes meet it. ``make pair-budgets`` holds the top
to this one set at all four placements, in both modes at both corners; the
worst margins were +0.224 ns setup and +0.136 ns hold.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - slow
     - fast
     - source
   * - ``clk`` registers of the top, mean insertion (spread)
     - 2.973 ns (0.100)
     - 1.428 ns (0.115)
     - top clock stage, placement wires
   * - ``pclk`` registers, mean insertion (spread)
     - 0.836 ns (0.008)
     - 0.382 ns (0.009)
     - top clock stage, placement wires
   * - partition clock pins
     - 1.730 to 1.781 ns
     - 0.740 to 0.793 ns
     - own port-skew check, extracted wires
   * - partition clock arrival at its registers, from its pin
     - 1.343 ns
     - 0.559 ns
     - the partition's clock figures, extracted wires
   * - bank clock lead on the mean top register
     - 1.035 to 1.290 ns
     - 0.413 to 0.489 ns
     - top clock stage, placement wires

The top's tree takes each partition clock pin as a sink with the insertion
delay of the partition's timing view, so that port registers at both levels
line up (design plan, Clocking). The chip drives ``clk`` and ``pclk`` at the
pins only. The top's port budgets count from the mean insertion at its
registers, so we expect the chip's timing of those ports to add that
insertion to its own clock arrival at the pins.

Resets
======

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own clock, which ``test_mode`` bypasses.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - reset
     - minimum low, ``clk`` cycles
     - minimum low, ``pclk`` cycles
   * - ``rst_n``
     - 8
     - 4
   * - ``presetn``
     - 8
     - 4

``llr_ready``, ``dec_valid`` and ``dec_last`` fall as soon as ``rst_n`` is
asserted, not at a ``clk`` edge, so the LLR source and the decoded output sink
must be reset whenever ``rst_n`` is asserted.

Test
====

* Nine chains on ``scan_in[8:0]`` and ``scan_out[8:0]``. Chains 0 to 7 are in
  ``clk`` and hold 4,118 to 4,123 flops each, chain 8 is in ``pclk`` and holds
  85 (scan shift simulation of the stitched netlists, design plan, Test).
* Top chain k runs through the top's own ``clk`` flops, then chain k of
  ``u_pair0`` to ``u_pair3`` (896 or 897 flops each). Each of the 24 hops
  between neighbouring partitions has a lock-up latch (``sg13g2_dllrq_1``,
  open while ``clk`` is low).
* ``func`` mode holds ``scan_en`` and ``test_mode`` at 0. ``shift`` runs
  both clocks at 25 MHz (40 ns) with ``test_mode`` held at 1. ``scan_en`` is
  timed in shift, from the pin within 10 ns, because it loads the registers
  of both clocks.
* Every SRAM port is disabled while ``scan_en`` is 1, so the banks are not
  tested through the chains. Their BIST pins are tied off.
* The spare flops sit in the chains like any other register (see Spare
  cells). In release 1.0.1 the partition's chains hold 903 or 904 flops
  each (7,229 in all), and the top's chains 0 to 7 hold 4,150 to 4,155
  flops and chain 8 holds 88, with the top's 30 spare flops in ``clk`` and
  3 in ``pclk`` (33,312 in all, scan shift simulation of the stitched
  netlists).

Spare cells
===========

Both levels carry spare cells for a change in metal alone. They stand in
groups of a two-input NAND, a two-input NOR, an inverter, a 2:1 mux, a
buffer and a reset scan flop, with two ties. At the top every group also
holds an antenna diode. The kinds, counts and places are given in the design
plan (Spare cells). Every spare's instance name begins with ``spare_``
(``spare_<place>_<n>_<kind>``, the place a control unit or the grid), so a
change finds them by name.

A change at the top uses the top's spares. The partition's spares serve a
change of the partition itself, which changes all four placements alike,
since they are one cell. A change may use:

* any spare gate, whose inputs are tied low and whose output is open;
* a spare flop, by D and Q only. Its clock, reset and scan enable stay on
  their trees, and it stays in its chain, so Q keeps the next flop's scan
  input as a load and the chain lengths do not change. A flop in ``clk``
  has the core reset, one in ``pclk`` the APB reset, and the ``pclk`` flops
  stand beside ``apb_regs``;
* at the top, the group's diode, for a new net from a partition pin. The
  top's flow places a diode beside every top gate that a partition drives,
  and a new net from a partition pin needs one beside the gate it drives.

Release 1.0.1 holds 354 spares in 59 groups in the partition and 198 in 33
groups at the top, with 118 and 66 ties and 33 diodes at the top.

Every cell stays where it stands. No spare flop's clock, reset or scan
enable is rewired, because its tree would gain a load.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - ``tdec`` supply pins
     - ``VDD`` (39 straps) and ``VSS`` (40 straps), horizontal on TopMetal2,
       8 um wide at 80 um pitch, none over the keep-out
   * - ``siso_pair`` supply pins
     - ``VDD`` and ``VSS``, 12 vertical TopMetal1 straps each, 4 um wide at
       60 um pitch, joined by the top's TopMetal2 straps
   * - feed points assumed
     - 179 a net, every second TopMetal2 strap, 400 um apart along it
   * - static drop limit
     - 3% in all, 1.5% to each level
   * - static drop, ``siso_pair``
     - 0.028% VDD, 0.025% VSS
   * - static drop, ``tdec``
     - 0.098% VDD, 0.082% VSS

Performance
===========

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - figure
     - value
     - source
   * - throughput, K = 6,144, six iterations
     - 57.2 Mbps (10,737 cycles a block at 100 MHz)
     - bench workload test
   * - power, whole macro, typical corner, bench workload
     - 243.5 mW
     - sign-off of the top
   * - of which the four partitions
     - 4 x 34.33 mW
     - sign-off of the partition
   * - top without partitions
     - 106.2 mW
     - the two above

Power is estimated from a simulation without cell delays, so glitch power
is left out.

Fill
====

The partition carries its own fill of Activ, GatPoly, Metal1 to Metal5 and
TopMetal1 (between its straps). Its metal fill stays 10 um inside its
outline, and its abstract obstructs that area on every layer it fills, which
leaves the band along the edge to the top's wiring. The top fills around the
partitions, and over them on TopMetal2 only. Nothing is filled in the
keep-out, and the top's metal fill keeps out of the 30.24 um margin along
its east edge, where the wires from ``u_pair3``'s east pins run. The
standard-cell rows of both levels are open where no logic stands (runs of
filler cells of 10 um or more are taken out), and Activ fill with poly
stripes across it fills them. The macro's fill is complete, so the chip's
fill keeps out of its outline, the east margin included: fill there took
the ``scan_out[7]`` net of ``u_pair3`` past its 300 fF limit at the bound.

Density is judged on the top's merged GDS, which holds the partitions. The
tape-out run gave these global densities:

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - rule
   * - Activ
     - 36.47%
     - 35% to 55% (AFil.g, AFil.g1)
   * - GatPoly
     - 18.41%
     - 15% or more (GFil.g)
   * - Metal1 to Metal5
     - 37.50, 37.45, 39.27, 40.47, 50.41%
     - 35% to 60% (Mn.j, Mn.k)
   * - TopMetal1, TopMetal2
     - 34.05, 43.52%
     - 25% to 70% (TM1.c and d, TM2.c and d)

The 800 um windows that overlap the monitor keep-out, which must stay empty,
miss the local minimums of 25%: six for Activ and for each of Metal1 to
Metal4, and four for Metal5 (figures in signoff/pending). At chip level
the monitor's own layout and the chip's fill around the macro decide those
windows.

The fill is in the GDS alone, so the sign-off extraction does not see it.
Its effect on timing was bounded by an extraction with the fill as ground
wires: setup and hold, port-register skew, the partition clock pins, the
partition budgets, flat timing and the electrical limits all hold at the
bound (runs/release_1_0_1.rst, Fill and timing).

Release 1.1
===========

Release 1.1 adds a step check to the top as a metal-only change on the
routed and filled top of release 1.0.1. Ports, pins, outline, clocks and the
partition are unchanged, and the partition's GDS, abstract, views and
netlist are release 1.0.1's.

* STATUS[4] (step fault) is new. It is set in any ``clk`` cycle in which the
  four partitions' ``wr_valid`` differ and stays 1 until ``rst_n``;
  ``presetn`` alone leaves it. In operation it reads 0. The interface
  specification of release 1.1 (Registers, and Step faults under Partition
  interface) gives what each kind of slip does to the streams. Software
  that reads STATUS should mask bit 4 where it only waits for bits 0 to 3,
  and treat a 1 as a reason to reset the core.
* The check uses 18 of the top's spares: 3 NAND2, 3 NOR2, 4 MUX2, 3
  buffers, one scan flop in ``clk`` (``spare_grid_8_flop``, which stays in
  its chain on its clock, reset and scan enable) and 4 antenna diodes.
  ``tdec_spares_used.txt`` in the hand-off lists them; the other spares are
  still free.
* The top's GDS, final netlist, abstract, parasitics, Liberty views and
  standalone SDCs are made again from the ECO's DEF. The pins and arcs of
  the Liberty views are those of release 1.0.1; their values move by the
  few wires that the router moved beside the new ones, and the SDCs' port
  delays moved by 0.3 ps on the release build.
* ``tdec_eco_wires.txt`` gives the routed length by layer of each new net
  and of each net whose wiring the change moved.
* A scan pattern set for release 1.0.1 needs the flag's new D logic in its
  capture; the chains and their lengths are the same.

Release 1.1's views come from its commit (see the README); on main,
``make handoff`` writes the views of the layouts that main builds.

Release 2.0
===========

Release 2.0 is a speed grade of the same block with ``clk`` at 8.333 ns
(120 MHz) in ``func``. Its ports, pins, pin order, outline, macros, keep-out,
``pclk`` and scan shift period are those of release 1.1, and its layouts
are also signed off at the mission's 10 ns (100 MHz). This section gives
what an integrator of release 1.1 must change, with the figures of release
2.0's build at 87aa145 where no other run is named.

Figures of release 2.0
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (whole sign-off runs of the release build)
     - ``clk`` 8.333 ns
     - ``clk`` 10 ns
     - runs
   * - ``siso_pair`` setup / hold
     - +0.367 / +0.049 ns
     - +0.650 / +0.049 ns
     - ``siso_pair_120``, ``siso_pair``
   * - ``tdec`` setup / hold
     - +0.687 / +0.051 ns
     - +2.254 / +0.051 ns
     - ``tdec_120``, ``tdec``
   * - ``tdec`` setup in ``shift``
     - +1.278 ns
     - +2.945 ns
     - ``tdec_120``, ``tdec``
   * - power, ``siso_pair`` / ``tdec`` with its partitions and banks
     - 41.39 / 293.79 mW
     - 34.50 / 244.92 mW
     - the same
   * - static IR drop, ``siso_pair`` / ``tdec``
     - 0.042% / 0.118%
     - 0.035% / 0.098%
     - the same
   * - throughput, 6,144-bit blocks, six iterations
     - 68.67 Mbps
     - 57.22 Mbps
     - ``tdec_120``, ``tdec`` (10,737 cycles a block)

The flat timing of both levels at 8.333 ns gives setup +0.365 ns and hold
+0.051 ns (own checks of the release build); it was not run at 10 ns.

Clocks and configurations
-------------------------

The chip runs ``clk`` at one of two periods, and every hand-off file that
depends on the period is named after the sign-off configuration of its
clock. Both are signed off on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 18 26 28 28

   * - ``clk`` in ``func``
     - configurations
     - committed constraints
     - hand-off files
   * - 8.333 ns (grade)
     - ``signoff/siso_pair_120.toml``, ``signoff/tdec_120.toml``
     - ``constraints/LEVEL_120.MODE.sdc``
     - ``LEVEL_120.MODE.CORNER.sdc``, ``LEVEL_120_budgets.txt``,
       ``LEVEL_120_throughput.txt``
   * - 10 ns (mission)
     - ``signoff/siso_pair.toml``, ``signoff/tdec.toml``
     - ``constraints/LEVEL.MODE.sdc``
     - ``LEVEL.MODE.CORNER.sdc``, ``LEVEL_budgets.txt``,
       ``LEVEL_throughput.txt``

``pclk`` stays at 20 ns and ``shift`` at 40 ns on both clocks. The layouts
are built from the grade's constraints. The GDS, abstracts, netlists,
parasitics and Liberty views are one set for both clocks (see Timing
views).

Top port budgets
----------------

The top's ports keep their absolute budgets at 120 MHz: LLR 4.0 ns, decoded
5.0 ns, APB 9.0 ns and scan 5.0 ns in ``func``, 10 ns in ``shift``. Every
bound of one ``clk`` period becomes 8.333 ns at the grade and stays 10 ns at
the mission: ``rst_n`` and ``presetn``, the crossings between ``pclk`` and
``clk``, and ``scan_en`` in shift (``constraints/tdec_120.func.sdc``,
``constraints/tdec_120.shift.sdc`` and their mission counterparts).

Partition budgets by pin group
------------------------------

The mission's one input and one output budget of the partition cannot serve
8.333 ns, so the grade sets them by pin group. Inputs give the latest
arrival, outputs the time within which the data leave, both counted from
the partition's mean clock arrival at its registers. The early arrival of
the neighbour and scan inputs stays at 0.3 ns before the edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - pin group
     - 8.333 ns
     - 10 ns
     - ``shift`` (both)
   * - ``rd_data0``, ``rd_data1``, ``rst_n``, ``scan_en``, ``test_mode``
     - in 5.0
     - in 6.0
     - as ``func``
   * - ``ld_*``, ``seq_*``
     - in 6.0
     - in 6.0
     - as ``func``
   * - ``west_alpha_in``, ``east_beta_in``
     - in 4.0
     - in 6.0
     - as ``func``
   * - ``scan_in``
     - in 5.17 (1.0 after mid-cycle)
     - in 6.0
     - in 21.0
   * - ``wr_valid``
     - out 1.5
     - out 3.7
     - out 1.5 (grade), 3.7 (mission)
   * - ``wr_ext*``, ``wr_hard*``, ``west_beta_out``, ``east_alpha_out``
     - out 3.0
     - out 3.7
     - out 3.0 (grade), 3.7 (mission)
   * - ``scan_out``
     - out 3.0, holds 0.3
     - out 3.0, holds 0.3
     - as ``func``

The figures are those of ``constraints/siso_pair_120.func.sdc``,
``constraints/siso_pair_120.shift.sdc``, ``constraints/siso_pair.func.sdc``
and ``constraints/siso_pair.shift.sdc``. ``wr_valid`` leaves within 1.5 ns,
as an output delay of 6.833 ns, because it runs furthest at the top, from
``u_pair0`` into the write head of the address generators. The derivation
is in the design plan (Partition budgets of the grade). Release 1.1 had
one input and one output budget for the partition. A top that places the
partition must now meet each group's budget, and ``make pair-budgets``
holds the four placements to them.

Test
----

* Each core chain ends in a top flop at its ``scan_out`` pin
  (``scan_end_0`` to ``scan_end_7``, ``sg13g2_dfrbpq_1`` in ``clk``), so
  ``scan_out`` changes from that flop's clock edge, and chains 0 to 7 are
  one flop longer than the flops they thread. Chain 8 in ``pclk`` has no end
  flop.
* The partition holds 8 chains of 7,229 flops in all, and the top 9 chains
  of 33,329 flops with chains 0 to 7 at 4,152 to 4,157 flops each,
  their end flops included (own scan shift check on the first full pass at
  e522cca, runs/grade_120_first_pass.rst).
* On release 2.0's build at 87aa145 the partition's eight chains hold 903
  or 904 flops each, and the top's chains 0 to 7 hold 4,152 or 4,157 flops,
  their end flops included, and chain 8 holds 88 (own scan shift check,
  runs/release_2_0.rst). The end flops are ``scan_end_0`` to
  ``scan_end_7``.
* The LLR banks decide a read that meets a write from their registered
  addresses, and their collision flops are gone (eight flops fewer). A scan
  pattern set of release 1.1 does not fit the banks' new capture logic or
  the new chain lengths.

STATUS[4]
---------

STATUS[4] (step fault) is built from the RTL and behaves as in release
1.1. The 18 spares that release 1.1's change used are spares again: the top
holds 198 spares in 33 groups with 66 ties and 33 diodes (first full pass,
runs/grade_120_first_pass.rst). ``tdec_spares_used.txt`` and
``tdec_eco_wires.txt`` are not part of release 2.0.

SRAM cycle time
---------------

The kit's Liberty and data sheet give the SRAMs no minimum cycle time, only
a 0.4 ns minimum pulse width, so timing analysis cannot check the macros'
cycle at 8.333 ns. We measured the paths from the macros' clock edge to
their read registers in its place:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - path, slow corner, 8.333 ns
     - setup slack
     - source
   * - LLR bank read, SRAM to read register
     - +0.776 ns
     - top's clock tree stage, path classes of the first full pass
   * - parity bank read, in the partition
     - +0.077 ns
     - routed partition, path classes of the first full pass
   * - partition, worst path (the parity bank read)
     - +0.067 ns
     - whole sign-off run of ``siso_pair_120``
   * - LLR bank read, closure build
     - +0.843 ns
     - routed top at 993aa9d, our own timing of the final DEF and SPEF
   * - parity bank read, closure build, with the bank clocks leading
     - +0.624 ns
     - routed partition at 993aa9d, our own timing of the final DEF and
       SPEF
   * - partition, worst path at sign-off, closure build (an LLR unit path)
     - +0.367 ns
     - whole sign-off run of ``siso_pair_120`` at 993aa9d
   * - LLR bank read, release 2.0
     - +0.890 ns
     - routed top at 87aa145, our own timing of the final DEF and SPEF
       (``scripts/path_classes.tcl``); the same path in the sign-off report of
       ``tdec_120``
   * - parity bank read, release 2.0
     - +0.620 ns
     - routed partition at 87aa145, our own timing of the final DEF and
       SPEF (``scripts/path_classes.tcl``)

The first three rows are from runs/grade_120_first_pass.rst, the next three
from runs/grade_120_closure.rst, the last two from the release build. The
partition's hand-off view of release 2.0 at the slow corner
(``siso_pair_slow_1p08V_125C.lib``) carries a minimum period on ``clk`` of
7.968 ns, 0.365 ns inside the grade's period, as its worst path (an LLR
unit path) is; the first full pass's carried 8.256 ns, set by the parity
bank read.

Parasitics
----------

Release 2.0's hand-off SPEF and the views written from it come from the
open extractor that sign-off runs, on each level's final DEF, with the
kit's nominal rules, the LEF's layer resistances and Via3 at 20 ohm. The
router's own extraction, which wrote release 1.1's, gave the partition
2.4% more wire capacitance on the same DEF (320.808 against 313.176 pF at
993aa9d, runs/grade_120_closure.rst). Every hand-off SDC of release 2.0
read with these files lies within 0.0042 ns of its sign-off run's worst
slack (``make handoff-sdc-check``).

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - configuration
     - use
   * - ``signoff/siso_pair.toml``, ``signoff/siso_pair_120.toml``
     - sign-off of the partition at 100 MHz and at 120 MHz, density off
   * - ``signoff/siso_pair.body.toml``
     - the partition's body (design, macros, files), included by both
   * - ``signoff/tdec.common.toml``
     - the top's body (design, macros, corners, files), included by the
       three below
   * - ``signoff/tdec.toml``, ``signoff/tdec_120.toml``
     - sign-off of the top at 100 MHz and at 120 MHz, the kit's extra DRC
       rules and density off
   * - ``signoff/tdec_tapeout.toml``
     - tape-out DRC of the filled top (``--only drc``), extra rules and
       density on

The partition draws no TopMetal2, so its own run cannot meet the kit's
global TopMetal2 density rule (TM2.c) whatever it fills. Its density is
judged in the top's merged GDS. A file that includes another cannot set a
key again that the included file sets, so each level's body stands in an
include of its own, and each configuration adds its locked limits, its
modes with their constraints and the deck keys. The sign-off run leaves the extra rules to the tape-out run, since
they take 93 minutes or more, and density to the filled top.

The top's shift mode has corners of its own (``shift_slow_1p08V_125C``,
``shift_typ_1p20V_25C``, ``shift_fast_1p32V_m40C``) on the kit's cell
Liberty and RC of the functional corners. The partition's Liberty is chosen
by corner name, so these corners let the shift mode read the partition's
shift views while the functional mode reads its functional ones. Each mode
lists its own three corners, and the functional ones come first.

Both levels of release 2.0 are signed off in all four configurations: its
build at 87aa145 gave SIGNOFF PASS in the whole sign-off runs of
``siso_pair_120``, ``tdec_120``, ``siso_pair`` and ``tdec`` on the same
layouts, every own check and the fill bound passed, and ``make release``
passed in all four (runs/release_2_0.rst). ``siso_pair_120`` and
``tdec_120`` sign off ``clk`` at 8.333 ns, ``siso_pair`` and ``tdec`` at
10 ns. Before it, the build of release 1.0.1 gave SIGNOFF PASS
in the whole sign-off run of each level, and every own check passed (flat timing
in both modes at both corners, port-register skew, partition clock pins,
channels, utilization, keep-out, read round trip, four-state run, scan
shift through every chain, one partition at four placements, the partition
budgets at each placement and the standalone hand-off SDCs). The tape-out
run of the filled top found nothing in the kit's main and extra rules and
met every global density rule; only the windows over the keep-out miss.
These were not checked:

* timing at the typical corner rests on the partitions' typical views, and
  power is estimated at the typical corner only;
* the fill's coupling as floating metal (it is bounded as ground);
* the SRAMs' fast views are at -55 C, the nearest the kit ships to -40 C;
* the SRAMs' cycle time at 8.333 ns, which the kit does not give (see SRAM
  cycle time);
* no scan pattern set ran on the netlist; the scan capture test loads its
  state in a unit testbench.

Hand-off views
==============

``make handoff`` writes ``build/handoff/siso_pair`` and
``build/handoff/tdec``. LEVEL stands for ``siso_pair`` or ``tdec``, and
CONFIGURATION for the sign-off configuration of a clock (``LEVEL_120`` at
8.333 ns, ``LEVEL`` at 10 ns).

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - file
     - content
     - stage and corner
   * - ``LEVEL.gds``
     - layout with kit cells, banks and (for the top) the partition merged
     - GDS merge of the final DEF
   * - ``LEVEL.lef``
     - abstract
     - top: views stage. Partition: the copy the top reads, without the 29
       slivers of its own wiring inside its pins
   * - ``LEVEL.v``
     - final netlist, with scan chains
     - finish stage
   * - ``LEVEL_slow_1p08V_125C.lib``
     - timing view, ``func`` mode
     - slow, from the slow SPEF
   * - ``LEVEL_typ_1p20V_25C.lib``
     - timing view, ``func`` mode
     - typical, from the nominal SPEF
   * - ``LEVEL_fast_1p32V_m40C.lib``
     - timing view, ``func`` mode
     - fast, from the fast SPEF
   * - ``LEVEL_shift_slow_1p08V_125C.lib``
     - timing view, ``shift`` mode
     - slow, from the slow SPEF
   * - ``LEVEL_shift_typ_1p20V_25C.lib``
     - timing view, ``shift`` mode
     - typical, from the nominal SPEF
   * - ``LEVEL_shift_fast_1p32V_m40C.lib``
     - timing view, ``shift`` mode
     - fast, from the fast SPEF
   * - ``LEVEL_slow.spef``
     - parasitics
     - nominal extraction, capacitance x 1.12
   * - ``LEVEL_typ.spef``
     - parasitics
     - nominal extraction
   * - ``LEVEL_fast.spef``
     - parasitics
     - nominal extraction, capacitance x 0.88
   * - ``CONFIGURATION.MODE.CORNER.sdc``
     - standalone constraints of one clock by mode and corner
     - ``make handoff-sdc``, from the configuration's committed SDC and
       the final DEF, parasitics and views of the corner
   * - ``LEVEL_pins.txt``
     - pin order
     - from ``LEVEL.lef``
   * - ``CONFIGURATION_budgets.txt``
     - port budgets of one clock by mode
     - from the configuration's SDCs and port limits
   * - ``CONFIGURATION_throughput.txt``
     - measured throughput at one clock
     - from the configuration's whole sign-off run, which must agree with
       its recorded figures, and the workload case

Timing views
------------

Each Liberty view is written from the level's SDC of its mode, with one
corner loaded and without the SDC's port driver, which would otherwise count
into every arc. The shift views time the scan ports at 25 MHz, with 40 ns on
``clk`` and ``pclk`` and ``test_mode`` held at 1. The top's shift views carry
setup arcs on ``scan_en``, which ``func`` holds at 0, and time ``rst_n`` and
``presetn`` against both clocks. The partition's views of both modes are
written with ``scan_en`` free, so they carry the same arcs. The top reads
the partition's views of the mode and corner that it times, in its sign-off
and in its own views.

The views are written with the grade's SDC and serve both clocks, since the
period enters none of their arcs. We wrote every view again with the
flow's timing view scripts from the mission's SDCs
(``constraints/LEVEL.MODE.sdc``) on the layouts of the first full pass
(e522cca): the top's
six views came out the same byte for byte, as did five of the partition's
six. The partition's typical ``func`` view differed in one table value by
0.01 ps. The ``minimum_period`` that a view carries comes from the
layout's own register paths and is the same under both SDCs.

Constraints
-----------

The committed SDCs count every port budget from the mean clock arrival at
the level's registers, which only the sign-off helper finds on a routed
tree. The hand-off therefore carries one SDC for each configuration, mode
and corner (``siso_pair_120.func.slow_1p08V_125C.sdc`` at 8.333 ns,
``siso_pair.func.slow_1p08V_125C.sdc`` at 10 ns and so on), in place of the
committed ones. Each begins with a comment that names its generator, the
commit and its inputs, and holds only SDC commands with literal values.

Port delays count from the clock edge at the level's clock port. A ``-max``
delay is the budget plus the late arrival at the register nearest the mean,
and a ``-min`` delay the budget plus the early arrival (taken off at
outputs), so both carry the 5% derate as in sign-off. The arrivals stand in
a comment above the port delays. The files also set propagated clocks, the
uncertainty (0.3 ns setup, 0.05 ns hold), the 5% early and late derates on
cells and nets, and on-chip variation. Recovery, removal and clock-gating
checks are settings of the timer, not of the SDC, and must be turned on.

The files serve to time a level from its own netlist and parasitics. A level
used as a macro is timed by its Liberty view. ``make handoff-sdc-check``
reads each file alone with the level's hand-off netlist and parasitics, the
partition's view at the top, and the kit's and SRAMs' Liberty. It fails on
anything but plain SDC, a file not written from its own configuration's
committed SDC, an object that matches nothing, an unconstrained endpoint,
or a worst slack more than 1% of the period from the figure of that mode
and corner in the whole sign-off run of the file's configuration. From
release 2.0 the hand-off parasitics come from the same open extractor as
sign-off's, on the same DEF, and the two slacks lie within 0.0042 ns.

Release 2.1
===========

Release 2.1 is release 2.0 with less power on the same workload. Its
function, cycles a block, ports, pins, pin order, outline, macros,
keep-out, clocks, constraints, port budgets and scan chains are those of
release 2.0, and it is signed off in the same four configurations. The
one change of function is in STATUS: STATUS[1] stays 1 in the cycle that
hands a block to the output, in which release 2.0 read neither STATUS[1]
nor STATUS[2] (Interface specification, Registers). An integrator of
release 2.0 takes new views and new power figures, and changes nothing
else. Release 2.1 is not yet released: the figures below are those of
one ``make signoff`` from a clean checkout at 20914b8
(runs/release_2_1.rst), which passed every sign-off run and own check but
the fill bound, where three partition scan outputs miss their hold budget
by up to 0.067 ns. Its fix belongs in the top's repair and a new top layout,
which may move the top's figures by a few hundredths of a nanosecond and
milliwatt.

What changed inside
-------------------

* Each partition's window and alpha stores see their write data only
  while the bank or group of four entries is written.
* The top's address generator writes its replay buffer in place under a
  clock gate per entry instead of shifting 128 stages every cycle. The
  write head, its order and the read round trip are unchanged.
* The bank clocks stand on their own early taps as before, at least as
  far ahead of their wrapper registers as in release 2.0 (0.48 to 0.58 ns
  for the LLR banks and 0.32 and 0.48 ns for the parity banks at the fast
  corner).

Figures of release 2.1
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (whole sign-off runs of the build at 20914b8)
     - ``clk`` 8.333 ns
     - ``clk`` 10 ns
     - runs
   * - power, ``tdec`` with its partitions and banks
     - 253.26 mW (release 2.0: 293.79)
     - 211.14 mW (release 2.0: 244.92)
     - ``tdec_120``, ``tdec``
   * - power, ``siso_pair``
     - 34.65 mW (41.39)
     - 28.88 mW (34.50)
     - ``siso_pair_120``, ``siso_pair``
   * - energy a block, 6,144 bits, six iterations
     - 22.66 uJ (26.29)
     - 22.67 uJ (26.30)
     - the same
   * - ``tdec`` setup / hold
     - +0.912 / +0.054 ns
     - +2.098 / +0.054 ns
     - ``tdec_120``, ``tdec``
   * - ``siso_pair`` setup / hold
     - +0.500 / +0.056 ns
     - +0.447 / +0.056 ns
     - ``siso_pair_120``, ``siso_pair``
   * - static IR drop, ``siso_pair`` / ``tdec``
     - 0.051% / 0.099%
     - 0.042% / 0.082%
     - the same
   * - throughput
     - 68.67 Mbps
     - 57.22 Mbps
     - ``tdec_120``, ``tdec`` (10,737 cycles a block)

Power is taken from the whole sustained workload at the typical corner,
with activity from a simulation without cell delays, as in release 2.0.
The power analysis counts a clock-gated flop's D pin about twice (design
plan, Power on the workload), so the saving by the kit's own energies is
smaller than these figures show. A chip-level power budget built on
release 2.0's figures can take release 2.1's in their place.

Views
-----

Every hand-off file of release 2.0 is written again by ``make handoff``,
under the same names; it ran on the build at 20914b8. The pins, their
order and the outline come from the same floorplan scripts and
constraints as release 2.0's; the netlists, parasitics and timing views
are new, since the cells inside both levels changed. The abstracts have
not been compared file by file with release 2.0's, whose build is no
longer at hand.
