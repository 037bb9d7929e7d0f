=============
Design review
=============

We checked the plan by working concrete cases through it step by step (area
and pin counts against the floorplan, budgets across boundaries and corners,
the clock and power plans, and the design's own hazards). Every row below is a
case that failed and was fixed before design work. The last column names the
tests and runs that now cover each fix. Every test and bench run named there
passes at commit e0837a0 (W = 16); the layout runs are the first whole
sign-off passes recorded in runs/.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix as built
     - covered by
   * - R1
     - The interleaver step was taken as f1 + 2*f2*t. For K = 40 (f1 = 3,
       f2 = 10) the generator gives 0, 3, 26, 29, 12 where pi(t) is 0, 13, 6,
       19, 12, so every interleaved access from step 1 on goes to the wrong
       position.
     - serious
     - Step d(t) = f1 + f2*(2t+1), starting at f1 + f2 and growing by 2*f2,
       both kept as (bank, word) pairs. c1 is a 3-bit counter of its own.
     - ``make model-test``, tests/unit/qpp_agen_tb.sv (every legal K against
       pi(t) and the bank permutation, at W = 16, 20 and 24), bench runs
       ``small``, ``mid`` and ``workload``, bit-exact
   * - R2
     - APB crossing with one reset alone. ``rst_n`` after a completed access
       clears the core's acknowledge while the ``pclk`` request stays set, so
       the write is repeated after reset or the next access never completes.
       ``presetn`` alone leaves the core answering a request nobody made, and
       an access just after reset completes at once with old data.
     - serious
     - Both ends of the handshake react to either reset, each brought into the
       other domain. An access in flight at a core reset, or started while
       the ``pclk`` side sees one, ends with ``pslverr``, and nothing left
       from before either reset is executed later. Read data is returned
       from ``pclk`` registers. Minimum reset lengths cover the other
       domain's synchronizer.
     - tests/unit/apb_regs_tb.sv (each reset alone and both, asserted in every
       ``clk`` cycle of a write, and an access at each of the first six
       ``pclk`` edges after each reset at four phases), bench runs
       ``reset_core``, ``reset_apb``, ``reset_both`` and ``reset_core`` with
       seed 2
   * - R3
     - A partition of 0.63 x 1.8 mm at 54% leaves 0.45 mm2 for cells, but the
       6,400 scan flops alone take 0.41 mm2. The content needs about 1.3 mm2,
       and the partition row no longer fits a 3.7 mm die.
     - serious
     - Outline derived from the first synthesis at W = 16. Partition
       719.04 x 2139.48 um at 53.84% starting utilization, die
       4238.40 x 3231.90 um.
     - runs/trial_netlist.rst (trial placement of both levels with the real
       outline). The floorplan check passes every partition item. At the top
       it fails ``macros:banks``, which counts the upper bank row as a lower
       one because it stands one row below the core's top edge. This is open
   * - R4
     - The engines give a window's results from the highest offset down, but
       the write generator only counted up. At W = 20 the extrinsic of
       position 19 was written to the word of position 0.
     - minor
     - A 128-stage shift register keeps every read step's (bank, word), and a
       head register takes them back in the engines' order, timed by pair
       0's ``wr_valid``. The longest wait is 4W + 10 cycles, inside the 127
       that the register holds.
     - tests/unit/qpp_agen_tb.sv (write order),
       tests/unit/bank_net_tb.sv (all 64 permutations in both directions),
       tests/unit/datapath_tb.sv (read round trip and write-after-read
       through the banks), bench runs ``workload`` and ``mid``, bit-exact
   * - R5
     - LOAD wrote only the systematic field, so the first half-iteration of a
       block read the previous block's extrinsics, or unknown values after
       power-up.
     - minor
     - LOAD writes bits [13:0] with the extrinsic at 0.
     - tests/unit/llr_input_tb.sv (every beat of a legal block writes every
       bank and parity bank), bench runs ``workload`` (back-to-back blocks
       with different data) and ``small``, bit-exact. Gate-level runs from a
       random start: sign-off's gate simulation of both levels passed
       (runs/siso_pair_first_pass.rst, runs/tdec_first_pass.rst)
   * - R6
     - OUTPUT of a 6,144-bit block stalled by ``dec_ready`` overlaps LOAD of a
       40-bit block. With one shared K register, ``dec_last`` comes at beat 4
       and the words are fetched with S = 5.
     - minor
     - OUTPUT keeps its own S, taken when decoding ends.
     - bench run ``big_small`` (the small block loads during the large
       block's stalled output)
   * - R7
     - With 10-bit modulo metrics and every input saturated, a compare
       difference reaches 512 and wraps.
     - minor
     - 11-bit metrics. The bound (768, and 832 just after the start state) is
       derived in the design plan.
     - ``make model-test`` (compare and spread asserts, a 10-bit variant
       must overflow), tests/unit/siso_pair_tb.sv (against the model, with
       the output edges E+3W+8 and E+S+3W+7), tests/unit/tail_unit_tb.sv,
       bench run ``saturated``
   * - R8
     - The drain limit was given as 187 cycles, but
       (12,288 - 769) / 12 - 768 = 191.
     - minor
     - Corrected to 191. As built D = 3W + 14, 62 at W = 16.
     - bench run ``workload``: 10,737 cycles per 6,144-bit block at I = 6
       (57.2 Mbps)
   * - R9
     - The iteration count written from 6 to 3 during half-iteration 8, or
       written as 0, makes the sequencer overrun or skip the hard-decision
       pass and output stale bits.
     - minor
     - I is latched per block when decoding starts. Values outside 1 to 8
       are refused with ``pslverr``.
     - bench run ``iter`` (count changed between and during blocks, 0 and 9
       refused), tests/unit/apb_regs_tb.sv (0, 9, 0x13 and high bits
       refused)
   * - R10
     - Both ports of an LLR bank can get one address in one cycle: in scan
       shift, and with a malformed header (K = 6,144 with f1 = f2 = 0 gives
       about 700 collisions per half-iteration). The read data is then
       undefined.
     - minor
     - The wrapper disables both ports while ``scan_en`` is 1. On a
       collision it leaves port A disabled and serves the read from port B
       in write-through mode, which returns (old & ~mask) | (data & mask).
       Illegal K is rejected by range and step.
     - tests/unit/llr_bank_tb.sv (collisions and ``scan_en``), bench run
       ``malformed`` (f1 = f2 = 0 and an illegal K, no hang, next block
       correct). ``make scan-shift``: every chain of both stitched
       netlists shifts a pattern through unchanged
   * - R11
     - The top grid had no vertical layer. Metal5 and TopMetal2 are both
       horizontal, so nothing crossed the top's Metal1 rails.
     - minor
     - Vertical TopMetal1 straps over the top's own cells and SRAMs, outside
       the partitions.
     - sign-off grid and IR of the routed top (runs/tdec_first_pass.rst):
       both nets connected, static drop 0.054% on VDD and 0.061% on VSS
       against the top's 1.5% share
   * - R12
     - Edge metrics and scan data hop between neighbour partitions over 40 um.
       With up to 0.6 ns of skew between partitions hold fails by up to about
       0.5 ns, and each partition's own run cannot see it.
     - minor
     - Early-arrival budget of 0.3 ns on those partition inputs, padded inside
       the partition. Partition clock pins within 0.1 ns of each other (the
       top's clock stage aims at 0.03 ns). Lock-up latches on the 24
       scan hops between partitions.
     - ``make flat-timing`` on both routed levels with extracted
       parasitics, both modes at the fast corner: hold between neighbour
       partitions 0.594 ns and more on the edge metrics, 0.093 ns and more
       on the scan hops into the lock-up latches; ``make port-skew``:
       partition clock pins within 0.028 ns
   * - R13
     - The SRAM input hold at the fast corner is 0.3 to 0.65 ns, against 0.12
       to 0.17 ns from a register beside the macro, which would take about
       1,000 delay cells. The kit's fast SRAM view is at -55 C.
     - minor
     - SRAM clocks hung on earlier taps, aimed about 0.45 ns ahead of their
       wrapper registers at the fast corner. Hold cells at bank pins are counted
       apart and count in the top's area. The -55 C view is used as the
       nearest the kit ships.
     - top sign-off at the fast corner after the tree and routing: worst hold
       +0.041 ns, with 743 hold cells, 456 of them on bank pins, counted in
       runs/tdec_first_pass.rst

Checked and found sound: one common word for all eight banks in interleaved
order, the bank permutation for all 188 sizes, a three-stage butterfly for all
64 permutations and their inverses, no read meeting a write on one word in a
correct schedule, header widths, packed hard-decision words, the cycle count
per 6,144-bit block (10,849 planned at W = 20, 10,737 measured at W = 16), the
six-cycle read round trip (tests/unit/round_trip_tb.sv), the SRAM read path,
the pin sides, the outline ratio and the keep-out share.

Later findings
==============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix as built
     - covered by
   * - L1
     - Each reset acted asynchronously on the other clock domain's running
       logic. ``rst_n`` falling shortly before a ``pclk`` edge could raise
       ``pready`` with ``pslverr`` = 0 within the master's budget, so a lost
       write read as done. ``presetn`` falling near the ``clk`` edge that
       writes ITER could leave the register partly written (0, for example).
     - serious
     - Assertion and release of each reset are both synchronized into the
       other domain. The ``pclk`` side sees the core reset through a two-flop
       synchronizer on the synchronized core reset, and the ``clk`` side sees
       the APB reset through one on the ``pclk`` side's synchronized reset.
       The crossing is a four-phase level handshake with holding registers
       that no reset clears, and ``pready`` and ``pslverr`` are ``pclk``
       registers.
     - tests/unit/apb_regs_tb.sv, bench runs ``reset_core``, ``reset_apb``,
       ``reset_both`` and ``reset_core`` with seed 2
   * - L2
     - At the first top placement with W = 16 the write network missed
       timing by 0.658 ns. Its switch settings came from the replay head
       through 3-bit adders in the same cycle in which the write data cross
       the die, and fan out to 72 multiplexers in each of three stages.
     - serious
     - The settings are computed when the head is loaded and registered with
       it, by the settings logic that the read direction also uses.
     - runs/trial_netlist.rst (top placed at +0.749 ns after the fix)
   * - L3
     - Shift mode held ``scan_en`` at 1 by case analysis at both levels, so
       the scan enable tree (629 buffers in four levels at the top) and its
       arrival at every scan flop and clock gate were timed in no mode. A
       tree slower than a shift cycle would have passed every check.
     - serious
     - ``scan_en`` is left free in shift mode. In the partition it is an
       input timed against ``clk`` with the partition's budget. At the top it
       loads registers of both clocks, which are asynchronous in shift, so it
       is bounded as an asynchronous input: 10 ns from the pin to every load,
       without a hold check. Hold repair of the shift paths is unchanged,
       since the layout flows already time the enable free.
     - sign-off slack and constrained checks in shift mode at both levels;
       flat timing in shift mode
   * - L4
     - CI ran the bench and mutants but no coverage after the RTL froze.
     - minor
     - The CI function step runs coverage with the bench.
     - ``make ci``
   * - L5
     - The partition's typical Liberty view was written by the top's flow
       from the partition's slow-corner parasitics, so the top's typical
       timing, clock slew and power rested on wires scaled for the slow
       corner.
     - minor
     - The partition writes its typical view itself, in a session of its
       own, from its extraction at nominal RC, and the top's sign-off reads
       that view.
     - ``make views-siso_pair``; the top's sign-off run
   * - L6
     - Flat hold at the fast corner was +0.014 ns while the top timed with
       the partition's Liberty views gave +0.041 ns, which looked like an
       optimistic partition view at a boundary. The worst flat hold path
       crosses no partition pin (``llr_data[69]`` into
       ``u_llr_input.par_q[45]``), and every term of it matches except the
       port delay's reference: read flat, the top's SDC took the mean clock
       arrival over the partitions' registers too (28,688 of them, 33 ps
       earlier than the top's 4,294) and counted from a register inside
       ``u_pair0``. Boundary paths agree within 1 ps between flat and view
       timing (scan hop 0.0926 and 0.0928 ns, edge metrics 0.5939 ns both).
     - minor
     - Flat timing counts the top's port budgets from the top's own
       registers, as the top's sign-off and its timing view do, and names
       the worst setup and hold path of each mode and corner.
     - flat timing in ``make own-checks``, which fails when the reference
       cannot be set
   * - L7
     - The partition's budgets were written for registers at both ends, but
       the top passes scan data through lock-up latches, which open at the
       falling edge and close up to 0.35 ns after the partition's registers
       are clocked. In shift, scan data reached the partitions 20.6 ns after
       the edge against a 6.0 ns budget, and ``scan_out`` held for less than
       the latches need. The top's repair read only the partitions' views,
       whose arcs leave more room than the budgets, so one 2 mm scan hop
       into ``u_pair0`` arrived 0.69 ns after its budget. Flat timing passed
       in every case.
     - serious
     - Scan inputs arrive by 1.0 ns after mid-cycle (6.0 ns functional,
       21.0 ns shift); scan outputs leave within 3.0 ns and hold for 0.3 ns.
       The top's repair holds every clocked partition input to its 6.0 ns
       budget.
     - budget check of the four placements (``make pair-budgets``), in
       ``make own-checks``

Review of release 1.0.1
=======================

The plan of release 1.0.1 (spares, fill and density, the kit's whole DRC
deck, shift-mode views and standalone hand-off SDCs) was reviewed by reading,
against the requirements and the released design, before the work started.
The rows below name the test or run that covers each fix, with its result
on the release 1.0.1 build at 9bbfa66 (runs/release_1_0_1.rst). Rows P5 and
P9 concern the metal-only change that follows release 1.0.1 and are
recorded with it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A spare flop kept out of the chains fails the scan shift check, which
       counts every scan flop in a chain. A plain flop cannot join a chain
       in metal, and hanging a tied spare's clock, reset or scan enable on
       its tree later adds a ninth load to trees built at a fanout of eight.
     - serious
     - Spare scan flops are added after global placement and before
       stitching, so they sit in the chains on their domain's clock, reset
       and scan enable trees from the start, in ``clk`` with the core reset
       and in ``pclk`` with the APB reset at the top. Only D is tied, and a
       change rewires D and Q alone.
     - ``make scan-shift``, which counts every scan flop in a chain. On the
       spare build at 8a24226 the partition's chains held 903 or 904 flops,
       all 7,229 scan flops. The floorplan check's items ``spares:kinds``,
       ``spares:regions``, ``spares:units`` and ``spares:wiring``, and
       ``make test-check-floorplan``, whose faulted partition loses the
       spares between its parity banks and must fail ``spares:regions``.
       On the release build the chains held all 7,229 scan flops of the
       partition and all 33,312 of the top, spare flops included
   * - P2
     - The partition draws no TopMetal2, so its own density run fails the
       kit's global TopMetal2 rule (TM2.c, 0% against 25%) whatever it
       fills.
     - serious
     - The partition fills what it draws (Activ, GatPoly, Metal1 to Metal5,
       and TopMetal1 between its straps), and its abstract obstructs its
       metal fill, so the top, which routes on TopMetal1, keeps clear of it.
       Its sign-off
       configuration keeps density off with that reason, and density is
       judged on the top's merged GDS, which holds the partitions.
     - tape-out DRC run of ``signoff/tdec_tapeout.toml`` with density on the
       filled top: TopMetal2 at 43.52% and every other global rule met on
       the release build
   * - P3
     - Windows of 800 um that overlap the empty keep-out fail AFil.g2 and
       M1Fil.h to M5Fil.h, not AFil.g2 alone. Two lie wholly or nearly
       inside the keep-out, and one beside it is about half keep-out and
       half ``u_pair0``.
     - serious
     - Every window that overlaps the keep-out stands in signoff/pending
       under the tape-out configuration's name, with its coverage and
       cause. Every other window and every global rule must pass.
     - tape-out DRC run of ``signoff/tdec_tapeout.toml`` with density: on
       the release build only windows over the keep-out fail (six for Activ
       and for each of Metal1 to Metal4, four for Metal5), each in
       signoff/pending with its coverage
   * - P4
     - ``extra_rules = false`` in the top's sign-off configuration holds in
       every run of that file, and a file that includes it cannot set the
       key again, so an ``--only drc`` run would leave out the extra rules
       and read clean.
     - serious
     - The top's body is moved to ``signoff/tdec.common.toml``.
       ``signoff/tdec.toml`` includes it and keeps the extra rules and
       density off with their reasons, and ``signoff/tdec_tapeout.toml``
       includes it and turns both on. The budget table and the
       one-partition check follow included files.
     - the include structure of ``signoff/tdec.common.toml``, which the
       sign-off command enforces (it refuses a file that includes
       ``signoff/tdec.toml`` and sets ``extra_rules`` again). The tape-out
       DRC run, whose record quotes the deck's lines that show both rule
       sets ran, release 1.0.1 run record
   * - P6
     - The kit's filler macros fill only inside a seal ring's holes, so they
       give a block no fill.
     - minor
     - The project's own fill, flow/common/fill.py, with the kit's fill rule
       values for the size, width, spacing and clearance of each layer's
       pieces. It never fills the keep-out.
     - density per layer of the tape-out DRC run. The kit's filler cells
       carry Activ and GatPoly, but rows filled end to end left Activ at
       31.84% on the development build; with long filler runs taken out and
       Activ fill with poly stripes in them, the release build reads Activ
       36.47% and GatPoly 18.41%
   * - P7
     - The partition's Liberty is chosen by corner, the same in every mode,
       so the top cannot read the partition's shift views without corners of
       its own for shift mode.
     - minor
     - The top's shift mode has its own corners on the kit's cell Liberty
       and RC of the functional ones. The partition's Liberty is keyed by
       all six corner names, and each mode lists its three corners.
     - timing runs of ``signoff/tdec.toml`` (``--only timing``) at 1f6a4c5
       and after the change. The worst shift slacks at the partition pins
       were the same before and after at every corner, because the
       partition's functional views were already written with ``scan_en``
       free: scan hop into a partition 17.215 ns setup (slow) and 0.834 ns
       hold (fast), hop out to the lock-up latch 17.926 ns setup and
       0.355 ns hold, ``scan_en`` at the partition pins 6.208 ns (slow)
       within its 10 ns bound
   * - P8
     - The fill bound was to be checked on slack alone, while the partition
       clock pins are 0.090 ns apart against 0.1 ns and partition hold is
       +0.030 ns. The first bound run, on the release 1.0 layouts with a
       development fill, kept setup and hold slack positive at both levels
       but put the partition clock pins 0.126 ns apart, ``u_pair0``'s
       ``wr_valid`` 0.239 ns past its budget and 308.2 fF on ``u_pair3``'s
       ``scan_out[6]`` against the 300 fF limit.
     - minor
     - Each level's final DEF is extracted with its fill in as wires of
       VSS, which couple more than floating fill, and the run fails when no
       net's capacitance rose. Port-register skew with the partition clock
       pins, the partition budgets at the four placements and flat timing
       are rerun on the bound's parasitics, and the sign-off timing runs on
       the bound's DEF with the partition's views written from it.
     - ``make own-checks-fill-bound``, the sign-off timing run of both
       levels at the bound (``--only timing``), ``make fill-bound-negative``.
       On the first build with fill the sign-off found 320 fF on
       ``u_pair3``'s ``scan_out[7]`` at the bound; with the top's metal
       fill kept out of the east margin, every item holds at the bound on
       the release build (partition +0.953 / +0.038 ns, top +0.684 /
       +0.059 ns, clock pins 0.051 / 0.060 ns, budgets +0.118 / +0.045 ns)
   * - P10
     - A commit cannot name its own hash, so "the release is this commit"
       cannot be written in it, and release 1.0 was named by a tag that
       the delivered repository does not hold.
     - minor
     - The README and each release record name the commit whose layouts
       were built and signed off, and define the release as the
       documents-only commit on it. Release 1.0's entry is corrected the
       same way.
     - the README and the release records of 1.0 and 1.0.1

Review of the step fault ECO
============================

The make targets named in this section are those of release 1.1's commit.
On main the step fault check is part of the sources, and its fault runs are
``make bench-fault``, ``make bench-verilator-fault`` and
``make fault-mutants``.

The plan of the step fault ECO (eco/plan.rst and the three patches) was
reviewed by reading, against the requirements, the specification, the RTL
and the routed top of release 1.0.1, with small simulator runs of the
patched copy (the fault run, two main runs and thirteen mutants), before
the ECO stage was written. The electrical figures below are the review's
own estimates from the kit's Liberty and the platform's wire values; the
run figures come from the ECO build named in runs/release_1_1.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan put the compare in the channel between ``u_pair1`` and
       ``u_pair2``, from the four groups above the pin fields. No spare
       group stands in any channel (the nearest lie about 320 um away),
       each group has one gate of each kind, so the three NAND2 and three
       NOR2 come from at least three groups 759 um apart, and the flag's
       Q had no buffer for its 2.1 mm run (about 371 fF, 2.9 ns of slew).
     - serious
     - The compare is split between the groups at the four ``wr_valid``
       pins: strobe buffers at ``u_pair0`` and ``u_pair2``, the pair
       terms at ``u_pair1`` and ``u_pair3``, all, any and differ at
       ``u_pair2``, hold, flag and flag buffer in the grid group 230 um
       north of it, the STATUS term and read register input in the groups
       beside the APB registers; every run is about 760 um, 230 um or the
       buffered 1,500 um (plan, Gates and Timing budget).
     - the ECO stage's log, which lists the 18 spares and their places,
       and the slew, capacitance and timing items of the ECO's sign-off
       run; the stage reports the compare path at +4.707 ns setup (slow)
       and the STATUS path at +6.701 ns
   * - E2
     - The specification's patch said that the block in progress and the
       blocks after it decode as before. A missing ``u_pair0`` strobe
       starves the write generator (``busy`` clears only on the last
       write), so decoding stops until ``rst_n``; the review's run with
       the block left running failed with no transfer for 60,000 cycles.
     - serious
     - The interface specification's Step faults table gives each case as
       the simulations show it: a missing ``u_pair0`` strobe stops
       decoding with STATUS 0x1A until ``rst_n``, an extra one while the
       first write of a half-iteration is pending shifts that
       half-iteration's writes, one outside that window changes nothing,
       and a slip of ``u_pair1`` to ``u_pair3`` changes no result.
     - the fault runs of ``make eco-bench`` and
       ``make eco-bench-verilator``: three ``u_pair0`` episodes check the
       three outcomes of the table
   * - E3
     - The plan's section on the physical implementation was empty: no
       query for spares, fill, antennas, frozen check, routing of the new
       nets only, sign-off configuration or make target, while the router
       may move neighbours (top hold +0.032 ns), a diode cell would break
       frozen placement and the fill is made after the merge.
     - serious
     - The section is written (plan, Physical implementation): only the
       new and changed nets are routed again, no cell is added, spare
       diodes instead of antenna repair, device fill kept shape for shape
       and metal fill made again, the ECO configurations with a
       ``[frozen]`` table, and ``make signoff`` building the ECO after
       release 1.0.1.
     - the ECO's sign-off run: ``frozen`` (no cell added, removed or
       moved; base layers, clock tree, pins and outline kept; the
       rerouted nets counted), antenna, routing, DRC, LVS, timing in both
       modes at every corner; ``make own-checks-eco``
   * - E4
     - The main bench read STATUS[4] only at the end of a run, so a false
       fire before the last ``rst_n`` of a reset run went unseen, and the
       agreement monitor ran only in the fault runs and compared with
       ``!=``, which an X strobe passes.
     - minor
     - ``step_fault_tb`` runs every main run's arguments as well as the
       fault runs, its monitors compare with ``!==``, and the bench fails
       whenever the flag is 1 outside a forced episode, falls before the
       core reset, or STATUS[4] reads 1 outside an episode.
     - ``make eco-bench`` and ``make eco-bench-verilator``, all main runs
       and both fault runs
   * - E5
     - ``u_pair0``'s ``wr_valid`` is the write-back strobe, with +0.118 ns
       of budget margin at the fill bound; a 1,140 um branch on its pin
       net adds about 200 fF to the partition's output buffer and about
       0.7 ns to the pin. The plan's view figures were not those of the
       release 1.0.1 view.
     - minor
     - ``u_pair0``'s pin net gets only the input of the spare buffer of
       the group at its pin; the long run starts at that buffer. The plan
       quotes the 1.0.1 view (2.39, 3.07 and 3.59 ns at 23, 180 and
       300 fF).
     - the partition budgets at the four placements in
       ``make own-checks-eco`` (pair-budgets on the ECO top)
   * - E6
     - The mutants left out a flag cleared by ``presetn``, the bit in the
       wrong STATUS place, an inverted strobe and a flag stuck at 1.
     - minor
     - The four are added, 14 mutants in all, each of which must fail the
       fault run that passes unmutated. They stay a make target, not the
       sign-off's fault entries, since the sign-off bench may not reach
       inside the design to force a strobe.
     - ``make eco-fault-mutants``
   * - E7
     - The spare wiring (multiplexer pin order, which input is which
       strobe, the cut at the read register) is never simulated; the
       fault bench runs on RTL only.
     - minor
     - The ECO's routed netlist is proven equal to the patched RTL, with
       the partitions compared at their pins, and the released netlist
       must fail against it. The two fault runs also run on the ECO's
       routed netlist, with the partitions from their RTL and the bench's
       internal names mapped to the netlist's (``tb/step_fault_gate.svh``
       of the ECO patches), at zero delay. The compare is symmetric, so
       swapping two strobes between its inputs passes both the runs and
       the proof.
     - ``make eco-equiv`` and ``make eco-equiv-negative``;
       ``make eco-gate-fault`` (both runs pass) and
       ``make eco-gate-fault-negative`` (``u_pair2``'s strobe buffer moved
       onto ``u_pair3``'s strobe must fail, and does)
   * - E8
     - The released spare check (finish stage, floorplan check
       ``spares:wiring``) fails on any used spare, so it would fail on the
       ECO database.
     - minor
     - The released check stays for the released database. The ECO stage
       writes the list of used spares (``spares_used.txt``), which goes
       into the hand-off; no own check compares the used spares with the
       planned connections, and that is listed as a weakness.
     - the ECO stage's log and list; equivalence of the ECO netlist
   * - E9
     - The rule of about 1.2 mm a gate output breaks the 2.5 ns slew limit
       for a single-strength NOR2 (about 2.7 ns) and for a ``buf_4`` over
       2.4 mm or more.
     - minor
     - NOR2 runs stay under 900 um, NAND2 and MUX2 runs under 1,200 um and
       each buffered run under 1,600 um (plan, Timing budget).
     - the slew and capacitance items of the ECO's sign-off run
   * - E10
     - The STATUS select was to be found by structure; four other NOR2B
       cells stand in the same cone, and the plan's places were release
       1.0's.
     - minor
     - The stage evaluates every net in the first eight levels after the
       ``hold_addr`` and ``hold_write`` registers from the cells' Liberty
       functions over all 2,048 values, takes the one that is 1 exactly
       for a read of address 2, and stops if none is. Places come from the
       1.0.1 database.
     - the ECO stage's log (select ``_08912_``, driven by ``_17707_``, 2,048
       values checked); ``make eco-equiv``
   * - E11
     - A sign-off mutant on the compare or the flag's reset survives the
       main runs, which force no fault, and the flag's set branch is
       never reached by them.
     - minor
     - The plan says so; the 14 mutants of ``make eco-fault-mutants`` cover
       the behaviour, and the sign-off's bars allow a few survivors, which
       the run lists.
     - the mutants and coverage items of the ECO's sign-off run, with
       their survivors in its report
   * - P1
     - (ECO half) The ECO must rewire only D and Q of a spare scan flop in
       a chain, and add no load to a clock, reset or scan enable tree.
     - serious
     - The flag is ``spare_grid_8_flop``, a ``clk`` scan flop in a top
       chain; the stage rewires its D and Q only.
     - ``frozen`` (clock tree kept) and the electrical items of the ECO's
       sign-off run; ``make scan-shift`` on the ECO top in
       ``make own-checks-eco``
   * - P5
     - A new net from a partition's ``wr_valid`` to a distant compare
       would carry a long run of thin metal on one gate input, an antenna
       ratio near 1,900 against 200; a diode cell would break frozen
       placement. (The partition abstract of release 1.0.1 does carry
       antenna figures: ``wr_valid`` has a diffusion area on Metal4.)
     - serious
     - Each strobe first meets a gate or buffer of the group at its pin
       (a stub of 25 to 42 um, a ratio of 16 to 27 by the review's
       figures), and each partition output that drives a top gate gets
       the spare diode of that gate's group.
     - the antenna and ``frozen`` items of the ECO's sign-off run, and
       the router's antenna check in the ECO stage
   * - P9
     - A fault run that forces one partition's strobe lets a mutant that
       drops another partition from the compare survive.
     - minor
     - The fault runs force each of the four strobes in turn, high while
       the strobes are low and low while they are high.
     - ``make eco-bench`` and the eight AND and OR mutants of
       ``make eco-fault-mutants``, each of which fails the fault run

Review of the 120 MHz speed grade plan
======================================

The plan of release 2.0 (the design's architecture, section Speed grade of
120 MHz) was reviewed against the requirements, the released design and the
kit's SRAM views by reading. The rows give each finding, the change it led
to, and the test or run that covers it. Figures come from the grade's first
full pass (runs/grade_120_first_pass.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - One output budget of 3.0 ns for every partition pin would leave the
       top 5.333 ns for ``u_pair0``'s ``wr_valid`` into the write head of
       ``qpp_agen``, which used 6.076 ns at 10 ns; one budget set serves
       all four placements, so the farthest partition decides.
     - serious
     - Budgets by pin group from the trial's wire delays (design plan,
       Partition budgets of the grade): ``wr_valid`` leaves within 1.5 ns,
       the other outputs within 3.0 ns; the parity load and sequencer
       inputs arrive at 6.0 ns, the edge metrics at 4.0 ns, the rest at
       5.0 ns; the early-arrival budget of 0.3 ns stays.
     - ``make pair-budgets`` at the four placements at 8.333 ns, from the
       trial on (every group passes; ``wr_valid`` keeps +4.1 ns or more at
       the top); the sdc and port items of ``signoff/siso_pair_120.toml``
   * - G2
     - The outline is kept, but the released partition starts at 53.84% and
       the band ends at 54.5%, leaving about 10,000 um2 for sizing and
       restructuring.
     - serious
     - Starting utilization is an exit item of the trial. The floorplan
       keeps the released core only while the netlist starts within the
       band there, else it sizes the core for 54% and the die follows.
     - ``make utilization``: the grade's partition netlist starts at
       53.82% of the released core, so the outline stays; no ACS change
       was needed (the recursion has +0.642 ns at the routed partition)
   * - G3
     - The plan assumed bank clocks 0.9 ns early and a failing LLR read
       path, but the released lead is 1.0 to 1.3 ns at the slow corner.
     - minor
     - The lead stays as built.
     - the path classes of the trial: the LLR bank read has +0.776 ns at
       the clock tree at 8.333 ns
   * - G4
     - ``scan_out`` in ``func`` left the top 0.333 ns for ``u_pair3``'s
       nets along the east margin, about -1.0 ns at 8.333 ns.
     - minor
     - Each core chain ends in a top flop at its ``scan_out`` pin, added at
       the scan stage.
     - the trial's worst path went from -1.737 ns (``scan_out[7]``) to
       +1.956 ns for the worst ``scan_out``; ``make scan-shift`` through
       every chain of the routed top (chains one flop longer)
   * - G5
     - The mission's configurations at 10 ns require partition input
       delays of at least 6.0 ns and output delays of at least 6.3 ns,
       which an 8.333 ns partition SDC does not give, and the budget check
       read one partition SDC per mode.
     - minor
     - The mission's 10 ns set of each level stays beside the grade's
       (``constraints/LEVEL.MODE.sdc`` and ``constraints/LEVEL_120.MODE.sdc``),
       each configuration reads its own, and the budget check takes the
       grade as ``BUDGET_GRADE``.
     - whole runs of ``siso_pair`` and ``tdec`` on the 2.0 layouts
   * - G6
     - The failing path of the write side is the head of ``qpp_agen``
       (``next_stage_q`` through the 128-entry replay multiplexer to
       ``head_word_q``), and a register after the multiplexer makes the head
       one write late.
     - minor
     - The replay is read one write ahead, from the next-but-one position,
       into a waiting entry (``next_word_q``, ``next_bank_q``), from which
       the head and its switch settings load.
     - the generator test against pi(t) for every legal K at W = 16, 20
       and 24, now also checking the switch settings of every write (a copy
       that takes them one write early fails it); the round-trip test; the
       bench and the fault bench; the path classes (into the head +1.778 ns,
       through the multiplexer +0.560 ns at the clock tree)
   * - G7
     - In a scan capture cycle the LLR bank's collision flag came from the
       chain, so both ports on one address with the flag at 0 read a word
       being written.
     - minor
     - The bank decides the collision from its registered port addresses
       and enables in its port controls, and keeps no flag of its own.
     - the LLR bank's unit test loads that state with ``scan_en`` at 0 and
       checks the read word and the port enables (it fails on the previous
       bank); ``make datapath-expect-fail`` with no collision handling

Findings at the grade's closure
===============================

These rows come from reading the reports of the first full pass and of the
closure builds (runs/grade_120_closure.rst, runs/release_2_0.rst), not
from a review of a plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The parity bank read was the partition's worst path at sign-off
       (+0.067 ns): the bank's clock reached it 0.09 ns after its capture
       register, ahead of a 7.506 ns access, while the bank's inputs had
       6.19 ns of setup to spare.
     - minor
     - The partition hangs each parity bank's clock on an earlier tap after
       the tree, aimed 0.3 ns ahead of its 36 wrapper registers at the fast
       corner (design plan, Parity bank clocks).
     - the whole runs of ``siso_pair_120`` and ``siso_pair`` on the
       closure build; the bank inputs' setup and hold read on the routed
       partition (runs/grade_120_closure.rst); the parity bank read at
       +0.620 ns on the release build (runs/release_2_0.rst)
   * - C2
     - The partition's finish stage extracted its wires after the kit's RC
       script had rewritten the layers' resistances for estimates (Metal1
       ten times its LEF value, vias a tenth), so its SPEF, its timing
       views and the hand-off SPEF carried those values, and an ECO read
       top hold 0.05 ns higher than sign-off.
     - serious
     - Every extraction takes the LEF's resistances, and the RC script's
       come back after it. The ECO stage reads the constraints again on the
       extracted wires.
     - on the closure build the top's ECO stage read setup and hold within
       0.015 ns of sign-off; ``make handoff-sdc-check`` against each
       configuration's run
   * - C3
     - The top's floorplan and placement ran at the router's command-line
       thread count, where every other stage pins its own.
     - minor
     - Both stages pin four threads, as the top's other stages do.
     - three repeated placements from one floorplan gave the same DEF;
       ``make signoff`` from a clean checkout
   * - C4
     - The router's extraction gave the partition 2.4% more wire
       capacitance than the open extractor that sign-off runs, on the same
       DEF and rules; the hand-off SPEF and views carried it, and the grade
       partition's hand-off SDC read setup 0.097 ns under sign-off's.
     - minor
     - The routed levels' parasitics come from the open extractor, on each
       level's DEF (design plan, Extraction); the ECO keeps the router's.
     - ``make handoff-sdc-check`` against each configuration's whole run
       of the release build: 48 of 48 figures within 0.0042 ns
       (runs/release_2_0.rst)
   * - C5
     - The top's repair held the partition inputs by path delays to pins
       with a setup check in the view, which also took the capture
       latency and the view's setup time: about 1 ns inside the budgets.
       Repair stopped at nets between two partitions that no top cell can
       mend, and left ``u_pair0`` ``seq_size[2]`` 0.071 ns late.
     - serious
     - The views' checks at the held inputs are cut while setup is repaired
       and judged, and restored for hold; inputs driven straight by a
       partition are left to the views (design plan, Top repair).
     - ``make pair-budgets`` at the four placements of the release build:
       setup +0.291 ns, hold +0.080 ns; ``u_pair0`` ``seq_size[2]`` at
       6.426 ns (runs/release_2_0.rst)
   * - C6
     - The top's repair strung sg13g2_buf_1 along millimetre nets, at 0.9
       to 1.0 ns a stage.
     - minor
     - The top's repair does not use sg13g2_buf_1.
     - ``make pair-budgets`` and the top's whole runs on the release build
       (runs/release_2_0.rst)
   * - C7
     - With the fill as ground the top's worst path missed by 0.28 ns on the
       closure build; sign-off, which extracts the DEF without fill, cannot
       see it.
     - minor
     - The top's setup repair and its ECO aim 0.30 ns inside the clock
       (design plan, Top repair).
     - ``make own-checks-fill-bound`` on the release build: flat setup
       +0.092 ns at the bound (runs/release_2_0.rst)

Review of the power recovery plan
=================================

The plan of release 2.1 (the design's architecture, section Power recovery)
was checked by working release 2.0's power reports through it. Rows L1 to
L6 are the findings on the plan, and F1 to F3 the findings of the review of
release 2.0 that the issue of release 2.1 lists. The figures of the last
column come from the release build of release 2.1 (runs/release_2_1.rst)
unless a unit test is named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix as built
     - covered by
   * - L1
     - A store entry's 2.2 uW is about 18 fJ a cycle, and its D pin's 0.42
       changes a cycle at the kit's energy explain only about half of it,
       so the stores' saving and the goals looked unfounded. The power
       analysis adds the D pin's two internal power groups (CLK low, and
       one without a condition, with the same tables), so D counts
       1 + P(CLK low) times.
     - serious
     - The goals are on the sign-off's figure; the saving is given by the
       kit's energies beside it. One entry of each store and one replay
       stage were broken down by pin before any RTL change; the clock pin
       is counted 1 + P(D = Q) times as well.
     - runs/power_release_2_0.rst (pins of three flops, the timer's figures
       equal to the sign-off's instance table); power runs of all four
       configurations, with no unannotated register or gated clock pin
   * - L2
     - Larger leaf clusters by position put a bank's clock pin under the
       leaf buffer of its own address and read registers, and the lead that
       the LLR bank read at 8.333 ns and the banks' input hold rest on
       falls to about zero.
     - serious
     - Bank clock pins stay on their own early taps. Both clock tree stages
       report each bank's lead over its wrapper registers at the fast
       corner and fail below release 2.0's figure for that bank; the
       top's leaf clusters stay at eight sinks.
     - clock tree stage logs of both levels; ``make macro-leads-negative``
       (every bank aimed at its registers' mean: 2 of 2 and 8 of 8 banks
       below release 2.0's lead)
   * - L3
     - Group selects as new registers would have no partner in release
       2.0, the rebuilt replay buffer has no register match at all, the
       locked bench sees only decoded bits, so a select one cycle late
       could pass, and a surviving mutant had no permitted test.
     - serious
     - Selects are decoded from the registers that drive the clock gate
       enables, with no new register. The stores are proved equal to
       release 2.0's RTL; the replay buffer runs in lockstep with release
       2.0's shifting buffer in a unit testbench that also holds the write
       groups; the store groups have a unit testbench of their own.
     - ``make equiv-stores`` and ``make equiv-stores-negative``; ``make
       replay-test`` and ``make replay-test-negative``; ``make store-test``
       and ``make store-test-negative``
   * - L4
     - 265 and 221 mW were 9.8% under release 2.0.
     - minor
     - 264 and 220 mW.
     - goals in the four configurations
   * - L5
     - The clock class assumed eight sinks a leaf everywhere, but the
       partition's leaves already drive more, and the sinks' own pins stay.
     - minor
     - The class was limited to the top's leaves. It was not built: the
       design's fanout limit of 8 is also the tree builder's largest
       cluster.
     - clock power of both levels in runs/release_2_1.rst
   * - L6
     - Alpha groups of two need about 12,600 um2 of gates a partition, more
       than the utilization band leaves at the fixed outline.
     - minor
     - Groups of four.
     - the partition's floorplan log (54.30% of the released core); the
       outline goal
   * - F1
     - Synthesis warned that two reads in ``siso_engine`` can pass the end
       of their arrays (5-bit indices over 16 entries), where simulation
       gives x and the netlist any value.
     - minor
     - The indices are taken at the arrays' width, so the warning is gone
       at W = 16; the store testbench asserts that each used index is
       below W at W = 16, 20 and 24.
     - synthesis log of the partition; ``make store-test`` (assertion) and
       its bad input ``store_index_past_end``
   * - F2
     - The top's ECO stage ran the antenna check but did not count its
       result among its failures, as the partition's does.
     - minor
     - It counts them.
     - the top's ECO stage log (``antenna violations: 0``)
   * - F3
     - Flat timing across both levels ran at 8.333 ns only.
     - minor
     - ``make flat-timing-mission`` runs the mission's 10 ns constraints
       on the same layouts as one of the own checks.
     - own checks of the release build; ``make
       flat-timing-mission-negative``
