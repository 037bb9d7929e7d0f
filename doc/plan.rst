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
     - 10 ns in ``func``, 40 ns in ``shift``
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
     - ``shift`` holds ``scan_en`` = 1 and ``test_mode`` = 1 by case analysis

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
ties ``A_DLY``/``B_DLY`` to 1, holds the BIST pins off and registers the read
data at the macro in the next cycle. The macro has no collision logic. The
wrapper therefore returns the data being written when a read meets a write on
one address, and holds both ports disabled while ``scan_en`` is 1.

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
counter, starting at f1 mod 8 and adding 2*f2 mod 8 each step.

The engines emit results in reverse order within each window. The write
generator keeps every read step's (word, permutation) in a 128-entry replay
buffer indexed by step mod 128 and takes them back last in first out per
window, timed by pair 0's ``wr_valid``. An extrinsic is written to port B at
the word and bank it was read from, with mask 0x3FC0. A hard decision of
segment offset w goes to word 768 + (w >> 5), bit w & 31, masked to that bit.
LOAD writes {8'b0, Ls} with mask 0x3FFF, which clears the extrinsic.

Throughput
==========

A half-iteration takes S steps plus a drain of D cycles, so that its last
extrinsic lands in the bank before the next half-iteration reads. With the
load of S+1 beats, a block in steady state takes::

    cycles = (S + 1) + 2I (S + D)

D is three windows of engine schedule (see below) plus the pipeline around
it: the three cycles by which the read generator leads the partition, the
engine's own latency, the three-cycle write path and one cycle between the
last write and the next read. We plan D = 3W + 12. Phase changes, and the
output's read latency where OUTPUT outlasts the next LOAD, add a few cycles
per block to the formula.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - K = 6,144, I = 6, W = 20
     - value
   * - S
     - 768
   * - D = 3W + 12
     - 72
   * - cycles per block, 769 + 12 x 840
     - 10,849
   * - throughput at 100 MHz
     - 56.6 Mbps
   * - cycles allowed by the 50 Mbps limit, 6,144 / 50 Mbps
     - 12,288
   * - largest D within the limit, (12,288 - 769) / 12 - 768, rounded down
     - 191

The partition guarantees its last output by edge E + S + 3W + 24 (see the
partition timing in the interface specification). If an engine used all of
that, D would be 3W + 29, which is 89 at W = 20 (11,053 cycles, 55.6 Mbps) and
101 at W = 24. Both stay well inside 191. The testbench measures the
steady-state interval between the first beats of consecutive blocks in a
back-to-back run of 6,144-bit blocks and prints it as
``FIGURE block_cycles``. The measured interval is to come from that run (to
be measured).

Read round trip
===============

From the read generator's register to the data at an engine's branch metric
input we plan six cycles against a limit of seven. G is the edge at which the
generator register holds step t = 0.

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
clock about 0.5 ns early (see clocking) we expect 1.3 to 1.5 ns of setup slack
on that path at the slow corner (to be measured). The seventh cycle is kept in
reserve for a second network stage if placement needs one, and using it only
moves G one edge earlier. The partition input register captures step t at
E+2+t, where E is the edge at which it captures ``seq_start``, so G = E-3 and
the top's ``seq_start`` register rises at E-1.

The write path is the mirror image. The partition output register shows
``wr_valid`` at edge e, the network register (inverse butterfly) takes it at
e+1, the bank input register at e+2 and the SRAM writes at e+3. The
sequencer starts the next half-iteration so that its first SRAM read comes at
least one edge after the previous half-iteration's last SRAM write.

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
parameter (``WIN``, 20 planned, 16 to 24 allowed). The forward recursion runs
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

So in any slot one window arrives, one is run forward, one is run as a dummy
and one is run backward, and the alpha store holds one window. The dummy
starts from all-zero metrics at the end of window w+1, except when w+1 is the
segment's last window, where it starts from the east edge metrics
(``beta_in``). The last window's own backward recursion starts from
``beta_in``.

The LLRs leave in window order, and within a window from the highest offset
down to the lowest. The last window ends in slot nw+2, so the last LLR follows
the last input by about 3W cycles plus the engine's pipeline.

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

One pin set and one set of budgets serve all four placements, all in
orientation R0.

Floorplan
=========

Sizes
-----

The partition's area is set by its flops. We estimate about 6,400 scan flops
at W = 20, most of them in the window buffers and alpha stores:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - partition content
     - area
   * - 6,400 scan flops at 64 um2
     - 0.41 mm2
   * - two parity banks, 236.8 x 336.5 um each
     - 0.16 mm2
   * - other logic
     - about 0.12 mm2
   * - total
     - about 0.69 mm2
   * - core at 54% starting utilization
     - about 1.3 mm2

We take the partition as about 0.67 x 2.0 mm (1.34 mm2). The die follows:

* Width: four partitions of 0.67 mm with three 40 um channels take 2.8 mm.
  East of the 1.1 mm keep-out that makes 3.9 mm, so the die is about 4.0 mm
  wide.
* Height: the partitions take 2.0 mm. Above them two rows of LLR banks
  (685.5 x 385.4 um each) and the 200 um channel between them take about
  0.97 mm, so the die is about 3.1 mm tall. That leaves only about 0.13 mm
  for the core margins and the wiring between the bank band and the
  partitions, which is the tightest dimension of the floorplan.
* A row of four LLR banks is 2.74 mm wide, which leaves about 1.26 mm east of
  the band for the control units.
* That gives 12.4 mm2 and an aspect ratio of 1.29. The keep-out of about
  1.1 x 1.1 mm is 1.21 mm2, about a tenth of the die.

The sizes are fixed from the first synthesis, each partition at 54% starting
utilization (cells and SRAMs over the core), and the die from the partition.
The outline is frozen with the RTL. Partition and die sizes: to be measured.

Placement
---------

* The southwest corner, about 1.1 x 1.1 mm, is the monitor keep-out. It has
  placement and routing blockages on every layer and no power grid.
* The eight LLR banks form a band along the north edge. Four are in R0
  against the edge with pins down, and four are mirrored (MX, pins up) below
  them. The two rows face a channel of about 200 um that holds ``qpp_agen``,
  ``bank_net`` and the bank registers. The lower row leaves gaps for the
  wiring down to the partitions.
* The four partitions form one row along the south edge east of the keep-out,
  40 um apart, ``u_pair0`` in the west. Their ``rd_*``, ``wr_*``, ``ld_*`` and
  ``seq_*`` pins face north toward the network. West and east pins carry the
  edge metrics and the scan chains in engine order.
* Inside a partition engine 0 takes the west half and engine 1 the east half,
  each with its parity bank at the north end beside the ``rd_*`` and ``ld_*``
  pins.
* ``llr_input``, ``dec_output``, ``sequencer``, ``apb_regs`` and ``tail_unit``
  sit east of the bank band, near their pins. The LLR input and the clock,
  reset and test pins are on the north edge, the decoded output and APB pins
  on the east edge.

Clocking
========

* ``clk`` is built as a top tree that drives the banks, the top registers and
  the four partition clock pins. It is balanced against each partition's own
  insertion delay, so that port registers at both levels lie within 0.6 ns of
  each other.
* The four partition clock pins lie within 0.1 ns of each other, because
  neighbors exchange edge metrics and scan data over short wires.
* Each SRAM's clock arrives about 0.5 ns ahead of its wrapper registers. This
  gives the 7.5 ns read more room and covers the macro's input hold at the fast
  corner (0.3 to 0.65 ns, against 0.12 to 0.17 ns from a register beside the
  macro), which would otherwise take about a thousand delay cells. If hold
  cells are still needed, they count in the top's area and their number is
  recorded with the run.
* ``pclk`` has a small tree of its own for the APB side of ``apb_regs``. The
  only paths between ``clk`` and ``pclk`` are the request/acknowledge
  handshake and the reset crossings, all through two-flop synchronizers.

Power
=====

* The partitions route signals on Metal1 to Metal5. Their grid is on Metal5
  (horizontal) and TopMetal1 (vertical), with the supply pins on TopMetal1.
* The top routes signals up to TopMetal1 and uses TopMetal2 (horizontal) for
  power. Vertical TopMetal1 straps serve the top's own cells and SRAMs outside
  the partitions, Metal5 straps cross the SRAMs' Metal4 supply pins, and the
  partition grids are joined from TopMetal2.
* The 3% static drop limit is split 1.5% to each level, since the drops add.

Test
====

* Full scan with muxed scan flops, one set of chains per clock domain, stitched
  by location after a first placement. ``scan_in``/``scan_out`` carry nine
  chains: chains 0 to 7 in ``clk``, chain 8 in ``pclk``.
* Each partition has eight chains, entering on its west edge and leaving on its
  east edge. Top chain i runs through chain i of each partition from west to
  east, with a lock-up latch on every hop between partitions. The top's own
  ``clk`` flops join the chains by location.
* Chain lengths: about 3,200 partition flops per ``clk`` chain plus the top's
  share (to be measured).
* Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``.
* ``test_mode`` bypasses the reset synchronizers, so the resets come straight
  from the pins during test.
* Both ports of every SRAM are disabled while ``scan_en`` is 1.
* Shift runs at 25 MHz (40 ns) on both clocks. A scan shift simulation through
  every chain is planned.

Modes and corners
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - modes
     - ``func`` (``clk`` 10 ns, ``pclk`` 20 ns), ``shift`` (both 40 ns,
       ``scan_en`` = 1, ``test_mode`` = 1)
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
   :widths: 25 30 20 25

   * - level
     - cells, estimate
     - ceiling
     - measured
   * - ``siso_pair``
     - 18,000
     - 36,000
     - to be measured
   * - ``tdec`` own logic
     - 12,000, plus hold cells if needed
     - 24,000
     - to be measured

W is set after the first synthesis, within 16 to 24, to bring the partition
nearest 18,000 cells. Throughput barely moves with W, because D grows by only
three cycles per unit of W. At W = 24 a 6,144-bit block takes 10,993 cycles
(55.9 Mbps), and at W = 16 it takes 10,705 (57.4 Mbps).
