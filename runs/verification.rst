Top-level testbench: coverage and mutants
=========================================

The top-level testbench drives ``tdec`` through its streams and APB port in
twelve runs. The partition ``siso_pair`` is judged with the same testbench
where it stands (``u_pair0``). We ran the sign-off coverage and mutant checks
of both levels with ``--only``, read the uncovered lines and every surviving
mutant, and added tests until the bars were met. The RTL was not changed.

Coverage
--------

Coverage was already above the 90% bars at both levels before any change.
The figures before are from the RTL before the write network settings moved
to their own module, so the top's line count differs by eight. With the two
sequencer lines below excluded, the top reaches 100% of the remaining 764
lines and 362 branches.

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - branches before
     - lines after
     - branches after
   * - ``tdec``
     - 99.74% (781 of 783)
     - 99.19% (368 of 371)
     - 99.74% (773 of 775)
     - 99.46% (369 of 371)
   * - ``siso_pair``
     - 100% (216 of 216)
     - 100% (123 of 123)
     - 100% (216 of 216)
     - 100% (123 of 123)

The three misses at the top were:

- ``reset_sync``, the ``test_mode`` arm of the reset bypass. No run raised
  ``test_mode``. The ``reset_core`` runs now assert and release ``rst_n``
  with ``test_mode`` = 1 and require ``llr_ready`` within two ``clk`` edges
  of the release, which only the bypass gives.
- ``sequencer``, the ``START`` state waiting for the address generator, and
  the ``RUN`` state going back to ``START`` without a launch. An interleaved
  half-iteration waits in ``START`` only while the set-up divider is busy, and
  the divider is ready about 13 cycles after the block starts, long before the
  first (natural) half-iteration has drained. No input reaches these two
  lines, so they are excluded with that reason.

Mutants
-------

Before the change 11 of the 30 mutants drawn over all modules survived at the
top. Nine sat in the engines' datapath (a forward ACS adder bit, window buffer
bits, branch metric and LLR pipeline bits, the tail metrics, a window length
bit) and one in the address generator's set-up divider. The vector cases are
decoded at moderate SNR with six iterations, and a converged turbo decoder
corrects a one-bit error in a metric, so the hard decisions at the output do
not move.

We added a reference decoder to the testbench, written from the algorithm in
the specification (11-bit modulo metrics, windows with dummy backward
recursion, edge metrics from the previous half-iteration of the same decoder,
tail metrics, 0.75 scaling and saturation). The ``small``, ``mid`` and
``saturated`` runs now also play three groups of four random blocks each
(K from 40 to 1,024, random QPP coefficients that form a permutation, LLRs
uniform over the 6-bit range with some saturated values, I = 1 in the first
group and 1 to 4 in the others) and check every output beat against the
reference. Noise-like LLRs at one or two iterations leave many hard decisions
marginal, so a wrong metric bit shows at the output. The ``mid`` run also
plays one block of K above 4,096 whose QPP step exercises the upper
remainder bits of the set-up divider. Run with ``+win=20`` against the W = 16
design, the reference check fails in the first group of random blocks, as it
should.

.. list-table::
   :header-rows: 1

   * - level, draw
     - bar
     - before
     - after
   * - ``tdec``, all modules
     - 26 of 30
     - 19 of 30
     - 27 of 30
   * - ``tdec``, control logic
     - 14 of 20
     - 15 of 20
     - 15 of 20
   * - ``siso_pair``, all modules
     - 26 of 30
     - 25 of 30
     - 29 of 30
   * - ``siso_pair``, control logic
     - 14 of 20
     - not run
     - 16 of 20

The twelve runs pass in Verilator and in the simulator, and take 13.6 s
together in Verilator (workload 2.8 s, mid 1.8 s).
The partition's survivors are a saturation constant of the LLR unit
(``scaled < -128`` with bit 6 inverted), the reset of ``valid1`` in the LLR
unit, ``seq_start`` inverted as the enable of ``seq_size_q`` (S is held
stable by the top, so reloading it every cycle changes nothing), and two
slot-counter terms of the engine that only let it run on after the segment.

Survivors
---------

These survivors remain at the top after the change:

- ``siso_engine``, ``start_d2`` stuck at 0 as the condition that clears
  ``rem_dummy``. The counter is already zero whenever a half-iteration starts,
  because the sequencer launches the next one only after the write side has
  drained. No input reaches the difference.
- ``sequencer``, ``rd_start_q`` without reset. It differs only when
  ``rst_n`` falls in the single cycle of a half-iteration launch. The reset
  runs assert ``rst_n`` at random points of decoding and have not hit that
  cycle.
- ``qpp_agen``, bit 9 of the divider's trial difference stuck at 0. It needs
  a partial remainder of 512 or more just after a subtraction, which the long
  block first drawn in ``mid`` (K = 5,888, f2 = 1,012) did not give. The draw
  now demands such a step (it gives K = 4,864, f2 = 570), but the top's mutant
  check has not been run again since, so this survivor is still open.
- ``apb_regs``, ``~ack_c`` stuck at 1 in the execute term. The access is then
  executed again in every ``clk`` cycle until the request drops. A repeated
  register write leaves the same value, and a repeated read returns a value
  from the same or a later cycle, which the specification allows.
- ``siso_engine``, four control bits stuck at 1 (``running``,
  ``rem_dummy != 0``, ``bwd_act``, ``dummy_run_q``). Each lets the slot
  counter, a recursion register or an engine's output strobe run on in cycles
  whose results are reloaded at the next slot or never taken by the top
  (the top takes the write strobe of ``u_pair0`` only, and these sit in
  ``u_pair2`` and ``u_pair3``).

Unmet and unchecked
-------------------

Nothing in the two bars is unmet at the top. The random blocks use
coefficients built by the testbench, not the standard's table, and
K stays at or below 1,024 except for the one long block in ``mid``.
