=============
Design review
=============

We checked the plan by working concrete cases through it step by step (area
and pin counts against the floorplan, budgets across boundaries and corners,
the clock and power plans, and the design's own hazards), and every row below
is a case that failed and was fixed before design work.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The interleaver step was taken as f1 + 2*f2*t. For K = 40 (f1 = 3,
       f2 = 10) the generator gives 0, 3, 26, 29, 12 where pi(t) is 0, 13, 6,
       19, 12, so every interleaved access from step 1 on goes to the wrong
       position.
     - serious
     - Step d(t) = f1 + f2*(2t+1), starting at f1 + f2 and growing by 2*f2.
       c1 is a 3-bit counter of its own.
     - ``tests/unit/qpp_agen_tb.sv`` (every legal K against pi(t) and the bank
       permutation), ``make model-test``, bench runs ``+test=small``,
       ``mid`` and ``workload``, bit-exact
   * - R2
     - APB crossing with one reset alone. ``rst_n`` after a completed access
       clears the core's acknowledge while the ``pclk`` request stays set, so
       the write is repeated after reset or the next access never completes.
       ``presetn`` alone leaves the core answering a request nobody made, and
       an access just after reset completes at once with old data.
     - serious
     - Both ends of the handshake react to either reset, each brought into the
       other domain. An access in flight or during a reset ends with
       ``pslverr`` and is never executed later. Read data is captured in
       ``pclk``. Minimum reset lengths cover the other domain's synchronizer.
     - bench reset runs: each reset alone and both, in mid-traffic, asserted
       in every cycle of the handshake, and an access in the first cycle after
       each reset
   * - R3
     - A partition of 0.63 x 1.8 mm at 54% leaves 0.45 mm2 for cells, but the
       6,400 scan flops alone take 0.41 mm2. The content needs about 1.3 mm2,
       and the partition row no longer fits a 3.7 mm die.
     - serious
     - Partitions about 0.67 x 2.0 mm, die about 4.0 x 3.1 mm, both fixed from
       the first synthesis.
     - trial placement of ``siso_pair`` at 54% from the synthesized area, and
       the top floorplan with the real partition outline (planned)
   * - R4
     - The engines give a window's results from the highest offset down, but
       the write generator only counted up. At W = 20 the extrinsic of
       position 19 was written to the word of position 0.
     - minor
     - The write side replays the read side's (word, permutation) pairs last
       in first out per window, at a fixed latency.
     - ``tests/unit/qpp_agen_tb.sv`` (write order),
       ``tests/unit/bank_net_tb.sv`` (inverse routing), ``+test=workload``
       and ``mid``, bit-exact
   * - R5
     - LOAD wrote only the systematic field, so the first half-iteration of a
       block read the previous block's extrinsics, or unknown values after
       power-up.
     - minor
     - LOAD writes bits [13:0] with the extrinsic at 0.
     - ``+test=workload`` (back-to-back blocks with different data) and
       ``small``, bit-exact. Gate-level runs from a random start (planned)
   * - R6
     - OUTPUT of a 6,144-bit block stalled by ``dec_ready`` overlaps LOAD of a
       40-bit block. With one shared K register, ``dec_last`` comes at beat 4
       and the words are fetched with S = 5.
     - minor
     - OUTPUT keeps its own K and S, taken when decoding ends.
     - ``+test=big_small`` with long ``dec_ready`` stalls
   * - R7
     - With 10-bit modulo metrics and every input saturated, a compare
       difference reaches 512 and wraps.
     - minor
     - 11-bit metrics. The bound (768, and 832 just after the start state) is
       derived in the design plan.
     - ``make model-test`` (compare and spread asserts, a 10-bit variant
       must overflow), ``tests/unit/siso_pair_tb.sv``, ``+test=saturated``
   * - R8
     - The drain limit was given as 187 cycles, but
       (12,288 - 769) / 12 - 768 = 191.
     - minor
     - Corrected to 191.
     - none needed. Throughput is measured in ``+test=workload``
   * - R9
     - The iteration count written from 6 to 3 during half-iteration 8, or
       written as 0, makes the sequencer overrun or skip the hard-decision
       pass and output stale bits.
     - minor
     - I is latched per block when decoding starts. Values outside 1 to 8
       are refused with ``pslverr``.
     - ``+test=iter`` (count changed between and during blocks, 0 and 9
       refused)
   * - R10
     - Both ports of an LLR bank can get one address in one cycle: in scan
       shift, and with a malformed header (K = 6,144 with f1 = f2 = 0 gives
       about 700 collisions per half-iteration). The read data is then
       undefined.
     - minor
     - The wrapper disables both ports while ``scan_en`` is 1 and returns the
       written data on a collision. Illegal K is rejected by range and step.
     - ``+test=malformed`` (f1 = f2 = 0 and an illegal K, no hang, next block
       correct), scan shift simulation through every chain (planned)
   * - R11
     - The top grid had no vertical layer. Metal5 and TopMetal2 are both
       horizontal, so nothing crossed the top's Metal1 rails.
     - minor
     - Vertical TopMetal1 straps over the top's own cells and SRAMs, outside
       the partitions.
     - grid and IR checks of the first top layout (planned)
   * - R12
     - Edge metrics and scan data hop between neighbor partitions over 40 um.
       With up to 0.6 ns of skew between partitions hold fails by up to about
       0.5 ns, and each partition's own run cannot see it.
     - minor
     - Early-arrival budget of 0.3 ns on those partition inputs, padded inside
       the partition. Partition clock pins within 0.1 ns of each other.
       Lock-up latches on scan hops.
     - flat timing, hold at the fast corner in both modes (planned)
   * - R13
     - The SRAM input hold at the fast corner is 0.3 to 0.65 ns, against 0.12
       to 0.17 ns from a register beside the macro, which would take about
       1,000 delay cells. The kit's fast SRAM view is at -55 C.
     - minor
     - SRAM clocks about 0.5 ns early. Any remaining hold cells count in the
       top's area. The -55 C view is used as the nearest the kit ships.
     - hold at the fast corner after the clock tree, with the hold cell count
       recorded in the run (planned)

Checked and found sound: one common word for all eight banks in interleaved
order, the bank permutation for all 188 sizes, a three-stage butterfly for all
64 permutations and their inverses, no read meeting a write on one word in a
correct schedule, header widths, packed hard-decision words, 10,849 cycles per
6,144-bit block, the six-cycle read round trip, the SRAM read path, the pin
sides, the outline ratio and the keep-out share.

Later findings
==============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Each reset acted asynchronously on the other clock domain's running
       logic. ``rst_n`` falling shortly before a ``pclk`` edge could raise
       ``pready`` with ``pslverr`` = 0 within the master's budget, so a lost
       write read as done. ``presetn`` falling near the ``clk`` edge that
       writes ITER could leave the register partly written (0, for example).
     - serious
     - Assertion and release of each reset are both synchronized into the
       other domain. The crossing is a four-phase level handshake with holding
       registers that no reset clears, and ``pready`` and ``pslverr`` are
       registered in ``pclk``.
     - bench reset runs, ``apb_regs`` unit test
