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

Unless another run is named, figures come from the closure run, one
``make signoff`` from a clean checkout at commit 8e64ae6 (runs/closure.rst).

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

``LEVEL_budgets.txt`` lists, for every port and mode, the input or output
delay that the level's SDC sets beside the limit of its sign-off
configuration. Delays count from the mean clock arrival at the level's
registers. Ports are driven by ``sg13g2_buf_4`` and load 15 fF.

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
worst margins in the closure run were +0.205 ns setup and +0.112 ns hold.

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
     - 2.766 ns (0.122)
     - 1.318 ns (0.067)
     - top clock stage, placement wires
   * - ``pclk`` registers, mean insertion (spread)
     - 0.893 ns (0.014)
     - 0.402 ns (0.008)
     - top clock stage, placement wires
   * - partition clock pins
     - 1.227 to 1.317 ns
     - 0.522 to 0.574 ns
     - own port-skew check, extracted wires
   * - partition clock arrival at its registers, from its pin
     - 1.527 ns
     - 0.619 ns
     - the partition's clock figures, extracted wires
   * - bank clock lead on the mean top register
     - 1.074 to 1.214 ns
     - 0.435 to 0.493 ns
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
     - 0.027% VDD, 0.028% VSS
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
     - closure run, bench workload test
   * - power, whole macro, typical corner, bench workload
     - 243.7 mW
     - closure run, top
   * - of which the four partitions
     - 4 x 34.54 mW
     - closure run, partition
   * - top without partitions
     - 105.6 mW
     - the two above

Power is estimated from a simulation without cell delays, so glitch power
is left out.

Sign-off
========

Both levels are signed off: the closure run gave SIGNOFF PASS in the whole
sign-off run of each, and every own check passed (flat timing in both modes
at both corners, port-register skew, partition clock pins, channels,
utilization, keep-out, read round trip, four-state run, scan shift through
every chain, one partition at four placements, and the partition budgets at
each placement). These were not checked:

* metal density and fill at either level;
* the kit's extra DRC rules at the top, left out above 10,000 cells as a
  release run does (they gave 0 errors on the top's first whole run, on the
  layout of e0837a0);
* timing at the typical corner rests on the partitions' typical views, and
  power is estimated at the typical corner only;
* the SRAMs' fast views are at -55 C, the nearest the kit ships to -40 C.

Hand-off views
==============

``make handoff`` writes ``build/handoff/siso_pair`` and
``build/handoff/tdec``. LEVEL stands for ``siso_pair`` or ``tdec``.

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
   * - ``LEVEL_slow.spef``
     - parasitics
     - nominal extraction, capacitance x 1.12
   * - ``LEVEL_typ.spef``
     - parasitics
     - nominal extraction
   * - ``LEVEL_fast.spef``
     - parasitics
     - nominal extraction, capacitance x 0.88
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints by mode
     - as committed
   * - ``LEVEL_pins.txt``
     - pin order
     - from ``LEVEL.lef``
   * - ``LEVEL_budgets.txt``
     - port budgets by mode
     - from the SDCs and the sign-off port limits
   * - ``LEVEL_throughput.txt``
     - measured throughput
     - from the recorded figures and the workload case

The Liberty views cover ``func`` mode only. The SDCs read the sign-off
helper that places port delays at the mean clock arrival, so they need it
and a clock tree to be read as written.
