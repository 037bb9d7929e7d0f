==========================
Corcovado-TDEC design plan
==========================

Corcovado-TDEC decodes LTE turbo code blocks of 40 to 6,144 bits (3GPP TS
36.212, section 5.1.3.2). Eight radix-2 max-log-MAP SISO engines work on one
block at a time. Engine j owns segment j, the positions j*S to j*S+S-1 with
S = K/8, in both half-iterations. The engines sit in four copies of one
hardened partition, ``siso_pair``, with two engines and two parity banks each.
The top level, ``tdec``, holds what every engine must reach: eight LLR banks,
the QPP address generators and the butterfly network between banks and
engines. It also holds the input and output streams, the sequencer, the tail
unit and an APB3 register file.

We build it in IHP SG13G2 for a 100 MHz core clock. Ports, stream formats and
registers are given in the interface specification.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - item
     - name
     - notes
   * - top level
     - ``tdec``
     - partition instances ``u_pair0`` to ``u_pair3``, west to east
   * - partition
     - ``siso_pair``
     - engines ``u_engine0``, ``u_engine1``, parity banks ``u_parity0``,
       ``u_parity1``
   * - core clock
     - ``clk``
     - 10 ns in ``func`` (8.333 ns in the 120 MHz grade), 40 ns in
       ``shift``
   * - APB clock
     - ``pclk``
     - 20 ns in ``func``, 40 ns in ``shift``, asynchronous to ``clk``
   * - core reset
     - ``rst_n``
     - active low, asserted asynchronously, release synchronized once at the
       top
   * - APB reset
     - ``presetn``
     - active low, release synchronized in ``pclk``
   * - modes
     - ``func``, ``shift``
     - ``shift`` holds ``test_mode`` = 1 by case analysis and leaves ``scan_en``
       free

The partition has ``clk`` only. These names are used by the sign-off limits and
stay fixed.

Data flow
=========

A block passes through three phases:

* LOAD takes the S+1 beats of a block. Each data beat writes one word in each
  of the eight LLR banks (systematic value, extrinsic cleared to 0) and one
  word in each of the eight parity banks. The tail beat goes to the tail unit.
* DECODE runs 2I half-iterations. Odd ones are decoder 1 in natural order, even
  ones are decoder 2 in interleaved order. The last writes hard decisions
  instead of extrinsics.
* OUTPUT sends K/8 beats of packed hard decisions. It works from its own copy
  of K and S, taken when DECODE ends, because the next header arrives while it
  runs.

OUTPUT of one block overlaps LOAD of the next, since they use different ports
and different words. The next DECODE waits for OUTPUT to end. The iteration
count I is latched for each block when its DECODE starts.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 44

   * - bank
     - macro
     - count
     - contents
   * - LLR bank
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 8, top
     - bank j, word t: position j*S+t, [5:0] systematic, [13:6] extrinsic.
       Words 768 to 791: hard decisions of segment j, 32 to a word
   * - parity bank
     - ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
     - 2 per partition
     - word t: [5:0] parity 1, [11:6] parity 2 of the engine's step t
       (parity 2 is already in interleaved order)

Port A of an LLR bank reads and port B writes with a bit mask, so an extrinsic
write leaves the systematic field alone. Every SRAM is behind a wrapper that
registers the address and write data, ties ``A_DLY``/``B_DLY`` to 1, holds the
BIST pins off and registers the read data in the cycle after the macro's edge.
A request reaches the macro two edges after it is presented, and its read data
is back in the third cycle. Both ports are disabled while ``scan_en`` is 1.

The macro has no collision logic. When a read meets a write on one word, the
wrapper leaves port A disabled and serves the read from port B in
write-through mode, so the read returns (old & ~mask) | (data & mask). The
select between the two ports sits after the read registers. The parity bank
is single-ported, and a read with a write there also returns the word being
written.

Parallel access
---------------

In natural half-iterations engine j reads bank j at word t in step t. In
interleaved ones it reads position pi(j*S+t), with
pi(i) = (f1*i + f2*i*i) mod K. That position lies in bank floor(pi(j*S+t)/S)
at word pi(j*S+t) mod S. Because S divides K the word equals pi(t) mod S for
every j, so all eight banks share one address and only the bank-to-engine
permutation changes from step to step::

    P(j) = (q + c1*j + c2*j*j) mod 8
    q    = floor(pi(t) / S)
    c1   = (f1 + 2*f2*t) mod 8      (odd)
    c2   = (f2*S) mod 8             (even)

There are 64 such permutations, and a three-stage radix-2 butterfly routes each
of them and its inverse. The generator keeps pi(t) and its step
d(t) = pi(t+1) - pi(t) = f1 + f2*(2t+1) as (bank, word) pairs. It starts from
d(0) = f1 + f2 and adds 2*f2 each step, so each step needs one word adder with
a conditional subtract of S and a 3-bit bank adder. c1 is its own 3-bit
counter, starting at f1 mod 8 and adding 2*f2 mod 8 each step. When a block
starts, d(0) and 2*f2 are split into (bank, word) pairs by a division by S
that takes one quotient bit a cycle, and an interleaved half-iteration waits
for that set-up to finish. Natural order runs the same recursion with a step
of one word and P(j) = j.

The engines emit results in reverse order within each window. The write
generator keeps every read step's (bank, word) in a 128-stage shift register
that moves every cycle, so an entry can be taken back until 127 cycles after
its read. A head register, loaded one write ahead, follows the engines' order
(window by window, each from its highest offset down) and is taken whenever
pair 0's ``wr_valid`` is 1. The longest wait is that of each window's lowest
offset, whose result leaves 4W + 10 cycles after its read (74 at W = 16 and
106 at W = 24). c1 is not stored, because it depends only on t mod 4, and is
recomputed from the position when the head is loaded.

The write network's seven switch settings are computed from (q, c1, c2) when
the head is loaded and are registered with it, so the network's select lines
come from flops. Computing them in the write cycle, in series with the write
data crossing the die, missed timing at placement by 0.658 ns
(runs/trial_netlist.rst). The same settings logic serves the read direction,
where the settings follow the read through three registers to meet the data
at the network.

An extrinsic is written to port B at the word and bank it was read from, with
mask 0x3FC0. A hard decision of segment offset w goes to word 768 + (w >> 5),
bit w & 31, masked to that bit. LOAD writes {8'b0, Ls} with mask 0x3FFF, which
clears the extrinsic.

Step check
----------

The write generator follows pair 0's ``wr_valid`` alone, so a partition whose
control falls out of step (an upset in its slot counter or recursion control,
for example) would have its results written with another partition's timing.
The top therefore compares the four strobes:

* A partition's ``wr_valid`` depends only on ``rst_n``, ``seq_start`` and
  ``seq_size``, which all four take from the same nets of the top and capture
  at the same edge. The strobes agree in every ``clk`` cycle after the core
  reset, for every legal K and iteration count (see the partition's cycle
  timing in the interface specification).
* In every ``clk`` cycle the top forms the AND and the OR of the four
  strobes. If they differ, a flop sets STATUS[4] (step fault) and holds it.
  The flop is in ``clk`` and is reset asynchronously by the synchronized core
  reset, like every other register of the top, so only ``rst_n`` clears it.
* The flag drives nothing. The write-back still follows pair 0's strobe, so
  a slip of pair 1, 2 or 3 changes no result. A missing strobe of pair 0
  leaves a write pending, which stops decoding until ``rst_n``. An extra one
  that comes while the first write of a half-iteration is pending moves that
  half-iteration's writes by one place, so the block can be output with wrong
  data (see Step faults in the interface specification).

The strobes come straight from the partitions' output registers, so the
compare and the flop have the 6.0 ns that every partition output leaves the
receiver (see Partition budgets), across up to 2.3 mm between ``u_pair0``
and ``u_pair3``.

Throughput
==========

A half-iteration takes S steps plus a drain of D cycles, so that its last
extrinsic lands in the bank before the next half-iteration reads. With the
load of S+1 beats, a block in steady state takes::

    cycles = (S + 1) + 2I (S + D)

The sequencer starts half-iterations S + 3W + 14 cycles apart, so
D = 3W + 14. It is made of the read generator's three-cycle lead on the
partition, the partition's 3W + 7 cycles from E to its last output beyond the
S steps (see the partition timing in the interface specification), the
three-cycle write path, and one edge from the last SRAM write to the next
generator start.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - K = 6,144, I = 6, W = 16
     - value
   * - S
     - 768
   * - D = 3W + 14
     - 62
   * - cycles per block by the formula, 769 + 12 x 830
     - 10,729
   * - cycles per block, measured
     - 10,737
   * - throughput at 100 MHz, measured
     - 57.2 Mbps
   * - cycles allowed by the 50 Mbps limit, 6,144 / 50 Mbps
     - 12,288
   * - largest D within the limit, (12,288 - 769) / 12 - 768, rounded down
     - 191

The measured figure is the bench's ``workload`` run, which prints the
steady-state interval between the headers of consecutive 6,144-bit blocks in
a back-to-back run as ``FIGURE block_cycles``. It lies eight cycles above the
formula, which leaves out the hand-overs between phases. At W = 20 the same
run measured 10,881 cycles against 10,873 by the formula
(runs/trial_netlist.rst). At W = 24 the formula gives 11,017 cycles
(55.8 Mbps). Every legal W stays far inside the limit of 191 for D.

With ``dec_ready`` held at 1, OUTPUT sends its S beats within S + 6 cycles,
counted from the first cycle in which STATUS[2] is 1 to the ``dec_last``
transfer, for every legal S but a few small ones. At S = 5 to 11 the word
fetch sets the pace, and a block takes 16 to 18 cycles. At S = 33, 34, 35,
37, 66 and 98 the short last word of each segment costs 2 to 6 more cycles
(S = 33 takes 45). These figures come from the output timing bench
(tests/unit/output_timing_tb.sv, run by ``make top-test``), which simulates
the output unit alone over all 188 sizes and fails where a size outside
this list takes more than S + 6 cycles. The next DECODE waits for OUTPUT to end, so where
OUTPUT outlasts the next LOAD the difference adds to the block interval.

Read round trip
===============

From the read generator's register to the data at an engine's branch metric
input the RTL takes six cycles against a limit of seven. G is the edge at
which the generator register holds step t = 0. The read round-trip test
(tests/unit/round_trip_tb.sv) finds six cycles for every engine.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - edge
     - register
     - path to the next stage
   * - G+t
     - read generator (word, permutation)
     - across the channel to the address register beside each bank
   * - G+1+t
     - bank address register
     - to the macro pins, captured at the SRAM clock edge
   * - G+2+t
     - SRAM clock edge
     - macro access, about 7.5 ns at the slow corner
   * - G+3+t
     - read register at the macro
     - three butterfly stages
   * - G+4+t
     - network register
     - down to the partition pin, arriving by 6.0 ns
   * - G+5+t
     - partition input register
     - to the engine
   * - G+6+t
     - engine branch metric input
     -

Nothing but the read register may sit on the SRAM read data. With the SRAM
clock early (see Clocking) we expect 1.3 to 1.5 ns of setup slack on that path
at the slow corner. The seventh cycle is kept in
reserve for a second network stage if placement needs one, and using it only
moves G one edge earlier. The partition input register captures step t at
E+2+t, where E is the edge at which it captures ``seq_start``, so G = E-3 and
the top's ``seq_start`` register rises at E-1.

The write path is the mirror image. The partition output register shows
``wr_valid`` at edge e, the network register (inverse butterfly) takes it at
e+1, the bank input register at e+2 and the SRAM writes at e+3. The write
generator's registers (address, mask and the network settings) are loaded at
e+1 beside the network register. The sequencer restarts the read generator one
edge after the previous half-iteration's last SRAM write, so the first SRAM
read of the next half-iteration comes three edges after that write.

Decoding algorithm
==================

The model and the RTL agree bit for bit on everything in this section.

Trellis
-------

The constituent code is the LTE recursive systematic code of 3GPP TS 36.212,
section 5.1.3.2.1. The state is s = 4*s1 + 2*s2 + s3, with s1 the newest bit.
For input u::

    a    = u ^ s2 ^ s3
    p    = a ^ s1 ^ s3
    next = {a, s1, s2}

LLRs are positive for a logical 0. Ls and Lp are 6-bit signed. The extrinsic
La and Le are 8-bit signed, saturated to [-128, 127], and start at 0 for each
block.

Branch metric and recursions
----------------------------

At step i, with A_i = Ls_i + La_i (9-bit signed)::

    g(u, p)        = (u == 0 ? A_i : 0) + (p == 0 ? Lp_i : 0)
    alpha_i+1(s')  = max over the two (s, u) with next(s, u) = s' of
                     alpha_i(s) + g(u, p(s, u))
    beta_i(s)      = max over u of beta_i+1(next(s, u)) + g(u, p(s, u))

Metrics are 11-bit two's complement and wrap. A modulo compare takes
a >= b when (a - b) mod 2^11, read as a signed 11-bit number, is not negative.
A metric vector on any 88-bit bus carries state s in bits [11s+10 : 11s].
The start value for an impossible state is NEG = -256 (0x700).

Metric width
------------

The modulo compare is right as long as the true difference of the two
candidates stays below 1024 in magnitude. We bound it as follows:

* The two branches into a state come from predecessors that differ only in
  s3, so they carry complementary (u, p). The same holds for the two branches
  out of a state. Two such branch metrics differ by at most the largest
  magnitude of Ls + La plus that of Lp, 160 + 32 = 192, and the four values of
  g at one step also lie within 192 of each other.
* The code has memory 3, so every state is reached from every state in exactly
  three steps. After three steps the spread of the metrics (largest minus
  smallest) is therefore at most 3 x 192 = 576, whatever it was before.
* A compare adds the spread of its two metrics to the difference of their
  branch metrics, at most 576 + 192 = 768.

768 is below 1024, so 11 bits suffice. A 10-bit metric compares right only
below 512, and with saturated inputs a compare difference reaches 512, so
10 bits are not enough. Near a start from
{0, NEG x7} the spread can reach 256 + 2 x 192 = 640 before the third step, so
the compare is at most 832 there, still below 1024. The model asserts that
every compare difference and every spread stays below 1024, and a 10-bit
version of the model must show an overflow on saturated input.

LLR and extrinsic
-----------------

At position i the metrics are normalized to state 0, which is exact because
the spread is below 1024::

    an(s)  = alpha_i(s) - alpha_i(0)           (mod 2^11, signed)
    bn(s)  = beta_i+1(s) - beta_i+1(0)         (mod 2^11, signed)
    m(s,u) = an(s) + (p(s,u) == 0 ? Lp_i : 0) + bn(next(s,u))
    raw    = max_s m(s,0) - max_s m(s,1)       (13-bit signed)
    Le     = sat8((3 * raw) >>> 2)
    hard   = (raw + Ls_i + La_i) < 0 ? 1 : 0

The shift is arithmetic (floor), and sat8 saturates to [-128, 127].

Half-iterations
---------------

Half-iterations are numbered h = 1 to 2I. In odd h (decoder 1, natural order)
engine j in step t uses position n = j*S+t, with Ls(n), the stored extrinsic
of n as La, and parity 1 of n. In even h (decoder 2, interleaved order) it
uses n = pi(j*S+t), with Ls(n), La(n) and parity 2 of index j*S+t. Every
half-iteration but the last writes Le of step t back as the extrinsic of the
same n. The last (h = 2I) writes the hard decision as bit n of the output
instead.

Windows and engine schedule
---------------------------

Window w covers segment offsets w*W to min((w+1)*W, S)-1, and there are
nw = ceil(S/W) windows, the last possibly short. The window length W is a
parameter (``WIN``, 16 to 24 allowed), set to 16 after the first synthesis
(see Size). The forward recursion runs
once over the whole segment. Each window's backward recursion starts from a
dummy backward recursion over the next window. The engine works in slots of W
cycles, counted from the arrival of step 0:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - slot
     - work on window w
   * - w
     - inputs arrive and are buffered
   * - w+2
     - forward recursion over window w (alphas stored), dummy backward
       recursion over window w+1
   * - w+3
     - backward recursion over window w and its LLRs, highest offset first

So in any slot one window arrives, one is run as a dummy, one is run forward
and one is run backward. The input buffer therefore holds four windows and the
alpha store one. The dummy
starts from all-zero metrics at the end of window w+1, except when w+1 is the
segment's last window, where it starts from the east edge metrics
(``beta_in``). The last window's own backward recursion starts from
``beta_in``.

The LLRs leave in window order, and within a window from the highest offset
down to the lowest. They leave on S consecutive edges, from E+3W+8 to
E+S+3W+7, where the partition captures step t at E+2+t. The last LLR therefore
follows the last input by 3W + 6 edges.

Edge metrics
------------

At the end of half-iteration h, engine j keeps alpha at offset S (after the
last forward step) as ``alpha_out`` and beta at offset 0 (after the backward
recursion of window 0) as ``beta_out``, one pair for each decoder. In the next
half-iteration of the same decoder (h+2):

* engine j > 0 starts its forward recursion from engine j-1's ``alpha_out``,
* engine j < 7 takes engine j+1's ``beta_out`` as ``beta_in``,
* engine 0 always starts from {0, NEG x7},
* engine 7 always takes the tail metrics of the decoder in use.

In the first half-iteration of each decoder in a block the interior edge
metrics are all zero. No engine needs to know its position, because the top
drives ``u_pair0``'s west alpha input with the start state and ``u_pair3``'s
east beta input with the tail metrics.

Tail metrics
------------

The tail beat carries d(0), d(1), d(2) of indices K to K+3 (3GPP TS 36.212,
section 5.1.3.2.2). The tail unit forms the six tail LLRs of each decoder:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - symbol
     - decoder 1
     - decoder 2
   * - x at K, z at K
     - d0[K], d1[K]
     - d0[K+2], d1[K+2]
   * - x at K+1, z at K+1
     - d2[K], d0[K+1]
     - d2[K+2], d0[K+3]
   * - x at K+2, z at K+2
     - d1[K+1], d2[K+1]
     - d1[K+3], d2[K+3]

A termination step from state s has a = 0, u = x = s2 ^ s3, z = s1 ^ s3 and
next state {0, s1, s2}, with branch metric (x == 0 ? Lx : 0) +
(z == 0 ? Lz : 0). Starting from beta = {0, NEG x7} at K+3, three backward
steps over K+2, K+1 and K (one branch per state, no compare) give the tail
metrics at K, 11-bit and packed like any metric vector. Every state reaches
state 0 in these three steps, so the NEG values drop out and the spread is at
most 3 x 64 = 192.

Partition budgets
=================

Every partition port goes into a register or comes straight from one, so the
budget split is simple:

* Inputs arrive at most 6.0 ns after the clock edge. With 0.3 ns of setup
  uncertainty the partition keeps 3.7 ns from pin to register.
* Outputs leave at most 3.7 ns after the edge, so the receiver keeps 6.0 ns
  after uncertainty. Between neighbors that leaves 2.3 ns for 40 um of wire.
  From the network register down to a partition pin the top has 6.0 ns.
* ``west_alpha_in``, ``east_beta_in`` and ``scan_in`` may change 0.3 ns before
  the partition's clock edge. A neighbor launches them over only 40 um of
  wire, so the partition pads these hold paths itself. The 0.3 ns covers the
  0.1 ns allowed between partition clock pins, the 0.05 ns hold uncertainty
  and OCV on the two insertion delays.
* Scan data pass between partitions through the top's lock-up latches,
  which open at the falling edge. ``scan_in`` therefore arrives at most
  1.0 ns after mid-cycle (6.0 ns at 10 ns, 21.0 ns in shift at 40 ns).
  ``scan_out`` leaves within 3.0 ns and holds for 0.3 ns after the edge,
  because the latches close up to 0.35 ns after the partition's registers
  are clocked and the last partition's chains run on to the top's ports.

One pin set and one set of budgets serve all four placements, all in
orientation R0. The budget check of the four placements holds the top to
this one set at every partition pin, in both modes at both corners.

Floorplan
=========

Sizes
-----

The partition's area is set by its flops. The plan estimated about 6,400 scan
flops at W = 20, assuming about three windows of input buffer. The schedule
needs four (one arriving, one in the dummy recursion, one forward, one
backward), and the first synthesis gave 7,170 flops at W = 16. The outline is
derived from the synthesized netlist after the scan flops are swapped in:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - partition content, W = 16
     - area
   * - cells, 7,170 scan flops included
     - 0.655 mm2
   * - two parity banks, 236.8 x 336.5 um each
     - 0.159 mm2
   * - total
     - 0.814 mm2
   * - core at 54% starting utilization, aspect 3.0
     - 1.51 mm2

The core is rounded up to whole sites and rows, 709.44 x 2131.92 um, which
gives 53.84% starting utilization. With margins of 4.80 um (east, west) and
3.78 um (north, south) the partition measures 719.04 x 2139.48 um. The aspect
of 3.0 is chosen so that four partitions in a row under the bank band give a
die near 1.3 to 1.

The die follows from the partition:

* Height: the 30.24 um core margin on both sides, the partition
  (2,139.48 um), a 60 um gap above it, two LLR banks (685.5 x 385.4 um each)
  and the 200 um channel between the bank rows, rounded up to whole rows,
  give 3,231.90 um.
* Width: the partition row is a 40 um channel beside the keep-out, four
  partitions with three 40 um channels and the east core margin, 3,066.40 um.
  The keep-out is square and a tenth of the die, so its side k satisfies
  k^2 = 0.1 x (3,066.40 + k) x 3,231.90, which gives 1,170.1 um, rounded up to
  1,171.80 um on the row grid. The die is 4,238.40 um wide after rounding to
  sites.
* That gives 13.7 mm2 and an aspect ratio of 1.31 to 1. The keep-out takes
  10.0% of the die.

The partition pitch is 758.88 um, which leaves channels of 39.84 um. The bank
rows stand at y = 2,226.42 um (lower) and 2,812.32 um (upper), with a
200.53 um channel between them. All sizes in this section were measured at
placement (commit fc798f9, runs/trial_netlist.rst).

Placement
---------

* The southwest corner, 1,171.80 um square, is the monitor keep-out. It is an
  obstruction on every metal and cut layer, with a placement blockage one halo
  (10 um) wider, because the rails of a row that starts on its edge would
  otherwise reach into it. The power grid leaves it out.
* The four partitions form one row along the south edge east of the keep-out,
  all in R0, ``u_pair0`` in the west. The channels between them carry only the
  edge metrics and the scan hops, which run between facing pins. They hold a
  placement blockage, and their nets are kept from repair, which had detoured
  them around the blocked channels.
* The eight LLR banks stand in four columns above the partition row, column m
  beside partition m with bank 2m in R0 against the north edge and bank 2m+1
  mirrored (MX) below it. The pins of the two rows face each other across the
  channel that holds ``qpp_agen``, ``bank_net`` and the bank registers. The
  columns stand between the partitions' north pin fields, so the lower row
  leaves an opening of 73.39 um above each field for the wiring down to the
  partitions.
* Inside a partition both parity banks sit in the north corners, in R0 with
  their pins facing south, with the north pins between them. The engines are
  not fenced.
* The LLR input, clock, reset and test pins are on the north edge east of the
  bank band, with ``scan_out`` at its east end near the last partition. The
  decoded output and APB pins are on the east edge beside the bank rows. The
  control units (``llr_input``, ``dec_output``, ``sequencer``, ``apb_regs``,
  ``tail_unit``) are not fenced.
* The region above the keep-out and west of the bank band, about 820 um wide
  and 2,000 um tall, is left over. It has no macro, pin or fence. The placer
  uses only its east edge, beside the channel between the bank rows: in the
  routed top of the closure run (commit 8e64ae6), 2,022 cells of the bank
  network and the control units stand within 375 um of the bank band (x
  from 475 to 849 um, y from 2,442 to 2,903 um), and the rest of the region
  holds filler only.

Partition pins
--------------

* North edge, on Metal4, between the two parity banks: the read, write and
  load pins of engine 0, then ``ld_valid``, ``ld_addr``, the ``seq_*`` pins,
  ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and ``wr_valid``, then the
  read, write and load pins of engine 1.
* West and east edges, on Metal3, at the same heights on both sides, so that
  the pins of neighbouring partitions face each other. The core is cut into
  eight bands from the north, and scan chain k enters and leaves in band k.
  The edge metrics lie between the centres of bands 1 and 2, just below the
  parity banks.

Clocking
========

* The partition has one tree for ``clk``, built after placement with sinks
  clustered eight to a buffer and skew bounded to 0.15 ns. Its port budgets
  are then read again so that they count from the registers' mean clock
  arrival, and the partition writes that arrival at both corners for the top.
* The partition's two parity banks are taken off the clock before its tree
  is built and hung on an earlier tap after it, as the top's LLR banks are,
  so that each bank's clock leads its 36 wrapper registers by about 0.3 ns at
  the fast corner.
* The top builds trees for ``clk`` and ``pclk``. The partitions' clock pins
  are sinks with the insertion delay of their timing view, so that port
  registers at both levels line up. They must lie within 0.1 ns of each
  other, because neighbours exchange edge metrics and scan data over short
  wires, and a pin that the tree reaches early gets a buffer of its own until
  the four are within 0.03 ns.
* The SRAM clock pins are taken off the clock before the tree is built. Each
  bank's two clock pins are then hung on a buffer fed from an earlier tap, so
  that they arrive about 0.45 ns ahead of the bank's wrapper registers at the
  fast corner (about twice that at the slow corner). This gives the 7.5 ns
  read more room and covers the macro's input hold at the fast corner (0.3 to
  0.65 ns, against 0.12 to 0.17 ns from a register beside the macro), which
  would otherwise take about a thousand delay cells. Hold cells added after
  the tree count in the top's area, and those at bank pins are counted
  separately.
* The only paths between ``clk`` and ``pclk`` are the request/acknowledge
  handshake and the reset crossings, all through two-flop synchronizers.

Measured on the routed layouts (runs/siso_pair_first_pass.rst,
runs/tdec_first_pass.rst, and the project's flat timing): the partition's
tree has 1.58 ns of latency and 0.10 ns of skew at sign-off; the top's
``clk`` registers sit at 2.43 ns mean insertion (slow) with 0.12 ns of
spread; the four partition clock pins lie within 0.037 ns (slow) of each
other; the registers at partition ports of both levels lie within 0.194 ns
(slow) and 0.096 ns (fast) in the flat view; the bank clocks lead their
wrapper registers by 0.38 to 0.49 ns at the fast corner; 743 hold cells were
added at the top, 456 of them at bank pins.

Power
=====

* The partitions route signals on Metal2 to Metal5. Their grid has Metal1
  rails, vertical TopMetal1 straps (4.0 um wide, 60 um pitch) that are also
  the supply pins, and Metal5 straps (1.6 um) laid exactly over rails of the
  same net every eighth row. The rails' via stacks under the TopMetal1 straps
  pass through the Metal5 straps and join them. The Metal5 straps are drawn
  after the grid generator, which would otherwise drop the stacks where they
  cross Metal5.
* Over each parity bank, Metal5 straps (2.0 um, 20 um pitch) cross the
  macro's Metal4 supply pins and join the TopMetal1 straps.
* The top routes signals on Metal2 to TopMetal1. Its grid has Metal1 rails,
  vertical TopMetal1 straps (4.0 um, 60 um pitch) over the top's own cells and
  banks outside the partitions, and horizontal TopMetal2 straps (8.0 um,
  80 um pitch) that carry the supply pins. Metal5 straps cross the banks'
  Metal4 supply pins, and the partitions' TopMetal1 pins join the TopMetal2
  straps that cross them.
* The keep-out has no grid.
* The 3% static drop limit is split 1.5% to each level, since the drops add.
  Measured static drop: 0.03% in the partition, 0.054% (VDD) and 0.061%
  (VSS) at the top.

Test
====

* Full scan with muxed scan flops, swapped in after the floorplan and
  stitched by location after global placement. ``scan_in``/``scan_out`` carry
  nine chains: chains 0 to 7 in ``clk``, chain 8 in ``pclk``.
* Each partition has eight chains. Its scan flops are sorted by height and
  split into eight equal groups, chain k taking band k from the north, and
  each chain snakes through columns from its west input to its east output.
  At W = 16 that is 896 or 897 flops a chain.
* Top chain k (0 to 7) runs from ``scan_in[k]`` through a share of the top's
  ``clk`` flops, then through chain k of the four partitions in turn, to
  ``scan_out[k]``. Each hop between neighbouring partitions has a lock-up
  latch (``sg13g2_dllrq_1``, open while ``clk`` is low) placed in the
  channel, 24 in all. The hop from the top's flops into ``u_pair0`` and the
  last hop to ``scan_out`` have none. Both stages of each synchronizer stay
  next to each other in their chain. Chain 8 holds the ``pclk`` flops alone.
* At the top the scan enable is rebuilt after placement as a buffer tree of
  fanout eight.
* Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``.
* ``test_mode`` bypasses the reset synchronizers, so the resets come straight
  from the pins during test.
* Both ports of every SRAM are disabled while ``scan_en`` is 1.
* Shift runs at 25 MHz (40 ns) on both clocks. The scan shift simulation
  (``make scan-shift``) shifts a pattern through every chain of both
  stitched netlists: 896 or 897 flops a partition chain, 4,118 to 4,123 in
  top chains 0 to 7 and 85 in chain 8.

Spare cells
===========

Both levels carry spare cells, so that a change after tape-out can be made
in metal alone. They stand in groups, and every group holds one cell of each
kind:

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - kind
     - cell
     - connection
   * - two-input NAND
     - ``sg13g2_nand2_1``
     - inputs tied low, output open
   * - two-input NOR
     - ``sg13g2_nor2_1``
     - inputs tied low, output open
   * - inverter
     - ``sg13g2_inv_1``
     - input tied low, output open
   * - 2:1 mux
     - ``sg13g2_mux2_1``
     - inputs tied low, output open
   * - buffer
     - ``sg13g2_buf_4``
     - input tied low, output open
   * - scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - D tied low, in a scan chain on its domain's clock, reset and scan
       enable
   * - antenna diode, top only
     - ``sg13g2_antennanp``
     - unconnected
   * - tie
     - ``sg13g2_tielo``, two
     - the group's ten tied inputs, at most eight on each

The flop is the reset scan flop that most of the design's registers use. At
the top every group also holds a diode, because a new net from a partition
pin needs one beside the gate it drives. The partition's abstract carries no
antenna figures, so the top's flow places such diodes by its own rule, and a
metal-only change cannot add a cell. Spares are named
``spare_<place>_<n>_<kind>``, where the place is a control unit or the grid.

Count
-----

We aim at about 1% of the level's routed cells, six functional spares to a
group. That spaces the grid groups about 150 um apart in the partition and
about 300 um at the top, so a new connection stays short, and it costs about
1% of the cell area. Against the routed counts of the closure run (34,612 and
19,687 cells) that gives 58 groups in the partition and 33 at the top. The
grid is refined until it holds at least its share, which gave the partition
one group more. The counts below are those of the finish stage of the spare
build at 8a24226.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 10 10 14 24

   * - level
     - groups
     - spares (each kind)
     - ties
     - diodes
     - area (um2)
     - spare flops
   * - ``siso_pair``
     - 59
     - 354 (59)
     - 118
     - 0
     - about 7,700
     - 59 in ``clk``
   * - ``tdec``
     - 33
     - 198 (33)
     - 66
     - 33
     - about 4,500
     - 30 in ``clk`` with the core reset, 3 in ``pclk`` with the APB reset

The cell counts that the finish stages report give spares and ties apart
from the function's cells.

Placement
---------

The spares are added after global placement and before scan stitching, so
the outlines do not change (partition 719.04 x 2139.48 um, top
4238.40 x 3231.90 um). A standard-cell region is a rectangle of rows clear of
macros, halos and blockages. Strips under 20 um tall or 1,000 um2 in area get
no group. The partition has two regions (below the parity banks and between
them) and the top has 13. The grid gives every region a share of the groups
by its area, and at least one.

Further groups stand beside the control units, found by instance name:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - unit
     - groups
     - domain
     - nearest spare flop to the unit's centre
   * - engine 0 control (slot counter, step schedule)
     - 4
     - ``clk``
     - 29 um
   * - engine 1 control
     - 4
     - ``clk``
     - 14 um
   * - ``apb_regs``
     - 3
     - ``pclk``
     - 20 um
   * - ``sequencer``
     - 2
     - ``clk``
     - 29 um
   * - ``llr_input``
     - 2
     - ``clk``
     - 30 um
   * - ``dec_output``
     - 2
     - ``clk``
     - 27 um
   * - ``bank_net``
     - 2
     - ``clk``
     - 100 um
   * - ``wr_valid`` pin of each partition
     - 1 each
     - ``clk``
     - 16 to 19 um

The distances come from the floorplan check of the spare build at 8a24226.
The centre of ``bank_net``'s cells falls inside ``u_bank3``, so its nearest
spares stand on the rows beside that bank. The groups above the ``wr_valid``
pins serve changes that compare or combine the partitions' strobes.

Chains and trees
----------------

A spare flop is a register like any other from the moment it is placed. The
chains are stitched by location after the spares are in, and the clock trees
and the top's scan enable tree are built afterwards, so every spare flop has
its clock, reset and scan enable from the start. Its reset is the net that
most of its domain's registers use (``rst_n`` in the partition, the core or
APB reset after its test multiplexer at the top). Only D is tied, so a change
rewires D and Q alone and no tree gains a load. The scan shift check still
counts every scan flop in a chain. On the spare build the partition's
chains hold 903 or 904 flops each, 7,229 scan flops with the 59 spares.

Every stage that repairs marks the spare gates and ties as not to be
touched, and leaves the flops free for the tree builder, which stops at such
a sink. The finish stages fail if a group has lost a cell, a gate has changed
its cell or a spare flop is no longer a scan flop.

Floorplan check
---------------

The floorplan check counts the spares of the placed level by kind and by
region, and fails on any of these items:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - fails when
   * - ``spares:kinds``
     - a group lacks a kind, or the functional spares are outside 0.8% to
       1.5% of the other cells
   * - ``spares:regions``
     - a standard-cell region holds no whole group
   * - ``spares:units``
     - a control unit has no spare flop near its centre
   * - ``spares:wiring``
     - a gate input or flop D is off the group's ties, an output drives a
       load, a flop is off its domain's clock or reset, or a domain has no
       spare flop

The faulted partition of ``make test-check-floorplan`` loses the spares
between its parity banks and must fail ``spares:regions``.

Modes and corners
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - modes
     - ``func`` (``clk`` 10 ns, ``pclk`` 20 ns), ``shift`` (both 40 ns,
       ``test_mode`` = 1, ``scan_en`` timed)
   * - setup corner
     - slow, 1.08 V, 125 C
   * - hold corners
     - slow and fast (1.32 V, -40 C)
   * - SRAM fast view
     - 1.32 V, -55 C, the nearest the kit ships to -40 C
   * - OCV
     - 5%
   * - uncertainty
     - 0.3 ns setup, 0.05 ns hold, both modes
   * - port drive and load
     - ``sg13g2_buf_4``, 15 fF
   * - static IR drop
     - 1.5% per level

Size
====

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - level
     - first estimate
     - ceiling
     - planned size, as built
   * - ``siso_pair``
     - 18,000
     - 36,000
     - about 28,000 at W = 16: 28,045 synthesized (7,170 flops), 34,612
       placed and routed
   * - ``tdec`` own logic
     - 12,000, plus hold cells if needed
     - 24,000
     - about 13,000: 13,172 synthesized, 19,687 placed and routed

The synthesized and routed counts come from the closure run (commit
8e64ae6) and include the clock trees, the scan enable tree, repair and hold cells, but no
filler.

W was set after the first synthesis, within 16 to 24, to bring the partition
nearest 18,000 cells. The partition gave 28,047 cells at W = 16, 30,456 at 20
and 32,563 at 24 (runs/trial_netlist.rst). Each step of W adds about 560
cells, nearly all in the window buffers, the alpha store and their read
multiplexers, so no legal W comes near the estimate. We chose W = 16, the
nearest, and report the partition against the estimate as it is. It stays
under the ceiling. Throughput barely moves with W, because D grows by only
three cycles per unit of W.

Speed grade of 120 MHz
======================

Release 2.0 is the same block closed with ``clk`` at 8.333 ns in ``func``.
Its layouts must also pass the mission's configurations at 10 ns, so each
level has two sets of constraints. ``constraints/LEVEL_120.MODE.sdc`` is the
grade's set, which synthesis, layout, the hand-off SDCs and the flat checks
read (make's ``GRADE``), and ``constraints/LEVEL.MODE.sdc`` is the mission's,
read by ``signoff/siso_pair.toml`` and ``signoff/tdec.toml``. Scan shift
stays at 40 ns and ``pclk`` at 20 ns.

At the top only the clock changes. The ports keep their absolute budgets
(LLR 4.0 ns, decoded 5.0 ns, APB 9.0 ns, scan 5.0 ns), because the
neighbours' paths to and from the pins do not get shorter with our clock,
and every bound of one ``clk`` period (resets, the clock domain crossings,
``scan_en`` in shift) becomes 8.333 ns.

Partition budgets of the grade
------------------------------

The mission's one input and one output budget cannot serve 8.333 ns, so the
grade sets them by pin group. We started from 5.0 ns for every input, 3.0 ns
for every output and 1.5 ns for ``wr_valid`` (the design review's G1), built
the trial to its routed top and read the partition budget check at the four
placements, with the partition's own slack at each group beside it:

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 18 14 18

   * - group
     - trial budget (ns)
     - top margin, worst placement (ns)
     - partition slack inside (ns)
     - grade budget (ns)
     - top margin, first full pass (ns)
   * - ``rd_data``
     - in 5.0
     - +2.265 (``u_pair3``)
     - +1.842
     - in 5.0
     - +1.755
   * - ``ld_*``
     - in 5.0
     - -0.594 (``u_pair0``)
     - +1.794
     - in 6.0
     - +0.358
   * - ``seq_*``
     - in 5.0
     - -0.661 (``u_pair0``)
     - +1.499
     - in 6.0
     - +0.706
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - in 5.0
     - +0.627
     - +0.146
     - in 5.0
     - +0.581
   * - ``west_alpha_in``
     - in 5.0
     - +3.159
     - +0.488
     - in 4.0
     - +1.506
   * - ``east_beta_in``
     - in 5.0
     - +3.307
     - +0.965
     - in 4.0
     - +2.415
   * - ``scan_in``
     - in 5.17
     - +0.149
     - +0.890
     - in 5.17
     - +0.379
   * - ``wr_valid``
     - out 1.5
     - +4.074 (``u_pair0``)
     - +0.618
     - out 1.5
     - +3.552
   * - ``wr_ext*``, ``wr_hard*``
     - out 3.0
     - +1.486
     - +0.632
     - out 3.0
     - +1.858
   * - ``west_beta_out``
     - out 3.0
     - +3.261
     - +1.918
     - out 3.0
     - +3.232
   * - ``east_alpha_out``
     - out 3.0
     - +2.855
     - +0.995
     - out 3.0
     - +2.338
   * - ``scan_out``
     - out 3.0
     - +0.920
     - +0.772
     - out 3.0
     - +0.954

Margins are setup margins at the slow corner in ``func``, from
``make pair-budgets`` on the routed tops of the trial (commit 2bedf8b) and
of the first full pass (commit e522cca), and from the path class script on
the trial's partition (runs/grade_120_first_pass.rst). An input budget is the
latest arrival after the mean clock at the partition's registers, an output
budget the latest departure.

* The parity load and sequencer controls run from the sequencer and the
  parity load registers to all four partitions and reach ``u_pair0`` at the
  west end last. The top needed 5.66 ns there, while the partition kept 1.5
  to 1.8 ns inside, so they arrive at 6.0 ns.
* The edge metrics cross only the 40 um channel from a neighbour's output
  register, which leaves within 3.0 ns. They arrive at 4.0 ns, which gives the
  partition a whole nanosecond more for its recursion inputs.
* ``wr_valid`` keeps 1.5 ns. The top takes it into the write head with
  3.5 ns or more to spare, far more than the review expected, and the
  partition closes it with 0.4 to 0.6 ns.
* The early-arrival budget of 0.3 ns on the neighbour and scan inputs stays.

The mission's 10 ns set keeps its 6.0 ns and 3.7 ns budgets, which the
grade's layouts meet with room. The partition budget check takes the grade
as ``BUDGET_GRADE``, the built one by default.

Parity bank clocks
------------------

The parity bank read was the partition's worst path in the grade's first
full pass, +0.067 ns at sign-off (slow corner). The bank's clock reached it
at 1.564 ns, 0.09 ns after its capture register's 1.476 ns, and the read
then takes the macro's 7.506 ns access, a 0.110 ns buffer and the scan
flop's 0.315 ns setup, with 0.3 ns of uncertainty. The bank's own inputs
had 6.19 ns or more of setup slack at the slow corner and 0.09 ns of hold at
the fast corner. A clock lead gives the read what the inputs can spare, and
it raises the inputs' hold, so the bank clock is hung on an earlier tap as
at the top. The lead is aimed at 0.3 ns at the fast corner, where the
inputs' hold binds, and comes out at about twice that at the slow corner.

ECO stage
---------

Each level has an ECO stage between routing and the finish stage, so that
the last violations of a clean build are repaired on its routed database
and not by a new run with other settings. The stage extracts the routed
wires with the router's own extraction (nominal rules with the LEF's layer
resistances, capacitance times 1.12 at the slow corner and 0.88 at the fast
one), reads the constraints again on those wires, since the port budgets
count from the registers' clock arrival, and takes setup at the slow corner
and hold at the fast one. The router's extraction gives the partition 2.4%
more wire capacitance than the open extractor that sign-off runs, so the
stage reads setup a little under sign-off's; the finish stage, the views
and the hand-off take their parasitics from the open extractor (see
Extraction). At the top the stage also holds the partition's budgets by pin
group, 0.15 ns inside, since the partition's views read a pin up to
0.133 ns earlier than its netlist does, and repairs setup with the budgets
held and then hold with the views' own checks (see Top repair). When setup
is at its guard or over it (0.02 ns at the partition, the fill margin of
0.30 ns at the top) and hold is 0.03 ns or more, it copies the routed DEF
unchanged and says so. Otherwise it repairs only the check that comes
within its guard, to the guard, by sizing and buffering alone. Only the
changed and new cells are legalized, and only the nets whose pins changed or
lost their wires in the repair are routed again, between an incremental
global route and the detailed router. The stage then extracts again and
runs the route stage's checks. Its report names every cell sized, added or
removed, every net routed again, and the slack and TNS before and after.

A repair at the partition cannot shorten the parity bank's 7.5 ns access,
so a read that misses is mended by the clock lead above, not by this
stage. ``make eco-demo`` runs the partition's stage on a copy of its routed
database with the clock cut to 7.8 ns.

Extraction
----------

Each routed level's parasitics (the partition's finish stage, the top's
views, the own checks' flat timing and the fill bound) come from the open
extractor that sign-off runs, on the level's DEF in a session of its own,
with the kit's nominal rules, the LEF's layer resistances and Via3 at the
kit's 20 ohm. The router's own extraction gave the closure build's
partition 320.808 pF of wire capacitance where the open extractor gave
313.176 pF, as sign-off's does; carried into the hand-off SPEF and the
views, it set the grade partition's hand-off SDC 0.097 ns of setup under
sign-off's, outside the check's window of 1% of the period. On the same
partition the open extractor's files put every hand-off SDC within
0.002 ns of sign-off's figures.

Top repair
----------

The top's repair holds each clocked partition input to the partition's
budget for its pin group, counted from the partitions' mean register clock
and held inside by a margin (0.35 ns at the tree stage, 0.15 ns in the ECO).
A path delay that ends at a pin with a setup check also takes the capture
clock's latency and the check's setup time, which the partition's view
gives each input (about 1.5 ns at the slow corner). Held so, the inputs
stood about 1 ns inside their budgets, and repair, which goes by the worst
end, stopped at nets that run straight from one partition to the next,
where no top cell can mend them. The views' checks at the held inputs are
therefore cut while setup is repaired and judged, so that the path delay
alone bounds them, and restored for hold repair. Inputs driven straight by
another partition (528 of 1,048) are left to the views' checks and to the
partition budget check, which reads them with room.

The top's repair does not use sg13g2_buf_1. Its nets run up to millimetres
between the sequencer, the banks and the partitions, and repair had strung
the weakest buffer along them: one input to ``u_pair0`` went through eight
of them, each driving 0.14 to 0.15 pF in 0.9 to 1.0 ns, and missed its
budget by 0.071 ns.

Sign-off extracts the DEF, which holds no fill. The fill bound takes every
fill shape as ground, and there the top's wires carry about 13% more
capacitance; its worst logic path, in the QPP address generator, lost
0.25 ns (flat timing +0.061 ns without fill, -0.188 ns at the bound). The
top's setup repair at the tree stage and in the ECO therefore aims 0.30 ns
inside the clock (``top_fill_margin``). On release 2.0's build at 87aa145
the top read +0.687 ns at sign-off (``tdec_120``) and the flat setup at
the fill bound +0.092 ns (runs/release_2_0.rst).

Scan chain ends
---------------

Each core chain now ends in a plain flop of the top at its ``scan_out`` pin,
added at the scan stage with its tie cell. Before, ``u_pair3``'s chains ran
on to the north-east pins along the east margin, which left ``scan_out``
0.333 ns after the partition's 3.0 ns and the port's 5.0 ns, and the trial's
``scan_out[7]`` missed by 1.737 ns at the clock tree. With the flop the port
is driven from beside it, and the long wire is a whole-cycle path between
flops. A chain is one flop longer than the partition and top flops it
threads.

Outline
-------

The partition keeps the released outline while its netlist starts within the
utilization band there. The grade's netlist starts at 53.82% of the released
core (709.44 x 2131.92 um), inside 53.5 to 54.5%, so the partition stays at
719.04 x 2139.48 um and the die at 4,238.40 x 3,231.90 um. Had it left the
band, the floorplan would have sized the core for 54% as before and the die
would have followed.

The grade's RTL is frozen at e522cca with this outline: die 4,238.40 x
3,231.90 um (13.698 mm2), partition 719.04 x 2,139.48 um (1.538 mm2), keep-out
1,171.80 um square.

Power on the workload
=====================

The power figure that sign-off judges is the whole sustained workload at
the typical corner (1.20 V, 25 C), with activity on every pin from the
workload's simulation of the final netlist, which has no cell delays, so
glitches are left out. Release 2.1 holds the block to 36.0 mW (partition)
and 264 mW (top with its partitions and banks) at 120 MHz, and 30.0 and
220 mW at 100 MHz, 10% under release 2.0 at the same energy a block.
Release 2.0's power by unit, class and pin is in runs/power_release_2_0.rst.

How the analysis counts a flop
------------------------------

The kit's scan flop (``sg13g2_sdfrbpq_1``) has two internal power groups
on its D pin with the same tables, one for CLK low and one without a
condition, and the power analysis adds both. A change at D is therefore
counted 1 + P(CLK low) times: about twice in a clock-gated store entry,
whose clock rests low, and about 1.5 times in a flop clocked every cycle.
The clock pin is counted the same way, 1 + P(D = Q) times, about 1.5 times
in each of the flops measured. On release 2.0's build a window store
entry's D draws 2.02 uW in the sign-off figure against 1.01 uW by the
kit's own energies, an alpha store entry's 2.01 against 1.02 uW, and a
replay stage's D and clock 3.02 and 3.92 uW against 2.01 and 2.59 uW.
The goals are on the sign-off's figure, so a fix that stills the D pins
of gated entries saves about twice as much there as by the kit's
energies.

Store write data
----------------

A store entry's clock is gated and rests low, so its master latch follows
every change on the write bus that it shares with the other entries.
Each window store's write word is therefore ANDed with its bank's write
select, and the alpha store's write word with the select of its group of
four entries. Each select is the bank or group term of the entries' clock
gate enables, decoded from the same registers (``bank``, ``step`` and the
input count for the windows, ``fwd_run_q`` and ``fwd_addr_q[4:2]`` for
alpha), so every enabled entry sees its word and no cycle is added. The
gates take about 7,200 um2 a partition, and the partition's netlist starts
at 54.30% of the released core, inside the utilization band, so the
outline stays. Groups of two in the alpha store would need about twice the
gates, more than the band leaves.

The read indices of both stores are taken at the array's width. A
recursion at rest can index past the window, and such a read is never
used; the unit testbench asserts that every used index is below W.

Replay buffer
-------------

The address generator keeps each read step's (bank, word) for the write
side. Release 2.0 shifted them through 128 stages of 13 bits every cycle.
Release 2.1 writes step t in place into entry t mod 128, the cycle
counter's value, under one clock gate per entry, with the write data ANDed
with the select of its group of eight entries. Selects and enables are
decoded from the cycle counter. The 128-way read multiplexer stays, now
addressed by a register of its own that holds the position read one write
ahead of the head, so the write head, its order and the round trip are
those of release 2.0 in every cycle. The data gates and 128 clock gates
add about 7,100 um2 to the top.

Classes not built
-----------------

* The top's clock tree keeps leaf clusters of eight sinks. The design's
  constraints limit every net to a fanout of 8, and the tree builder takes
  that limit as its largest cluster, so a larger cluster from the sinks'
  spread would need a looser fanout rule.
* Clock gates for registers clocked every cycle whose enable is rarely
  asserted. The largest register groups left (the banks' wrapper
  registers, 7.0 mW at the top, the butterfly network's pipeline, 1.6 mW,
  and the engines' alpha read and recursion registers) are loaded in most
  cycles of the workload. The tail unit's ``beta_q`` (88 flops) changes
  only with the half-iteration, but the whole tail unit draws 0.39 mW at
  120 MHz, so the class would save well under 1 mW.
* Cells off the critical paths were not sized down after repair.

Bank clock leads
----------------

Every bank's clock pins stay on their own early taps. The clock tree stage
of each level reports each bank's lead over the earliest of its wrapper
registers at the fast corner and fails when one falls below release 2.0's
figure for that bank (``flow/siso_pair/macro_leads.tcl``,
``flow/tdec/macro_leads.tcl``). With the replay buffer behind clock gates
the top's early taps lie up to 2.5 mm from ``u_bank0``, so the top aims its
banks 0.50 ns ahead, takes no tap that arrives after the aim and stands
each bank's clock buffer halfway along its wire. No bank takes its tap
from a net that leads to a partition clock pin, since the buffers' wires
slow such a net and move that partition's clock away from the other
three. The partition aims its parity banks 0.40 ns ahead.

Fill margin of the partition
----------------------------

The partition's repair at the clock tree and route stages, and its ECO
guard, hold setup 0.30 ns inside the clock, as the top's do (see Top
repair). On release 2.1's first full pass the partition was repaired to
its constraints alone, read +0.295 ns at sign-off, and lost 0.40 ns on
the alpha store's read path with the fill as ground.
