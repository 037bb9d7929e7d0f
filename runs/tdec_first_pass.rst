Top tdec: first full sign-off pass
==================================

The top was built from its synthesized netlist (13,184 cells, the partition
as a black box) and the partition's routed views (abstract, Liberty at the
slow and fast corners, clock figures and GDS) with::

    make synth-tdec place-tdec pair-view-tdec gds-tdec picture-tdec

which runs floorplan, placement, scan, clock tree, antenna diodes, routing,
fill and the GDS merge, each stage from the DEF of the one before. The whole
sign-off was then run once on the final DEF and GDS::

    signoff run signoff/tdec.toml -j 4 --out build/so/tdec_full

Between layouts we ran only ``--only slack,electrical,clocks``; the figures
below the layout table come from the last of those, on the same layout as
the full run.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 4238.40 x 3231.90 um, keep-out 1171.80 um square in the south-west
   * - Cells (without fill)
     - 19,859, of which 743 hold cells added after the tree (456 of them on
       bank pins), 621 partition-pin diodes and 24 lock-up latches
   * - Scan
     - 24 lock-up latches on the hops between partitions; scan enable tree of
       629 buffers in 4 levels (placement had left chains up to 20 deep)
   * - Clock tree, clk
     - 4,278 top registers at 2.43 ns mean insertion (slow), spread 0.12 ns;
       1.22 ns (fast), spread 0.10 ns
   * - Partition clock pins
     - 0.925 to 0.962 ns (slow, 0.037 apart), 0.529 to 0.544 ns (fast, 0.015
       apart); one buffer in front of ``u_pair3/clk`` levels the fourth pin
   * - Port registers of both levels
     - partition pins plus its insertion (1.461 ns slow, 0.641 ns fast from
       its clock figures) against the top's mean: 0.026 ns apart (slow),
       0.038 ns (fast)
   * - Bank clocks
     - 0.38 to 0.49 ns ahead of their wrapper registers at the fast corner,
       0.97 to 1.16 ns at the slow one
   * - Global route
     - one gcell edge, above ``u_pair1``'s north pin field, uses one track of
       the reserve that the layer adjustments hold back; no overflow on real
       tracks
   * - Detailed route
     - 0 router markers, 0 antenna violations

Timing at sign-off, worst slack in ns (5% OCV, extracted wires, the
partition by its Liberty views):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow 1.08 V 125 C
     - 1.639
     - 0.234
   * - func
     - typical
     - 3.024
     - 0.106
   * - func
     - fast 1.32 V -40 C
     - 3.643
     - 0.041
   * - shift
     - slow
     - 4.971
     - 0.234
   * - shift
     - fast
     - 8.046
     - 0.041

TNS is 0 in every mode and corner. The worst setup path is a bank's read
select into the network register (``u_bank7.b_select_q`` to
``u_bank_net.rd_out_q[0]``); the worst hold path is an LLR input into the
input stage (``llr_data[69]`` to ``u_llr_input.par_q[45]``), whose budget lets
it change right at the clock edge.

Results
-------

The run took 127 minutes, most of them in the DRC decks (six of extra
rules, each on one core for up to 93 minutes). It ended ``SIGNOFF FAIL``
with 21 groups passed: lock, design, size, antenna, grid, placement,
crossings, routing, electrical, parasitics, slack, corners, coverage,
exceptions, constrained, clocks, sdc, bench, macros, gatesim and goals
(57.2 Mbps). Frozen, rebuilt and faults do not apply. These failed or could
not run:

``drc``
    ::

        FAIL  drc          3 of 4 items passed, 6918 s
              fail rule/metal1_pin_Offgrid: 2048 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (4045.91, 1859.94) in tdec, ...
              note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
              note: density was not checked

    Every marker lies at y 1859.34 to 1859.94 um, from x 1218 to 4201 um:
    the pin shapes of the kit's cell ``RM_IHPSG13_1P_BLDRV`` inside the
    parity banks of all four partitions. The top takes the partition's GDS
    as it stands. The partition's own run treats that bank as a black box
    and passes; the top's run black-boxes only the banks placed at its own
    level, so it checks the kit's bank layout one level down. All other
    rules, the six decks of extra rules, the front-end tables and the wells
    gave 0 errors.

``structure``
    ::

        FAIL  structure    6 of 7 items passed, 17 s
              fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1], penable
              note: latches that are listed: 24

    The byte-address bits and ``penable`` are unread by design (32-bit
    registers; an access is taken on ``psel`` and ends on ``pready``). They
    are now listed under ``[[allow]]`` with that reason, and ``--only
    structure`` then passed, 7 of 7 items. The 24 lock-up latches are listed
    and were accepted.

``power`` and ``ir``
    ::

        ERROR power        0 of 1 items passed, 254 s
              error run: the bench does not build: %Error-FUNCTIMECTL: tb/tdec_tb.sv:776:21: Functions cannot invoke tasks (IEEE 1800-2023 13.4)

    The testbench in the working tree at that moment did not build in
    Verilator, so no workload ran and neither power nor the static drop was
    measured. Nothing in the layout is involved. Once the bench built again
    (the full run's own ``bench`` then passed, 16 of 16), ``--only power,ir``
    on the same layout passed: 106 mW on the workload at the typical corner
    (75 mW of it in the macros, the partitions by their Liberty views, so an
    estimate), 100% of pins annotated, and a static drop of 0.054% on VDD and
    0.061% on VSS against the 1.5% share of the top, fed at 179 points a net
    (every second TopMetal2 strap, 400 um apart, none over the keep-out).

``equiv``
    ::

        FAIL  equiv        5 of 6 items passed, 426 s
              fail macros: 32 of 3588 macro inputs differ from the synthesised netlist: u_pair0/scan_in[0], u_pair0/scan_in[1], ...
              note: compared only with scan_en = 0
              note: 24 registers of the final netlist have no partner: scan_lockup_u_pair0_0, ...

    The 32 inputs are the partitions' scan inputs, which the stitching
    rewires from the synthesized ties to the chains and the lock-up latches.
    With ``scan_en`` held at 0 no partition reads them (its own equivalence
    is proved in that mode), but the check compares macro inputs as they
    stand. A second ``[[inserted]]`` entry now holds ``u_pair*/scan_in*`` at
    0 in both netlists, with that reason; ``--only equiv`` then passed, 6 of
    6 items. Naming the pins under ``ports`` instead is refused (they are no
    ports of the netlist).

``rtl``
    ::

        FAIL  rtl          4 of 6 items passed, 6017 s
              error registers: 10 of 4363 registers' next states are undecided, with differences elsewhere: u_qpp_agen.head_word_q[0], ...
              fail macros: 32 of 3588 macro inputs differ from the RTL: u_pair0/scan_in[0], ...

    The same rewired scan inputs. The ten undecided address registers rest
    on random runs, which the differences at the partition inputs spoiled.
    With the partition scan inputs held at 0, ``--only rtl`` passed, 6 of 6
    items.

``lvs``
    ::

        ERROR lvs          11 of 12 items passed, 676 s
              error inside/siso_pair: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

    Eleven of the twelve items passed; the one left is the inside of the
    partition, which is taken as clean only once its own sign-off passes on
    the same GDS. Its whole run failed on mutants and its missing recorded
    row, so this item waits for it.

``mutants``
    ::

        FAIL  mutants      1 of 2 items passed, 7635 s
              fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent, 2 set aside)
              note: survivor 3 (all): rtl/siso_engine.v:71: u_pair3.u_engine1.start_d2 stuck at 0 ...

    A matter of the bench, not of the layout; the survivors sit in the
    engines, the sequencer, the tail unit and the address generator.

``levels`` and ``record``
    ::

        FAIL  levels       0 of 1 items passed, 0 s
              fail siso_pair: no run of its own has judged this GDS
        ERROR record       0 of 1 items passed, 0 s
              error run: runs/signoff.csv has no row for tdec: run once with --record, and commit it

    The partition's GDS was written again after its own whole run, so no
    run has judged the GDS that the top merged. The top has no recorded row
    yet; it is written by a recorded run once the other items pass.

Fixes on the way
----------------

The runs with ``--only`` between layouts, and the router's own report,
found four faults, each mended before the full run:

.. list-table::
   :header-rows: 1

   * - Found
     - Cause
     - Fix
     - After
   * - ``port_buffers``: 69 ports meet logic with no buffer
     - placement buffered no ports
     - a buffer on each switching port at placement
     - electrical 19 of 19
   * - hold -0.0007 ns at the fast corner, ``llr_data[67]`` to
       ``u_llr_input.par_q[43]``
     - 0.1 ns of hold margin after the tree left too little once extracted
     - margin 0.12 ns
     - hold +0.041 ns
   * - clock slew 289 ps at the typical corner on 5 latch clock pins
     - the channels were blocked, so one leaf net ran 2 mm down a channel
     - the channels' blockages turned soft before the tree: each latch gets
       a leaf buffer beside it
     - clocks 16 of 16
   * - 2 to 3 router markers (Metal4 spacing) at ``wr_ext1[7]`` of three
       partitions
     - the partition's abstract keeps a sliver of its own wiring inside that
       pin (and 28 others), which the router takes as foreign metal
     - the top reads a copy of the abstract without the 29 slivers, also
       named to sign-off
     - 0 markers

The partition's four clock pins first came out 0.19 ns apart at the slow
corner, ``u_pair3`` early. A buffer in front of that pin, sized by trial,
brought them to 0.037 ns.

Pending rows proposed at the time
---------------------------------

Both rows below were dropped once the partition's run passed, since nothing
fails under them any more.

::

    tdec:lvs:inside/siso_pair  the partition's own sign-off has not passed (mutants 25 of 30, no recorded row), so its inside is not taken as clean
    tdec:mutants:all         19 of 30 drawn mutants caught in the top's full run (63.3%, bar 85%); survivors in engine, sequencer, tail unit and address generator logic
    tdec:levels:siso_pair    the partition's GDS merged at the top was written after the partition's own whole run, so no run of its own has judged it
    tdec:record:run          runs/signoff.csv has no row for tdec; written by a recorded run once the other items pass
    tdec:drc:rule/metal1_pin_Offgrid  2048 markers, all in the pin shapes of the kit's RM_IHPSG13_1P_BLDRV cell inside the partitions' parity banks, which the top's run checks one level down while the partition's run black-boxes them

The structure, equiv and rtl items are mended in the configuration, and
power and ir passed once the bench built, so they need no row.

Unchecked
---------

- Flat timing across both levels was not part of this run; the project's
  own check ran afterwards (see below).
- The partition's typical view is written by the top's flow from the
  partition's slow-corner parasitics, since the partition ships slow and
  fast views only. Typical-corner timing and the top's clock slew rest on
  it.
- The scan chains were not flushed in simulation within this run; the
  project's own scan shift check ran afterwards (see below).
- A bank clock lead aimed at 0.65 ns at the fast corner (in place of 0.45)
  was tried at the clock tree stage only: 377 hold cells, 118 of them on
  bank pins, against 743 and 456, with slow-corner setup at 0.94 ns on
  estimated wires. It was not routed.

After the run
-------------

The items above that were mended in the configuration were run again with
``--only`` on the same layout: structure 7 of 7, equiv 6 of 6, rtl 6 of 6,
power and ir as given. The testbench had since gained tests for its
surviving mutants, and CI's mutant run at f94e76a passed both bars at the
top (27 of 30 over all modules, 15 of 20 in control logic).

The partition's whole run on the GDS that the top merges then gave SIGNOFF
PASS, 29 checks passed. With that run in place the top's ``--only lvs,levels``
passed (lvs 11 of 11, the partition taken as clean from its passing run;
levels 1 of 1), and ``--only drc`` passed 3 of 3 with the partition
black-boxed, so the 2,048 markers in the kit's bank cell inside the
partitions no longer count. That DRC run left out the kit's extra rules (a
copy of the configuration with ``extra_rules = false``, to fit the session);
the six extra-rule decks had already given 0 errors in the whole run above. A recorded run of the top with ``--only
size,bench,placement,routing,slack,power,exceptions,goals`` wrote its row to
runs/signoff.csv (setup +1.639 ns, hold +0.041 ns, 106 mW, 57.2 Mbps).

The project's own checks on both routed levels (``make own-checks``, 56 s):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func, slow and fast
     - setup +1.480 ns, hold +0.014 ns, TNS 0
   * - flat timing, shift, slow and fast
     - setup +3.510 ns, hold +0.014 ns, TNS 0
   * - hold between neighbour partitions (fast)
     - edge metrics 0.594 ns and more, scan hops into the lock-up latches
       0.093 ns and more
   * - skew at partition port registers
     - 0.194 ns slow, 0.096 ns fast (limit 0.6 ns)
   * - partition clock pins
     - 0.028 ns slow, 0.012 ns fast (limit 0.1 ns)
   * - channels, starting utilization, keep-out
     - 39.84 um, 53.84%, nothing inside the keep-out
   * - read round trip
     - 6 cycles for every engine, both half-iteration orders
   * - four-state run after reset
     - no unknown control output
   * - scan shift
     - every chain of both stitched netlists, 33,043 flops at the top

The floorplan check of the top failed ``macros:banks`` on this layout: the
upper bank row stood 3.97 um below the core's top edge against the one row
(3.78 um) that the check allows. The floorplan recomputed the top of the rows
with floor(), which lost a row to rounding. Commit c7e5050 takes it from the
database instead; at the floorplan stage the rows then sit at y 2230.20 and
2816.10 um and the check passes. The top has not been routed again since
that change.

Second whole run
----------------

With the configuration entries above and the kit's extra DRC rules left out
(as at a release; they had given 0 errors in the first run), the whole run
was made again on the same layout (``signoff run signoff/tdec.toml -j 7``,
28 minutes). 30 checks passed, among them slack (45 of 45), clocks, DRC
(3 of 3, the signed-off partition black-boxed), LVS (11 of 11), levels,
mutants, coverage, rtl, equiv and gate simulation. ``record`` failed::

    FAIL  record       14 of 16 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
          fail power_mw: 243.75, recorded as 105.98 (within 2.12)

The top's row had been recorded from a run with ``--only``, which counted
no partition power; the whole run counts each copy with its own run's power
(4 x 34.4 mW). A whole run with ``--record`` is the next step; both items are
pending until then.
