Trial netlist
=============

First synthesis and window length
---------------------------------

Both levels were synthesized at the slow corner with the technology LEF for
wire estimates, registers kept one to one with the RTL, and every flop mapped
to the plain flop whose scan twin the floorplan stage swaps in. The partition
was synthesized at three window lengths from the same RTL (221cf12, parameter
``WIN`` set on the synthesis command line).

.. list-table::
   :header-rows: 1

   * - level
     - W
     - cells
     - flops
     - area incl. SRAM (um2)
     - unrepaired WNS (ns)
   * - siso_pair
     - 16
     - 28,047
     - 7,170
     - 710,120
     - -0.14
   * - siso_pair
     - 20
     - 30,456
     - 8,266
     - 776,560
     - -0.22
   * - siso_pair
     - 24
     - 32,563
     - 9,362
     - 844,026
     - -0.51
   * - tdec, partition as a black box
     - 16
     - 13,184
     - 4,363
     - 2,407,797
     - +1.16

The plan estimated 18,000 cells per partition and 12,000 at the top. Each
step of W adds about 560 cells, nearly all of them window-buffer and
alpha-store flops and their read multiplexers, so no legal W comes near the
estimate. We set W = 16, the nearest, and report the partition at 28,047
cells against the estimate. It stays under the sign-off ceiling of 36,000.
The excess over the estimate lies in the flops: per engine four windows of
inputs (15 bits an entry), one window of alpha (77 bits an entry, stored
relative to state 0), three recursion registers, the edge stores of both
decoders and a four-stage LLR pipeline. The plan's 6,400 flops assumed about
three windows of input buffer; the schedule needs four (one arriving, one in
the dummy recursion, one forward, one backward).

The decoded bits of every test case are the same at W = 16 and W = 20, and the
workload block interval fell from 10,881 to 10,737 cycles (57.2 Mbps).

First placements
----------------

The first placements of both levels (221cf12, W = 20) met timing: +1.312 ns
in the partition and +0.703 ns at the top, worst at the ``scan_out[7]`` port
through the 5 ns functional budget.

After the change to W = 16 (a380aeb) the partition outline shrank to
719.04 x 2139.48 um and the die to 4238.40 x 3231.90 um, and the top missed
by 0.658 ns (TNS -2.694 ns):

::

  Startpoint: u_qpp_agen.head_bank_q[1]
  Endpoint: u_bank_net.wr_out_q[3]
     0.636    0.636 ^ u_qpp_agen.head_bank_q[1]/Q (sg13g2_sdfrbpq_1)
     ...     (settings adders, 29 buffers and the three write stages)
     0.012    9.947 ^ u_bank_net.wr_out_q[3]/D (sg13g2_sdfrbpq_1)
            -0.658   slack (VIOLATED)

The write network took its switch settings from the replay head's bank and c1
through three-bit adders in the same cycle in which the write data cross the
die from the partitions. The select lines fan out to 72 multiplexers in each
of three stages. The fix (fc798f9) computes the settings when the head is
loaded and registers them with it, so the select lines start at flops. The
top then placed at +0.749 ns and the partition at +0.624 ns.

.. list-table::
   :header-rows: 1

   * - level
     - before (a380aeb)
     - after (fc798f9)
   * - tdec WNS
     - -0.658 ns
     - +0.749 ns
   * - tdec TNS
     - -2.694 ns
     - 0
   * - siso_pair WNS
     - +0.990 ns
     - +0.624 ns

The partition's RTL and flow scripts are the same in both runs, and its
synthesis gave the same counts and slack; its placed slack still moved by
0.37 ns. Synthesis read one more file in the second run (the new top-level
settings module), which can reorder the netlist. We have not traced it further.

Checks at placement (fc798f9): the floorplan check passes every item of the
partition at both stages, including 53.84% starting utilization against 54%,
pins on their planned sides and layers, facing heights for the west and east
pins, and eight chains holding all 7,170 scan flops. At the top it passes the
keep-out (10.0% of the die, blocked on every layer, nothing inside), the
partition row (channels 39.84 um) and the pins, and fails one item:
``macros:banks`` finds the upper bank row more than one row below the core's
top edge, so it counts all eight banks as the lower row. This is open.

Pictures: runs/siso_pair_place.png and runs/tdec_place.png, from fc798f9.
