Top-level testbench: coverage and mutants
=========================================

The top-level testbench drives ``tdec`` through its streams and APB port in
twelve runs. The partition ``siso_pair`` is judged with the same testbench
where it stands (``u_pair0`` to ``u_pair3``). The figures below come from the
sign-off's bench, coverage and mutant checks of both levels, run from a clean
checkout of 8fd2f6a on two cores:

.. code-block:: none

   signoff run signoff/tdec.toml --only bench,coverage,mutants -j 2 --out /var/cache/corcovado/verif/tdec
   signoff run signoff/siso_pair.toml --only bench,coverage,mutants -j 2 --out /var/cache/corcovado/verif/siso_pair

Both gave SIGNOFF PARTIAL with all three checks passing. The twelve runs
take 12.6 s together in Verilator, and all twelve also pass in the simulator
(``make bench`` from the same checkout). The RTL was not changed.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``tdec``
     - 99.74% (773 of 775)
     - 99.46% (369 of 371)
   * - ``siso_pair``
     - 100% (216 of 216)
     - 100% (123 of 123)

The misses at the top are in ``sequencer``, the ``START`` state waiting for
the address generator and the ``RUN`` state going back to ``START`` without a
launch. An interleaved half-iteration waits in ``START`` only while the set-up
divider is busy, and the divider, started with the block, is ready long before
the first (natural) half-iteration has drained. No input reaches these lines.
They are not excluded, because the bars hold with them counted.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level, draw
     - bar
     - previous record
     - 8fd2f6a
   * - ``tdec``, all modules
     - 26 of 30
     - 27 of 30
     - 28 of 30
   * - ``tdec``, control logic
     - 14 of 20
     - 15 of 20
     - 15 of 20
   * - ``siso_pair``, all modules
     - 26 of 30
     - 29 of 30
     - 29 of 30
   * - ``siso_pair``, control logic
     - 14 of 20
     - 16 of 20
     - 16 of 20

The previous record's top figures predate the change of the long block's draw
in ``mid``. At the top, 33 mutants were drawn over all modules and 20 in
control logic. Three were replaced and redrawn: the check proved one
equivalent (the APB reset as seen from ``clk``, stuck at 1 in the execute
term) and set two aside by rule (a bank address bit of ``u_pair1`` and a
clock gate's scan enable). At the partition, one control mutant was proved
equivalent and one set aside. The divider mutant that the previous record left
open (bit 9 of the trial difference stuck at 0) is now caught by ``mid``.

Reset in a launch cycle
-----------------------

The ``reset_core`` runs now assert ``rst_n`` in each of the 16 ``clk``
cycles after a block's tail beat, one block at a time, at a random point of
the cycle and for the minimum length of 8 ``clk`` and 4 ``pclk`` edges. The
interface note does not give the cycle in which a loaded block's first
half-iteration is launched, so the test sweeps the cycles that hold it. After
each reset the testbench requires the outcome given in the Resets section of
the interface note:

- ``llr_ready`` and ``dec_valid`` at 0 during the reset, and ``llr_ready``
  still 0 at the first two ``clk`` edges after the release
- no output beat from the cut block
- a read of ITER set up at the release refused with ``pslverr`` = 1, since
  its setup phase ends at the first ``pclk`` edge after ``rst_n`` rises
- the header held on the port through the reset taken after the release, and
  its block decoded bit for bit
- STATUS at 0x8, ITER at 6 and the counters at 0 apart from the new block in
  BLOCKS

The ``sequencer`` mutant that removes the reset of ``rd_start_q`` still
survives. To see that the sweep reaches the launch cycle, we ran both
``reset_core`` runs in Verilator on a copy of the RTL with only this change
(``rd_start_q`` loaded from ``launch`` at every edge, as the sign-off applies
the mutant) and a monitor that prints ``rd_start_q`` whenever the core reset
falls. In each run the reset fell once with ``rd_start_q`` = 1, at 162.004 us
and at 162.337 us, and both runs passed. The sign-off's own run of this
mutant in ``reset_core`` takes the same 32,611 ``clk`` cycles and passes.

No test that keeps to the specified reset can catch this mutant. Every
register that reads ``rd_start`` sits in the address generator and is held by
the same asynchronous core reset, so none of them takes it while the reset is
low. At the first ``clk`` edge in reset the mutant loads ``launch``, which is
0 because the sequencer is held in ``IDLE``, and from that edge on both designs
hold the same state. Any core reset that spans a ``clk`` edge hides the
difference, and the specified one spans at least eight. It would show only
with a reset shorter than one ``clk`` period in test mode.

The sweep does catch a sequencer that survives a reset in the launch cycle.
In a copy of the RTL whose sequencer ignores a core reset that falls while
``rd_start_q`` is 1, both ``reset_core`` runs hang after that reset, and the
testbench stops with ``no transfer for 60000 clk cycles``. A copy in which only ``rd_start_q``
holds its value through the reset passes both runs.

Survivors
---------

At the top:

- ``siso_engine``, ``start_d2`` stuck at 0 as the condition that clears
  ``rem_dummy`` (``u_pair3``). The counter is already zero whenever a
  half-iteration starts, because the sequencer launches the next one only
  after the write side has drained.
- ``sequencer``, ``rd_start_q`` without reset, as above.
- ``apb_regs``, ``~ack_c`` stuck at 1 in the execute term. The access is then
  executed again in every ``clk`` cycle until the request drops. A repeated
  register write leaves the same value, and a repeated read returns a value
  from the same or a later cycle, which the specification allows.
- ``siso_engine``, ``rem_dummy != 0`` stuck at 1 in ``running`` (``u_pair3``),
  ``bwd_act`` stuck at 1 (``u_pair3``) and ``running`` stuck at 1
  (``u_pair2``). Each lets the slot counter, a recursion register or an
  engine's output strobe run on in cycles whose results are reloaded at the
  next slot or never taken by the top, which takes the write strobe of
  ``u_pair0`` only.
- ``siso_engine``, ``fwd_run_q`` stuck at 1 in the clock enable of alpha store
  entry 0 (``u_pair1``). The entry then loads whenever the forward address
  points at it, running or not. That address follows the slot's step counter,
  so an extra load comes no earlier than the backward recursion's read of the
  entry in that slot, and the forward recursion writes the entry again before
  its next read. The enable only saves power. This is read from the RTL and
  not proved.

At the partition, a saturation constant of the LLR unit (``scaled < -128``
with bit 6 inverted), the reset of ``valid1`` in the LLR unit, ``seq_start``
inverted as the enable of ``seq_size_q`` (S is held stable by the top, so
reloading it every cycle changes nothing), and two slot-counter terms of the
engine (``running`` as the slot-end condition of ``step``, ``rem_bwd != 0``
stuck at 1 in ``running``) that only let it run on after the segment.

Unmet and unchecked
-------------------

Both bars are met at both levels. The random blocks use coefficients built by
the testbench, not the standard's table, and K stays at or below 1,024 except
for the one long block in ``mid``. The reset sweep covers the launch of a
block's first half-iteration only, not the later launches.
