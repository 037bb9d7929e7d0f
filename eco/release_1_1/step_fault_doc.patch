diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -310,7 +310,8 @@
      - STATUS
      - RO
      - 0x8
-     - [0] loading, [1] decoding, [2] outputting, [3] header expected
+     - [0] loading, [1] decoding, [2] outputting, [3] header expected,
+       [4] step fault
    * - 0x00C
      - BLOCKS
      - RO
@@ -358,10 +359,62 @@
 * STATUS[3], header expected, is 1 after reset and from each tail beat until
   the next header. It is 0 while a block loads and while the beats after a
   rejected header are consumed.
+* STATUS[4], step fault, is set by any ``clk`` cycle in which the four
+  partitions' write strobes (``wr_valid``) differ, and stays 1 until the core
+  reset. It is set at the ``clk`` edge that ends that cycle. In operation
+  the strobes never differ (see Cycle timing under Partition interface), so
+  the bit reads 0 unless a partition's control has failed. The bit drives
+  nothing in the design.
 
 STATUS[0] and STATUS[2] can both be 1. STATUS[1] is never 1 together with
 STATUS[0] or STATUS[2].
 
+Step faults
+-----------
+
+The write-back of every half-iteration is timed by ``u_pair0``'s ``wr_valid``
+alone. The strobes of ``u_pair1`` to ``u_pair3`` reach only the step check,
+so a slip of one of them sets STATUS[4] and changes nothing else. A slip of
+``u_pair0`` reaches the write-back as well. The table gives the outcome of a
+single missing strobe (0 in one of the S cycles in which the others are 1)
+and of a single extra one (1 in a cycle in which the others are 0). E, S and
+W are those of Cycle timing under Partition interface, and an extra strobe
+is placed by the edge at which it leaves the output register.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 20 50
+
+   * - slip
+     - STATUS
+     - streams and results
+   * - ``u_pair1``, ``u_pair2`` or ``u_pair3``, missing or extra strobe
+     - bit 4 set, the other bits as without the slip
+     - the block in progress and the blocks after it are decoded and output
+       as before, with correct data
+   * - ``u_pair0``, missing strobe
+     - 0x1A (step fault, header expected, decoding) until ``rst_n``
+     - the write-back waits for the missing strobe, so the half-iteration
+       never ends and decoding stops. ``dec_valid`` and ``llr_ready`` stay
+       0, so no beat is output and no header is taken, and BLOCKS does not
+       count the block. The APB side works as before
+   * - ``u_pair0``, extra strobe at an edge from E+min(W,S)-3 to E+3W+7
+     - bit 4 set. The other bits change as without the slip, but one cycle
+       earlier from the end of that half-iteration on
+     - the extra strobe is taken as the half-iteration's first write. The
+       first place in that half-iteration's write order takes whatever the
+       engines' outputs hold, every result is written one place later, and
+       the last one is lost. The block is output with its S beats and
+       ``dec_last``, but its data can be wrong. Later blocks are decoded as
+       before
+   * - ``u_pair0``, extra strobe at any other edge
+     - bit 4 set, the other bits as without the slip
+     - no write is pending, so the block is decoded and output as before
+
+An ``rst_n`` of minimum length clears STATUS[4] and ends a stopped decoding,
+whose block is lost. The next block is then decoded as usual (see Outcomes
+around resets).
+
 APB access
 ==========
 
@@ -491,6 +544,11 @@
        of a later block
    * - ``presetn`` alone during traffic
      - no effect on the streams, registers or decoding
+   * - STATUS[4] at a reset
+     - ``rst_n``, alone or with ``presetn``, clears it when the core reset is
+       asserted, and it reads 0 from the first access executed after the
+       release. ``presetn`` alone leaves it as it was. A reset in mid-block
+       stops the four partitions' strobes together, so it never sets the bit
 
 Shared resources and ordering
 =============================
@@ -701,9 +759,27 @@
 ``wr_valid`` is 1 with ``wr_ext*`` and ``wr_hard*`` on S consecutive edges,
 one per step, in window order and, within a window, from its highest offset
 down to its lowest (window 0 gives offsets min(W,S)-1 down to 0, then window 1
-follows). The output cycles depend only on S and W, and both engines of all
-four pairs give their outputs in the same cycles. The top writes ``wr_ext*`` back when ``seq_last`` = 0 and ``wr_hard*`` when
-``seq_last`` = 1.
+follows). The top writes ``wr_ext*`` back when ``seq_last`` = 0 and
+``wr_hard*`` when ``seq_last`` = 1.
+
+The input cone of ``wr_valid`` holds only ``clk``, ``rst_n``, ``seq_start``
+and ``seq_size``, and both engines of a pair give their outputs in the same
+cycles. The top drives these four pins of all four partitions from the same
+nets, and every partition captures them at the same edge. The four
+partitions' ``wr_valid`` therefore agree in every ``clk`` cycle from the
+first release of the core reset on:
+
+* for every legal K and every iteration count, during loading, decoding and
+  output and between blocks, with any data, any f1 and f2, and any stall of
+  the output,
+* through every later ``rst_n``, which resets them together, and through
+  ``presetn``, which they do not see.
+
+No partition is ever without work while another writes, because every engine
+has S steps (at least 5) in every half-iteration. Unless a partition has
+failed, the strobes can only differ while ``scan_en`` = 1, in scan capture,
+or before the first core reset after power-up. The top compares them in
+every ``clk`` cycle (STATUS[4], see Step faults under Registers).
 
 A parity load is captured in the input register at edge L. The parity banks'
 port registers take it at L+1 and the SRAMs write word ``ld_addr`` at L+2.
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -156,6 +156,35 @@
 bit w & 31, masked to that bit. LOAD writes {8'b0, Ls} with mask 0x3FFF, which
 clears the extrinsic.
 
+Step check
+----------
+
+The write generator follows pair 0's ``wr_valid`` alone, so a partition whose
+control falls out of step (an upset in its slot counter or recursion control,
+for example) would have its results written with another partition's timing.
+The top therefore compares the four strobes:
+
+* A partition's ``wr_valid`` depends only on ``rst_n``, ``seq_start`` and
+  ``seq_size``, which all four take from the same nets of the top and capture
+  at the same edge. The strobes agree in every ``clk`` cycle after the core
+  reset, for every legal K and iteration count (see the partition's cycle
+  timing in the interface specification).
+* In every ``clk`` cycle the top forms the AND and the OR of the four
+  strobes. If they differ, a flop sets STATUS[4] (step fault) and holds it.
+  The flop is in ``clk`` and is reset asynchronously by the synchronized core
+  reset, like every other register of the top, so only ``rst_n`` clears it.
+* The flag drives nothing. The write-back still follows pair 0's strobe, so
+  a slip of pair 1, 2 or 3 changes no result. A missing strobe of pair 0
+  leaves a write pending, which stops decoding until ``rst_n``. An extra one
+  that comes while the first write of a half-iteration is pending moves that
+  half-iteration's writes by one place, so the block can be output with wrong
+  data (see Step faults in the interface specification).
+
+The strobes come straight from the partitions' output registers, so the
+compare and the flop have the 6.0 ns that every partition output leaves the
+receiver (see Partition budgets), across up to 2.3 mm between ``u_pair0``
+and ``u_pair3``.
+
 Throughput
 ==========
 
