Release 1.0.1: development build
================================

Release 1.0.1 adds spare cells and fill to both levels, shift-mode timing
views, standalone hand-off SDCs and a tape-out configuration of the top. It
is not released. This record gives the runs of its development build
(``build/`` of the working repository, RTL frozen at fc798f9) and what is
still open. No ``make signoff`` from a clean checkout has been run on it.

Spare cells
-----------

Spares are added after global placement and before scan stitching, so the
outlines are unchanged (partition 719.04 x 2139.48 um, top 4238.40 x
3231.90 um) and the spare flops join the chains on their domain's clock,
reset and scan enable (doc/plan.rst, Spare cells). Counts from the finish
stages at c7d9a5d:

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - of the function
     - spares
     - ties
     - diodes
   * - ``siso_pair``
     - 35,153
     - 34,681
     - 354 (59 groups)
     - 118
     - 0
   * - ``tdec``
     - 20,463
     - 20,166
     - 198 (33 groups)
     - 66
     - 33

The spares moved the partition's clock insertion (slow mean 1.527 to
1.343 ns), so the top's tree and repair came out differently. The first top
with spares left ``u_pair0``'s ``seq`` inputs 0.033 ns past their budget and
``wr_valid`` 0.098 ns past its budget in the partition budget check::

    FAIL pair budgets func slow u_pair0 wr: setup -0.098 ns at wr_valid, hold 0.977 ns at wr_hard1
    FAIL pair budgets func slow u_pair0 seq: setup -0.033 ns at seq_size[2], hold 2.526 ns at seq_size[4]

The top's repair now holds partition inputs 0.35 ns inside their budget,
since the diodes at the partition pins and the extracted wires add about
0.2 ns after repair, and sets each partition output's clocked arc to its
budget's arrival for the repair (c7d9a5d). The budgets then passed with
+0.348 ns setup and +0.117 ns hold.

Sign-off of the development build
---------------------------------

Whole runs of ``signoff/siso_pair.toml`` and ``signoff/tdec.toml`` in their
own output folders, on six threads, before fill:

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - verdict
     - setup / hold (ns)
   * - ``siso_pair``
     - 58bbac8
     - SIGNOFF PASS, 30 passed
     - +1.199 / +0.044
   * - ``tdec``
     - c7d9a5d
     - SIGNOFF FAIL, 30 passed, ``record`` failed
     - +1.081 / +0.037

The top's ``record`` check failed on figures that moved with the spares
(``excepted_endpoints`` 10,258 against 10,126 recorded); the figures are
recorded again by the next ``make signoff``. The top was then routed again
with the partition's metal fill obstructed in its abstract, which took the
top's hold cells from 521 to 763. The partition with its fill (2c50b1f) and
that top then gave::

    SIGNOFF PASS siso_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL tdec (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
            fail cell_area_um2: 4.2531e+05, recorded as 4.142e+05 (within 8.28e+03)
            fail excepted_endpoints: 10258, recorded as 10126 (within 0.02)

The top's setup slack is +1.140 ns, hold +0.032 ns, power 243.5 mW; every
check but the figure record passes, ``levels`` included.

Fill and density
----------------

The project's own fill (``flow/common/fill.py``) fills each level's top
cell after the merge. On the development build (529e782):

.. list-table::
   :header-rows: 1

   * - layer
     - partition fill (% of its outline)
     - top fill (% of its outline)
   * - Activ
     - 0.84
     - 2.59
   * - GatPoly
     - 0.01
     - 0.03
   * - Metal1 to Metal5
     - 11.4, 18.6, 21.6, 20.1, 37.9
     - 10.7, 16.8, 16.0, 16.8, 23.0
   * - TopMetal1
     - 25.2
     - 10.2
   * - TopMetal2
     - none
     - 26.6

The kit's density deck, run by hand on a filled top of the same fill script
(not the sign-off's run), gave these global densities: Activ 31.84%
(minimum 35%), GatPoly 21.24%, Metal1 to Metal5 38.0, 37.8, 39.7, 40.9 and
50.9%, TopMetal1 34.3%, TopMetal2 43.9%. Every metal meets its global rule.
Activ does not: the standard-cell rows are filled end to end with filler
cells, which carry no Activ, so Activ fill can go only outside the rows.
Meeting the rule needs the rows cleared of filler cells where no logic
stands, so that Activ fill can go there. That is a change of the finish
stages that has not been made.

The tape-out run of ``signoff/tdec_tapeout.toml`` (``--only drc``, four
threads, 46 minutes) on this filled top ran the main deck, the extra rules
in five parts and the density deck; its log shows them::

    IHP-SG13G2 Klayout DRC maximum runset output at: .../drc/extra0.lyrdb
    IHP-SG13G2 Klayout DRC Density runset output at: .../drc/density.lyrdb
    OPEN  drc          3 of 10 items passed, 2755 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/AFil.g2: 8 of '... Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
            fail rule/M1Fil.h: 6 of ..., M2Fil.h: 6, M3Fil.h: 6, M4Fil.h: 6, M5Fil.h: 4
    SIGNOFF PARTIAL tdec_tapeout (not signed off): 0 passed; open: drc

The main and extra rules found nothing. Every local window that fails
overlaps the monitor keep-out (0 to 1,171.8 um in x and y), which must stay
empty; their coverage stands in the pending list. The global Activ rule
fails as above.

Fill and timing
---------------

The extraction that sign-off runs reads the DEF, so it cannot see fill
added to the GDS alone. We bound the fill's effect by an extraction of each
level's final DEF with every fill shape as a wire of VSS (``make
fill-bound``): grounded fill couples more than floating fill. On a
100 x 100 um sample the extraction counted VSS wires in full, a DEF fill
section at about half and obstructions not at all.

On the release 1.0 layouts with the first development fill, the bound
failed three items: the partition clock pins 0.126 ns apart at the slow
corner (limit 0.1, from the top's fill), ``u_pair0``'s ``wr_valid`` 0.239 ns
past its budget, and 308.2 fF on ``u_pair3/scan_out[6]`` (limit 300 fF).
With the same fill entered as floating metal the clock pins passed
(0.094 ns) and the budget still failed (-0.117 ns).

.. list-table::
   :header-rows: 1

   * - item (release 1.0 layouts)
     - without fill
     - at the bound
   * - partition setup / hold (ns)
     - +1.256 / +0.030
     - +0.754 / +0.046
   * - top setup / hold (ns)
     - +1.016 / +0.049
     - +0.600 / +0.066
   * - flat setup / hold (ns)
     - +0.999 / +0.048
     - +0.474 / +0.057
   * - port-register skew slow / fast (ns)
     - 0.280 / 0.124
     - 0.259 / 0.129
   * - partition clock pins slow / fast (ns)
     - 0.090 / 0.052
     - 0.126 / 0.069
   * - budget margin setup / hold (ns)
     - +0.205 / +0.112
     - -0.239 / +0.007

On the development build with spares, the budget margins of c7d9a5d and
the committed fill (529e782), every own check holds at the bound (``make
fill-bound own-checks-fill-bound``):

.. list-table::
   :header-rows: 1

   * - item (development build at the bound)
     - slow
     - fast
   * - flat timing, func, setup / hold (ns)
     - +0.283 / +0.236
     - +3.036 / +0.054
   * - flat timing, shift, setup / hold (ns)
     - +3.849 / +0.236
     - +7.517 / +0.054
   * - port-register skew (ns, limit 0.6)
     - 0.211
     - 0.183
   * - partition clock pins (ns, limit 0.1)
     - 0.051
     - 0.060
   * - partition budgets, setup / hold (ns)
     - +0.118 / +0.170
     - +0.760 / +0.045

The worst flat setup path at the bound runs from ``u_pair3``'s last chain
flop to the ``scan_out[7]`` port. The sign-off command's own timing at the
bound (``--only timing`` with the bound's DEF and views) has not been run
on this build, so the 300 fF limit on ``u_pair3/scan_out[6]`` that failed
on the release 1.0 layouts is not yet judged here.

Not run or not met
------------------

* ``make signoff`` from a clean checkout, ``make release`` and ``make
  handoff`` of release 1.0.1;
* the global Activ density (31.84% against 35%);
* the sign-off command's timing and electrical checks at the fill bound on
  the development build.
