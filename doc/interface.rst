===============================
Corcovado-TDEC interface
===============================

The decoder takes LTE turbo code blocks on a 144-bit LLR stream in the core
clock ``clk``, returns the decoded bits eight at a time on a second stream in
``clk``, and is set up and observed over APB3 in ``pclk``. The two clocks are
asynchronous. This note gives what is seen at the ports and registers, and the
outcome wherever two requests can meet on one address or resource.

Top-level ports
===============

Budgets are input and output delays in ``func`` mode, relative to the port's
clock. In ``shift`` mode every port has 10 ns. Ports are driven by
``sg13g2_buf_4`` and load 15 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 9 9 51

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     -
     -
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     -
     -
     - APB reset, active low, asynchronous assertion
   * - ``llr_valid``
     - in
     - 1
     - clk
     - 4.0 ns
     - LLR beat offered
   * - ``llr_ready``
     - out
     - 1
     - clk
     - 4.0 ns
     - LLR beat accepted when both are 1
   * - ``llr_first``
     - in
     - 1
     - clk
     - 4.0 ns
     - header beat (beat 0 of a block)
   * - ``llr_data``
     - in
     - 144
     - clk
     - 4.0 ns
     - eight lanes of {parity 2, parity 1, systematic}
   * - ``llr_size``
     - in
     - 13
     - clk
     - 4.0 ns
     - K, read on header beats only
   * - ``llr_f1``
     - in
     - 9
     - clk
     - 4.0 ns
     - QPP f1, read on header beats only
   * - ``llr_f2``
     - in
     - 10
     - clk
     - 4.0 ns
     - QPP f2, read on header beats only
   * - ``dec_valid``
     - out
     - 1
     - clk
     - 5.0 ns
     - output beat offered
   * - ``dec_ready``
     - in
     - 1
     - clk
     - 5.0 ns
     - output beat taken when both are 1
   * - ``dec_data``
     - out
     - 8
     - clk
     - 5.0 ns
     - eight decoded bits
   * - ``dec_last``
     - out
     - 1
     - clk
     - 5.0 ns
     - last beat of a block
   * - ``paddr``
     - in
     - 12
     - pclk
     - 9.0 ns
     - byte address, bits [1:0] ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - 9.0 ns
     - APB3 control. ``penable`` is not used (see APB access)
   * - ``pwdata``
     - in
     - 32
     - pclk
     - 9.0 ns
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - 9.0 ns
     - read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - pclk
     - 9.0 ns
     - access completion and error
   * - ``scan_en``
     - in
     - 1
     -
     - 5.0 ns
     - scan shift enable, 0 in operation
   * - ``test_mode``
     - in
     - 1
     -
     - 5.0 ns
     - bypasses the reset synchronizers, 0 in operation
   * - ``scan_in``
     - in
     - 9
     - see note
     - 5.0 ns
     - chains 0 to 7 in ``clk``, chain 8 in ``pclk``
   * - ``scan_out``
     - out
     - 9
     - see note
     - 5.0 ns
     - as ``scan_in``

The chains are stitched after placement. In the RTL ``scan_out`` is driven 0
and ``scan_in`` is unused.

LLR input stream
================

A beat is transferred on a rising ``clk`` edge at which ``llr_valid`` and
``llr_ready`` are both 1. The source holds a beat until it is transferred.
LLRs are 6-bit two's complement, positive for a logical 0.

A block of K bits is S+1 beats, with S = K/8:

* Beat 0 is the header. It has ``llr_first`` = 1 and carries K on
  ``llr_size`` and the interleaver coefficients on ``llr_f1`` and ``llr_f2``.
  These three fields are ignored on every other beat.
* Beat t (t = 0 to S-1) carries in lane i the three values of position
  i*S+t, so the header beat is also the first data beat.
* Beat S carries the tail.

.. list-table:: Data beat, lane i = ``llr_data[18i+17:18i]``
   :header-rows: 1
   :widths: 20 80

   * - bits of the lane
     - value
   * - [5:0]
     - systematic, d(0) of position i*S+t
   * - [11:6]
     - parity 1, d(1) of position i*S+t
   * - [17:12]
     - parity 2, d(2) of position i*S+t (second encoder, interleaved order)

.. list-table:: Tail beat
   :header-rows: 1
   :widths: 20 80

   * - lanes
     - value
   * - lane m, m = 0 to 3
     - d(0), d(1), d(2) of index K+m in bits [5:0], [11:6], [17:12]
   * - lanes 4 to 7
     - ignored

The values d(0), d(1), d(2) are those of 3GPP TS 36.212, section 5.1.3.2, and
the tail follows section 5.1.3.2.2.

K must be one of the 188 sizes of the standard's interleaver table: 40 to 512
in steps of 8, 528 to 1,024 in steps of 16, 1,056 to 2,048 in steps of 32, or
2,112 to 6,144 in steps of 64. The coefficients are used as given, with
pi(i) = (f1*i + f2*i*i) mod K.

``llr_ready`` is 1 except in two cases. It is 0 while the core is in reset,
from ``rst_n`` falling until the first ``clk`` edge after the synchronized
release, that is the third or fourth edge after ``rst_n`` rises. It is also 0 from the transfer of a block's tail
beat until that block's decoding has ended, because the banks then hold that
block. The cycle in which it returns to 1 after decoding is not part of the
interface. While the previous block's output runs, the next block loads at up
to one beat per cycle.

Decoded output stream
=====================

A beat is transferred on a rising ``clk`` edge at which ``dec_valid`` and
``dec_ready`` are both 1. Once raised, ``dec_valid`` stays 1 and ``dec_data``
and ``dec_last`` stay stable until the transfer. ``dec_valid`` may drop
between beats.

Each block of K bits gives K/8 beats in natural order. Beat n holds bits 8n to
8n+7 of the block, bit 8n in ``dec_data[0]``. A decoded 1 is a logical 1.
``dec_last`` is 1 on beat K/8-1 only. Blocks leave in the order in which they
were loaded. Only blocks with a legal K whose S+1 beats were all accepted give
output.

A sink that holds ``dec_ready`` low stalls only the output. The next block
still loads, and its decoding starts when the stalled output has ended.

``dec_valid`` of a block's first beat is first 1 at a ``clk`` edge
2I(S + D) + 10 to 2I(S + D) + 12 edges after the edge that transfers the later
of its tail beat and the previous block's ``dec_last`` beat. S is K/8, I the
block's iteration count and D = 3W + 14 the drain of a half-iteration, W the
window length (Design plan, Throughput).

Stream errors
=============

A header is expected after reset and after a block's tail beat. The errors
below never hang the stream and never touch a correctly framed block before or
after them.

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - case
     - outcome
     - counter
   * - header with K outside the 188 sizes
     - rejected. The header and every beat up to the next ``llr_first`` are
       consumed with ``llr_ready`` = 1 and give no output
     - HDR_REJECT + 1
   * - beat without ``llr_first`` while a header is expected
     - dropped
     - BEAT_DROP + 1 per beat
   * - ``llr_first`` before a block's S+1 beats are in (the tail position
       included)
     - the block is aborted and gives no output. The new beat is taken as a
       header and checked like any other
     - ABORTED + 1
   * - f1, f2 not the standard's pair for K (for example f1 = f2 = 0)
     - decoded with the coefficients as given. The block gives exactly K/8
       beats with ``dec_last``, whose bits are meaningless. The next block is
       decoded correctly
     - none

Beats consumed after a rejected header are not counted in BEAT_DROP.

Registers
=========

The registers are 32 bits wide at byte addresses, with ``paddr[1:0]`` ignored.
They live in the ``clk`` domain and are reset by ``rst_n`` alone.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 13 56

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x7DEC0100
     - constant
   * - 0x004
     - ITER
     - RW
     - 6
     - [3:0] iteration count I, 1 to 8. A write whose whole ``pwdata`` is
       outside 1 to 8 completes with ``pslverr`` = 1 and changes nothing
   * - 0x008
     - STATUS
     - RO
     - 0x8
     - [0] loading, [1] decoding, [2] outputting, [3] header expected,
       [4] step fault
   * - 0x00C
     - BLOCKS
     - RO
     - 0
     - [15:0] blocks decoded and fully output, wraps
   * - 0x010
     - HDR_REJECT
     - RO
     - 0
     - [15:0] headers rejected for an illegal K, wraps
   * - 0x014
     - BEAT_DROP
     - RO
     - 0
     - [15:0] beats dropped without ``llr_first``, wraps
   * - 0x018
     - ABORTED
     - RO
     - 0
     - [15:0] blocks cut short by ``llr_first``, wraps

Unused bits read 0. The address is decoded on ``paddr[11:2]`` in full, so
the map has no aliases. A read of any other address, and a write to a
read-only or unmapped address, completes with ``pslverr`` = 1 and
``prdata`` = 0 and changes nothing. A write completes with ``prdata`` = 0.

The iteration count is latched for each block when its decoding starts. The
counters are 16 bits wide and wrap. Each counter shows its event one ``clk``
edge after the edge that transfers the event on the stream: BLOCKS after the
beat with ``dec_last``, HDR_REJECT after the rejected header, BEAT_DROP after
each dropped beat and ABORTED after the ``llr_first`` beat that cuts a block
short.

The STATUS bits are:

* STATUS[0], loading, is 1 from the transfer of a legal header to the
  transfer of the block's tail beat. A header that aborts a block keeps it at
  1 if its K is legal and clears it if not.
* STATUS[1], decoding, is 1 while the sequencer runs a block, from the set-up
  of its first half-iteration, which begins at the second ``clk`` edge after
  the block's tail beat is transferred, or at the first edge after the
  previous block's ``dec_last`` transfer if that is later, to the end of the
  cycle after its last
  write-back, in which the block is handed to the output. A loaded block that
  waits for the previous block's output shows 0 until that output ends.
* STATUS[2], outputting, is 1 from the cycle after decoding ends to the
  ``dec_last`` transfer. From the set-up of a block's first half-iteration
  to its ``dec_last`` transfer, one of STATUS[1] and STATUS[2] is 1 in every
  ``clk`` cycle.
* STATUS[3], header expected, is 1 after reset and from each tail beat until
  the next header. It is 0 while a block loads and while the beats after a
  rejected header are consumed.
* STATUS[4], step fault, is set by any ``clk`` cycle in which the four
  partitions' write strobes (``wr_valid``) differ, and stays 1 until the core
  reset. It is set at the ``clk`` edge that ends that cycle. In operation
  the strobes never differ (see Cycle timing under Partition interface), so
  the bit reads 0 unless a partition's control has failed. The bit drives
  nothing in the design.

STATUS[0] and STATUS[2] can both be 1. STATUS[1] is never 1 together with
STATUS[0] or STATUS[2].

Step faults
-----------

The write-back of every half-iteration is timed by ``u_pair0``'s ``wr_valid``
alone. The strobes of ``u_pair1`` to ``u_pair3`` reach only the step check,
so a slip of one of them sets STATUS[4] and changes nothing else. A slip of
``u_pair0`` reaches the write-back as well. The table gives the outcome of a
single missing strobe (0 in one of the S cycles in which the others are 1)
and of a single extra one (1 in a cycle in which the others are 0). E, S and
W are those of Cycle timing under Partition interface, and an extra strobe
is placed by the edge at which it leaves the output register.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - slip
     - STATUS
     - streams and results
   * - ``u_pair1``, ``u_pair2`` or ``u_pair3``, missing or extra strobe
     - bit 4 set, the other bits as without the slip
     - the block in progress and the blocks after it are decoded and output
       as before, with correct data
   * - ``u_pair0``, missing strobe
     - 0x1A (step fault, header expected, decoding) until ``rst_n``
     - the write-back waits for the missing strobe, so the half-iteration
       never ends and decoding stops. ``dec_valid`` and ``llr_ready`` stay
       0, so no beat is output and no header is taken, and BLOCKS does not
       count the block. The APB side works as before
   * - ``u_pair0``, extra strobe at an edge from E+min(W,S)-3 to E+3W+7
     - bit 4 set. The other bits change as without the slip, but one cycle
       earlier from the end of that half-iteration on
     - the extra strobe is taken as the half-iteration's first write. The
       first place in that half-iteration's write order takes whatever the
       engines' outputs hold, every result is written one place later, and
       the last one is lost. The block is output with its S beats and
       ``dec_last``, but its data can be wrong. Later blocks are decoded as
       before
   * - ``u_pair0``, extra strobe at any other edge
     - bit 4 set, the other bits as without the slip
     - no write is pending, so the block is decoded and output as before

An ``rst_n`` of minimum length clears STATUS[4] and ends a stopped decoding,
whose block is lost. The next block is then decoded as usual (see Outcomes
around resets).

APB access
==========

The APB side follows APB3 with wait states. Each access crosses into the
``clk`` domain by a four-phase level handshake:

1. The ``pclk`` side takes an access at the first edge at which ``psel`` is 1
   while no access is pending and ``pready`` is low, which is the edge that
   ends the setup phase. ``penable`` is not used. The access's ``paddr``,
   ``pwrite`` and ``pwdata`` go into holding registers that no reset clears,
   and the request is raised, or raised as soon as the previous access's
   acknowledge has dropped.
2. The ``clk`` side sees the request through a two-flop synchronizer, executes
   the access in one ``clk`` cycle (a register write, or a capture of the read
   data and the error flag) and raises an acknowledge.
3. The ``pclk`` side sees the acknowledge through a two-flop synchronizer.
   At the next edge it drops the request and raises ``pready`` with
   ``pslverr`` and ``prdata``, all three from ``pclk`` registers. ``pready``
   is 1 for exactly one cycle.
4. The ``clk`` side drops the acknowledge when the request has gone.

Because the access is taken on ``psel``, a setup phase that falls into the
APB reset is still taken, at the first edge after the ``pclk`` side leaves
reset, since APB holds the address and data until the access completes. The
number of wait states depends on the phase between the clocks. At the nominal
periods an access completes within 16 ``pclk`` cycles, counted from the edge
that begins its setup phase to the edge at which it completes, which covers two synchronizers each way for the access and the return of the
previous access's handshake. An access that completes with ``pslverr`` = 0
has been executed once. The exception is an access whose ``psel`` stays 1
through an APB reset: it is taken again after the reset and may already have
been executed before it. A repeated ITER write leaves the same value, and
reads have no side effects.

Resets
======

Each reset is asserted asynchronously in its own domain and released through a
two-flop reset synchronizer (bypassed when ``test_mode`` = 1). Each reset also
reaches the other domain through a two-flop synchronizer that delays its
assertion as well as its release. The ``pclk`` side's copy of the core reset
is taken from the ``clk`` side's synchronized reset, and the ``clk`` side's
copy of the APB reset from the ``pclk`` side's synchronized reset, so each
crossing starts at a register of the sending clock. Neither reset ever acts
asynchronously on logic that the other clock is running. ``pclk`` may be
stopped while ``presetn`` is low. The streams and decoding do not use it.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - clears
     - leaves alone
   * - ``rst_n``
     - every ``clk``-domain state: the block being loaded, decoded or output
       is dropped, counters go to 0, ITER to 6. ``llr_ready`` = 0 and
       ``dec_valid`` = 0 during the reset
     - the ``pclk`` side of the handshake, which refuses accesses while it
       sees the core in reset. SRAM contents
   * - ``presetn``
     - the ``pclk`` side of the handshake (``pready`` = 0, request dropped).
       The ``clk`` side drops its acknowledge and ignores requests from two or
       three ``clk`` edges after ``presetn`` falls until two ``pclk`` edges
       plus two or three ``clk`` edges after it rises
     - every register, the streams and the block in progress

Minimum lengths, so that each reset is seen by the other domain's
synchronizer and the handshake has settled before release:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - reset
     - in ``clk`` cycles
     - in ``pclk`` cycles
   * - ``rst_n`` low
     - at least 8
     - at least 4
   * - ``presetn`` low
     - at least 8
     - at least 4

Outcomes around resets
----------------------

The edge counts below are for the nominal periods (``clk`` 10 ns, ``pclk``
20 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - access pending when ``rst_n`` falls
     - ``pready`` and ``pslverr`` = 1 are raised at the third or fourth
       ``pclk`` edge after ``rst_n`` falls (two for the synchronizer, one to
       register them), and the access completes at the next edge. It
       completes with ``pslverr`` = 0 instead if its acknowledge reached the
       ``pclk`` side first. Either way the registers hold their reset values
       after the reset
   * - access starting while the ``pclk`` side sees the core in reset
     - ``pready`` and ``pslverr`` = 1 are raised at the edge that ends the
       setup phase, so the access completes without wait states. It is never
       executed
   * - access whose setup phase ends at the first or second ``pclk`` edge
       after ``rst_n`` rises
     - refused as above
   * - same at the third edge
     - refused or executed, either is correct
   * - same at the fourth edge or later
     - executed normally
   * - write pending when ``presetn`` falls
     - takes effect entirely if its request reached the ``clk`` side before
       that side saw the APB reset, otherwise never. No register is ever
       written in part. The master sees no completion of it. If ``psel``
       stays 1 through the reset, the access is taken again as a new one
       (see APB access)
   * - access starting in the first cycles after ``presetn`` rises
     - held with ``pready`` = 0 until both sides have left reset, then
       executed normally. If the ``pclk`` side then sees the core in reset,
       the access is refused as above at the first ``pclk`` edge after the
       ``pclk`` side leaves reset
   * - beat offered while ``rst_n`` is asserted or during its synchronized
       release
     - not accepted. After release the input expects a header
   * - block being output when ``rst_n`` falls
     - the output stops without ``dec_last``. The next beat is the first beat
       of a later block
   * - ``presetn`` alone during traffic
     - no effect on the streams, registers or decoding
   * - STATUS[4] at a reset
     - ``rst_n``, alone or with ``presetn``, clears it when the core reset is
       asserted, and it reads 0 from the first access executed after the
       release. ``presetn`` alone leaves it as it was. A reset in mid-block
       stops the four partitions' strobes together, so it never sets the bit

Shared resources and ordering
=============================

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - resource
     - requests that can meet
     - outcome
   * - LLR bank word, port A read and port B write in one cycle
     - never in a correct schedule. Possible with a malformed f1, f2
     - port A stays disabled and port B serves the read in write-through
       mode. The read returns (old & ~mask) | (data & mask), the write's bits
       where the mask is set and the old bits elsewhere
   * - LLR and parity banks in scan shift
     - scan patterns on the wrapper registers
     - every SRAM port is disabled while ``scan_en`` = 1, so nothing is read
       or written
   * - parity bank port
     - parity load and engine read
     - never meet, because loading and decoding never overlap. If they did,
       the single port would write and return the word being written
   * - LLR banks during OUTPUT and the next LOAD
     - OUTPUT reads words 768 to 791 on port A, LOAD writes words 0 to S-1 on
       port B
     - different ports and words, order free
   * - block size during OUTPUT
     - next header arrives while the previous block is output
     - OUTPUT uses its own copy of K and S, unaffected
   * - ITER, APB write and the start of decoding
     - a write during loading or decoding
     - a write completed before a block's tail beat is transferred applies to
       that block. A write that starts after a block's first output beat
       applies from the next block on. In between either is correct. ITER
       reads back the written value at once
   * - counter or STATUS read and its update
     - read executed in the cycle of an event
     - returns the value before or after the event, order free
   * - ``llr_first`` inside a block
     - header of a new block against the block being loaded
     - the old block is aborted (see stream errors)

Partition interface
===================

The partition ``siso_pair`` holds two engines (``u_engine0``, ``u_engine1``,
module ``siso_engine``) and their parity banks (``u_parity0``, ``u_parity1``,
module ``parity_bank``). Engine 0 is the western one. Inside the pair, engine
0's east side meets engine 1's west side with the same register timing as
between partitions. The notes below are for integration at the top.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset, asynchronous to the flops
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls. ``test_mode`` is not used inside the partition, whose
       reset arrives synchronized from the top
   * - ``scan_in``
     - in
     - 8
     - partition chains, west edge. Unused in the RTL
   * - ``scan_out``
     - out
     - 8
     - partition chains, east edge. Driven 0 in the RTL
   * - ``rd_data0``, ``rd_data1``
     - in
     - 14
     - read data of engine 0 and 1: [5:0] Ls, [13:6] La
   * - ``wr_valid``
     - out
     - 1
     - output strobe, both engines together
   * - ``wr_ext0``, ``wr_ext1``
     - out
     - 8
     - Le of engine 0 and 1
   * - ``wr_hard0``, ``wr_hard1``
     - out
     - 1
     - hard decision of engine 0 and 1
   * - ``ld_valid``
     - in
     - 1
     - parity load strobe
   * - ``ld_addr``
     - in
     - 10
     - parity word t
   * - ``ld_par0``, ``ld_par1``
     - in
     - 12
     - parity of engine 0 and 1: [5:0] parity 1, [11:6] parity 2
   * - ``seq_start``
     - in
     - 1
     - one-cycle pulse, starts a half-iteration
   * - ``seq_block``
     - in
     - 1
     - with ``seq_start``: first half-iteration of a block
   * - ``seq_half``
     - in
     - 1
     - 0 decoder 1 (natural order), 1 decoder 2 (interleaved)
   * - ``seq_last``
     - in
     - 1
     - last half-iteration. Not used inside the partition, which gives both
       ``wr_ext*`` and ``wr_hard*`` in every half-iteration
   * - ``seq_size``
     - in
     - 10
     - S
   * - ``west_alpha_in``
     - in
     - 88
     - alpha_in of engine 0
   * - ``west_beta_out``
     - out
     - 88
     - beta_out of engine 0
   * - ``east_alpha_out``
     - out
     - 88
     - alpha_out of engine 1
   * - ``east_beta_in``
     - in
     - 88
     - beta_in of engine 1

Metric vectors carry state s in bits [11s+10 : 11s]. Every input port goes
into a register first and every output port comes straight from a register.
Inputs may arrive 6.0 ns after the clock edge, and outputs leave within
3.7 ns. ``west_alpha_in``, ``east_beta_in`` and ``scan_in`` may also change
0.3 ns before the partition's clock edge, and the partition pads those hold
paths itself. The ``rd_*``, ``wr_*``, ``ld_*`` and ``seq_*`` pins, ``clk``,
``rst_n``, ``scan_en`` and ``test_mode`` are on the north edge, ``west_*`` and
``scan_in`` on the west edge, ``east_*`` and ``scan_out`` on the east edge.
West and east pins of the same bit share one height, and ``scan_in[k]`` and
``scan_out[k]`` lie in band k of eight from the north. One pin set serves all
four placements in orientation R0.

Cycle timing
------------

E is the edge at which the partition's input register captures
``seq_start`` = 1. ``seq_block``, ``seq_half`` and ``seq_size`` are captured
with it, and the top holds them and ``seq_last`` stable for the whole
half-iteration. W is the engines' window length, 16 as built (parameter
``WIN``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edge
     - event
   * - E-1
     - the top's ``seq_start`` register rises
   * - E
     - ``seq_*`` captured
   * - E+1
     - ``west_beta_out`` and ``east_alpha_out`` show the engines' stored
       metrics for decoder ``seq_half`` and hold them until E'+1 of the next
       half-iteration
   * - E+1+t
     - parity bank address register holds word t
   * - E+2
     - ``west_alpha_in`` and ``east_beta_in`` captured. The engines keep these
       values for the half-iteration
   * - E+2+t
     - ``rd_data0``/``rd_data1`` of step t captured (t = 0 to S-1, on
       consecutive edges)
   * - E+3+t
     - step t, with its parity, reaches the branch metric inputs
   * - E+3W+8
     - the first ``wr_valid`` leaves the output register
   * - E+S+3W+7
     - the last ``wr_valid`` leaves the output register

The stored metrics are those computed in the previous half-iteration of the
same decoder, or zeros if there has been none since the last ``seq_block``.
The top drives ``u_pair0``'s ``west_alpha_in`` with the start state {0,
NEG x7} and ``u_pair3``'s ``east_beta_in`` with the tail metrics of decoder
``seq_half``, both stable from before E+1 to the end of the half-iteration.

``wr_valid`` is 1 with ``wr_ext*`` and ``wr_hard*`` on S consecutive edges,
one per step, in window order and, within a window, from its highest offset
down to its lowest (window 0 gives offsets min(W,S)-1 down to 0, then window 1
follows). The top writes ``wr_ext*`` back when ``seq_last`` = 0 and
``wr_hard*`` when ``seq_last`` = 1.

The input cone of ``wr_valid`` holds only ``clk``, ``rst_n``, ``seq_start``
and ``seq_size``, and both engines of a pair give their outputs in the same
cycles. The top drives these four pins of all four partitions from the same
nets, and every partition captures them at the same edge. The four
partitions' ``wr_valid`` therefore agree in every ``clk`` cycle from the
first release of the core reset on:

* for every legal K and every iteration count, during loading, decoding and
  output and between blocks, with any data, any f1 and f2, and any stall of
  the output,
* through every later ``rst_n``, which resets them together, and through
  ``presetn``, which they do not see.

No partition is ever without work while another writes, because every engine
has S steps (at least 5) in every half-iteration. Unless a partition has
failed, the strobes can only differ while ``scan_en`` = 1, in scan capture,
or before the first core reset after power-up. The top compares them in
every ``clk`` cycle (STATUS[4], see Step faults under Registers).

A parity load is captured in the input register at edge L. The parity banks'
port registers take it at L+1 and the SRAMs write word ``ld_addr`` at L+2.
Loads share the bank port with reads, so the top never loads while decoding.
