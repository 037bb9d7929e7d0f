Release 1.0.1
=============

Release 1.0.1 adds spare cells and fill to both levels, shift-mode timing
views, standalone hand-off SDCs and a tape-out configuration of the top,
on the RTL of release 1.0 (frozen at fc798f9). Its layouts were built from
commit 9bbfa66 by one ``make signoff`` from a clean checkout, with ``build/``
linked to an empty folder and the thread counts of the makefiles; the
tape-out DRC run, ``make release`` and ``make handoff`` ran on that build.
The release is the commit that adds this record. Between it and 9bbfa66
stand only records and one own check that reads the built GDS (the pin
grid check, b481805).

Sign-off
--------

``make signoff`` ran the whole sign-off of each level with ``--record``,
the hand-off SDCs and every own check::

    SIGNOFF PASS siso_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, faults, record
    OWN CHECKS on the final stage
    flat-timing  PASS
    port-skew    PASS
    channels     PASS
    utilization  PASS
    keepout      PASS
    round-trip   PASS
    xprop        PASS
    scan-shift   PASS
    one-partition PASS
    pair-budgets PASS
    handoff-sdc-check PASS
    signoff: all steps passed

The ``record`` check wrote the figures of both levels to
``runs/signoff.csv``, which this release commits (the spares moved the
top's cell area and excepted endpoints from the figures of release 1.0).
The kit's extra DRC rules and density are left to the tape-out run below,
as ``signoff/tdec.toml`` says.

.. list-table::
   :header-rows: 1

   * - figure
     - ``siso_pair``
     - ``tdec``
   * - setup slack, slow corner (ns)
     - +1.199
     - +1.140
   * - hold slack, fast corner (ns)
     - +0.044
     - +0.032
   * - synthesized cells
     - 28,045
     - 13,172
   * - placed cells (finish stage)
     - 35,153, of which 354 spares and 118 spare ties
     - 20,463, of which 198 spares, 66 spare ties and 33 spare diodes
   * - cell area (um2)
     - 718,421
     - 425,314
   * - power, typical corner (mW)
     - 34.33
     - 243.53, partitions included
   * - static IR drop
     - 0.028%
     - 0.098%
   * - throughput, K = 6,144, six iterations
     - 
     - 57.2 Mbps (10,737 cycles a block)
   * - flat timing, setup (slow) / hold (fast), func and shift (ns)
     - 
     - +1.090 / +0.032 and +4.255 / +0.032
   * - port-register skew slow / fast, partition clock pins slow / fast (ns)
     - 
     - 0.286 / 0.146, 0.050 / 0.053
   * - partition budgets, worst setup (slow) / hold (fast) (ns)
     - 
     - +0.224 / +0.136
   * - scan shift
     - 8 chains, 7,229 flops
     - 9 chains, 33,312 flops

Spare cells
-----------

Spares are added after global placement and before scan stitching, so the
outlines are unchanged (partition 719.04 x 2139.48 um, top 4238.40 x
3231.90 um) and the spare flops join the chains on their domain's clock,
reset and scan enable (doc/plan.rst, Spare cells). Counts from the finish
stages:

.. list-table::
   :header-rows: 1

   * - level
     - placed cells, release 1.0
     - placed cells, 1.0.1
     - of the function
     - spares
     - ties
     - diodes
   * - ``siso_pair``
     - 34,612
     - 35,153
     - 34,681
     - 354 (59 groups)
     - 118
     - 0
   * - ``tdec``
     - 19,687
     - 20,463
     - 20,166
     - 198 (33 groups, 30 flops in ``clk``, 3 in ``pclk``)
     - 66
     - 33

The scan shift check counts every scan flop in a chain, spare flops
included, and the floorplan check counts the spares by kind and region.
The spares moved the partition's clock insertion (slow mean 1.527 to
1.343 ns), and the first top with spares left ``u_pair0``'s ``seq`` inputs
0.033 ns and ``wr_valid`` 0.098 ns past their budgets; the top's repair now
holds partition inputs 0.35 ns inside their budget and sets each partition
output's clocked arc to its budget's arrival (c7d9a5d).

Fill and density
----------------

The project's own fill (``flow/common/fill.py``) fills each level's top
cell after the merge, with the kit's fill rule values. The kit's filler
cells are about 37% Activ and 36% GatPoly, but a row filled with them
end to end left the global Activ density at 31.8% (development build at
2c50b1f). The finish stages therefore take out runs of filler cells of
10 um or more, over the same spans in the two rows of each n-well, and the
Activ fill goes into the opened rows in pieces of up to 4.9 um on a 1.2 um
slot, with poly stripes across each piece (35896d7). The top's metal fill
keeps out of the 30.24 um margin at the east edge (2b9a304, see Fill and
timing).

.. list-table::
   :header-rows: 1

   * - level
     - filler cells taken out
     - Activ fill
     - GatPoly fill
     - Metal1 to Metal5 fill
     - TopMetal1, TopMetal2 fill
   * - ``siso_pair``
     - 3,593 (0.052 mm2)
     - 1.47%
     - 0.22%
     - 11.4, 18.6, 21.6, 20.1, 37.9%
     - 25.2%, none
   * - ``tdec``
     - 166,400 (2.415 mm2)
     - 12.34%
     - 4.00%
     - 10.3, 16.4, 15.6, 16.4, 22.5%
     - 9.9, 26.2%

Fill figures are shares of each level's outline, from the fill logs of
the release build.

The tape-out run's density deck (below) gave these global densities on the
filled top, every global rule met:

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

Every 800 um window that fails overlaps the monitor keep-out (0 to
1,171.8 um in x and y), which must stay empty; the others pass. The two
windows at x = 800 um are about half keep-out and half ``u_pair0`` and its
channel.

.. list-table::
   :header-rows: 1

   * - rule (minimum 25%)
     - windows that fail
     - coverage
   * - AFil.g2, Activ
     - 6
     - 0.0, 1.2, 1.7, 2.8, 19.4, 19.5%
   * - M1Fil.h
     - 6
     - 0.0, 1.6, 1.7, 3.2, 22.5, 22.6%
   * - M2Fil.h
     - 6
     - 0.0, 2.2, 2.3, 4.4, 19.2, 19.3%
   * - M3Fil.h
     - 6
     - 0.0, 2.2, 2.3, 4.4, 20.4, 20.9%
   * - M4Fil.h
     - 6
     - 0.0, 2.2, 2.3, 4.4, 19.8, 21.3%
   * - M5Fil.h
     - 4
     - 0.0, 2.2, 2.3, 4.4%

Before the rows were opened (development build at 2c50b1f, with an
earlier fill), the global Activ density was 31.84% and 8 Activ windows
failed.

Fill and timing
---------------

The extraction that sign-off runs reads the DEF, so it cannot see fill
added to the GDS alone. We bound the fill's effect by an extraction of each
level's final DEF with every metal fill shape as a wire of VSS (``make
fill-bound``), which couples more than floating fill. On the release build
the bound raised the partition's total net capacitance by 13.5% and the
top's by 14.2%.

On the first build with fill, the sign-off timing at the bound failed one
item, the 300 fF limit of the partition's output buffer::

    FAIL  electrical   17 of 19 items passed, 180 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pair3/scan_out[7] 320 fF (at most 300)

That net leaves ``u_pair3``'s east edge and runs north for 2 mm in the
30.24 um margin between the core and the die's east edge, where the top's
fill stood beside it (+62% at the bound). The top's metal fill now keeps
out of that margin (2b9a304), and the net stays at its unfilled 249 fF at
the bound.

.. list-table::
   :header-rows: 1

   * - item, release build
     - without fill
     - at the bound
   * - partition sign-off setup / hold (ns)
     - +1.199 / +0.044
     - +0.953 / +0.038
   * - top sign-off setup / hold (ns)
     - +1.140 / +0.032
     - +0.684 / +0.059
   * - sign-off electrical, both levels
     - pass
     - pass
   * - flat timing, func, setup (slow) / hold (fast) (ns)
     - +1.090 / +0.032
     - +0.604 / +0.054
   * - flat timing, shift, setup (slow) / hold (fast) (ns)
     - +4.255 / +0.032
     - +3.849 / +0.054
   * - port-register skew slow / fast (ns, limit 0.6)
     - 0.286 / 0.146
     - 0.211 / 0.183
   * - partition clock pins slow / fast (ns, limit 0.1)
     - 0.050 / 0.053
     - 0.051 / 0.060
   * - partition budgets, worst setup (slow) / hold (fast) (ns)
     - +0.224 / +0.136
     - +0.118 / +0.045

The bound's figures come from ``make own-checks-fill-bound`` and from the
sign-off command's timing group run on the bound's DEF of each level, with
the partition's views of both modes written from the bound's parasitics::

    signoff run signoff/siso_pair.toml --only timing -D pair_def=build/siso_pair/fill_bound.def
    signoff run signoff/tdec.toml --only timing -D top_def=build/tdec/fill_bound.def -D pair_views=build/siso_pair/fill_views
    SIGNOFF PARTIAL siso_pair (not signed off): 8 passed
    SIGNOFF PARTIAL tdec (not signed off): 8 passed

Tape-out DRC run
----------------

``signoff/tdec_tapeout.toml`` includes the top's body and turns on the kit's
extra rules and density. It ran once on the filled top of the release build
with ``--only drc``, four threads and a patience of 4, in 109 minutes. The
deck was split into its main rules in three parts (front end, wells, back
end), its extra rules in six parts and its density rules, and the log shows
each ran to its end::

    IHP-SG13G2 KLayout DRC runset output at: .../drc/front.lyrdb
    IHP-SG13G2 KLayout DRC runset output at: .../drc/wells.lyrdb
    IHP-SG13G2 KLayout DRC runset output at: .../drc/back.lyrdb
    IHP-SG13G2 Klayout DRC maximum runset output at: .../drc/extra0.lyrdb   (and extra1 to extra5)
    IHP-SG13G2 Klayout DRC Density runset output at: .../drc/density.lyrdb
    KLayout DRC run for maximum ruleSet completed in 4523.56 seconds        (the longest of the six)
    KLayout DRC run for density table completed in 1509.04 seconds
    FAIL  drc          3 of 10 items passed, 6527 s
            fail rule/metal1_pin_Offgrid: 2048 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (4050.92, 1859.94) in tdec, ...
            fail rule/AFil.g2: 6 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' ... [open: ...]
            fail rule/M1Fil.h: 6 ..., M2Fil.h: 6, M3Fil.h: 6, M4Fil.h: 6, M5Fil.h: 4 [open: ...]
    SIGNOFF FAIL tdec_tapeout (not signed off): 0 passed; failed: drc

The extra rules and the front-end and well rules found nothing. The density
items are the keep-out windows of the pending list. The 2,048 off-grid
markers lie inside the eight parity SRAMs of the partitions: the kit's GDS
of ``RM_IHPSG13_1P_1024x16_c2_bm_bist`` draws 641 Metal1 pin shapes off the
5 nm grid (zero-area shapes such as (134.466, 49.29)), 256 markers to each
placed macro. The partition's own sign-off and the top's whole run leave the
kit's macros unchecked inside, but this run took the back-end rules in
tiled flat mode, which gives the markers the top cell, so they count against
the top. The item stands in ``signoff/pending`` as a fault of the sign-off
command (``tool:``), and ``make pin-grid`` stands in for it::

    PASS pin grid 8/2: 0 of 347700 shapes outside the kit's macros off the 0.005 um grid; inside the macros' own cells (RM_IHPSG13_1P_1024x16_c2_bm_bist) 641 of 19831
    PASS pin grid 8/2: 0 of 1611958 shapes outside the kit's macros off the 0.005 um grid; inside the macros' own cells (RM_IHPSG13_1P_1024x16_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist) 1671 of 71763

``make pin-grid-negative`` fails on a pin shape added 1 nm off the grid. The
development build's tape-out run at 2c50b1f did not report these markers.

Shift-mode views
----------------

Both levels write ``shift`` views at the slow, typical and fast corners, a
session each, as the ``func`` views are written (5d334ca). The top's shift
mode reads the partition's shift views through corners of its own
(``shift_slow_1p08V_125C`` and the two others) on the kit's cell Liberty
and RC of the functional corners (5f3347e). The worst shift paths at the
partition pins were the same before and after, since the functional views
were already written with ``scan_en`` free:

.. list-table::
   :header-rows: 1

   * - path (top's sign-off, shift mode)
     - before (functional views)
     - after (shift views)
   * - scan hop into a partition, setup (slow) / hold (fast)
     - 17.215 / 0.834 ns
     - 17.215 / 0.834 ns
   * - hop out to the lock-up latch
     - 17.926 / 0.355 ns
     - 17.926 / 0.355 ns
   * - ``scan_en`` at the partition pins, within its 10 ns bound
     - 6.208 ns
     - 6.208 ns

Standalone hand-off SDCs
------------------------

``make handoff-sdc`` writes each level's SDC by mode and corner with every
port delay in plain SDC, resolved from the routed tree, and ``make
handoff-sdc-check`` reads each one alone with only hand-off files and the
kit's and SRAMs' Liberty. On the release build every one of the 12 files
matched every object, constrained every endpoint and gave a worst slack
within 1% of the period of the sign-off figure:

.. list-table::
   :header-rows: 1

   * - level, mode
     - largest difference to sign-off, setup / hold (ns), over three corners
   * - ``siso_pair`` func
     - -0.007 / -0.016
   * - ``siso_pair`` shift
     - -0.007 / -0.016
   * - ``tdec`` func
     - -0.076 (typical) / -0.009
   * - ``tdec`` shift
     - -0.049 / -0.009

``make handoff-sdc-check-negative`` fails on an SDC that calls the sign-off
helper, a wrong delay, an unbounded scan enable and a missing port.

Release and hand-off
--------------------

Both release runs (``make release``, the release bars of the sign-off
command on the built layouts) passed, in 60 minutes::

    SIGNOFF PASS siso_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdec: 31 passed; not applicable: frozen, rebuilt, faults

The ``record`` check passed in the release runs against the figures that
``make signoff`` recorded. ``make handoff`` then wrote ``build/handoff/siso_pair``
and ``build/handoff/tdec``: GDS, LEF, Liberty of both modes at the three
corners, netlist, SPEF at three corners, the standalone SDCs by mode and
corner, pin order, port budgets and throughput.

Not run or not met
------------------

* The 800 um windows that overlap the monitor keep-out fail the local
  density minimums (AFil.g2, M1Fil.h to M5Fil.h), since the keep-out must
  stay empty; they stand in ``signoff/pending`` with their coverage.
* The tape-out run's ``metal1_pin_Offgrid`` item counts the kit's own
  pin shapes inside the parity SRAMs; it stands in ``signoff/pending`` as
  a fault of the sign-off command, with ``make pin-grid`` in its place.
* The fill bound counts fill as ground; the floating fill's own coupling
  was not extracted.
* Timing at the typical corner rests on the partitions' typical views, and
  power is estimated from a simulation without cell delays.
