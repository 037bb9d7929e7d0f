Power of release 2.0 by unit
============================

This is release 2.0's power broken down by unit, by cell class and, for
three flops, by pin. It is the starting point of the power work of release
2.1 and was taken before any RTL change. Every figure comes from the whole
sign-off runs of release 2.0: commit 87aa145, one ``make signoff`` in a
clean checkout, ``build/`` linked to an empty folder. The final DEF and GDS
that these runs read carry the hashes given in the run record "Release
2.0".

The power analysis of those runs is the one signed off: the whole
sustained workload, the typical corner (1.20 V, 25 C), activity on every
pin from the workload's simulation without cell delays, the workload run at
the configuration's period. We only read its outputs. The breakdown was
made from main with::

    make power-breakdown POWER_RUN=<build>/signoff/siso_pair_120
    make power-breakdown POWER_RUN=<build>/signoff/siso_pair
    make power-breakdown POWER_RUN=<build>/signoff/tdec_120
    make power-breakdown POWER_RUN=<build>/signoff/tdec

where ``<build>`` is that clean build's ``build/`` folder. Each writes
``build/power/NAME.txt``. The script (``scripts/power_breakdown.py``)
reads ``power/instances.tsv`` and ``report.json`` of the run. A top's run
takes the partition's run that its report names among its inputs (the
hash is checked), and each partition instance counts with the partition's
whole power, as the sign-off counts it.

Energy a block is the power times 10,737 cycles times the period (8.333 ns
or 10 ns). It is the same at both clocks to within 0.05%, as it must be
for a workload of fixed cycles.

Totals
------

The sums of ``instances.tsv`` equal the figures of ``report.json`` to
within 1e-6 mW in all four runs, for the total and for each class figure.
From ``report.json`` of ``siso_pair_120`` and ``tdec_120``::

    41:  "power_mw": 41.393411394791684,
    45:  "clock_power_mw": 5.102030641324085,
    46:  "sequential_power_mw": 21.826715057680968,
    47:  "combinational_power_mw": 9.488392414286611,
    48:  "macro_power_mw": 4.9762732814997435,

    41:  "power_mw": 293.7902936516222,
    48:  "macro_power_mw": 255.90870083356654,
    "each siso_pair counts with the 41.39 mW of its own run"

The top's table lists each partition with no power of its own::

    u_pair0  siso_pair  0.0  0.0  0.0  0.0
    u_bank0.u_sram  RM_IHPSG13_2P_1024x32_c2_bm_bist  0.011288482695817947  2.7057981242251117e-6  6.37801520042558e-7  0.011291826143860817

The classes are taken from the cells (and, for the clock tree, from the
names that the clock tree stage gives its buffers). They map onto the
report's figures as follows:

* ``clock_power_mw`` is the clock gates (``sg13g2_slgcp_1``) plus the clock
  tree's buffers and inverters (``clkbuf_*``, and ``sram_clock_*``, the
  macros' own clock taps).
* ``sequential_power_mw`` is every flop and latch.
* ``combinational_power_mw`` is all other logic, the layout's buffers
  included, plus the leakage of ties and antenna diodes (fill draws none).
* ``macro_power_mw`` is the SRAMs, and at the top the four partitions too.

.. list-table:: Power by class (mW, and nJ a block)
   :header-rows: 1

   * - class
     - ``siso_pair_120``
     - ``siso_pair``
     - ``tdec_120``
     - ``tdec``
   * - registers
     - 21.83 (1,952.9)
     - 18.19 (1,953.5)
     - 23.97 (2,144.8)
     - 20.00 (2,147.0)
   * - clock gates
     - 0.35 (31.0)
     - 0.29 (31.0)
     - 0.01 (0.8)
     - 0.01 (0.8)
   * - clock buffers and inverters
     - 4.76 (425.5)
     - 3.96 (425.6)
     - 9.32 (834.0)
     - 7.78 (835.6)
   * - combinational
     - 9.49 (848.9)
     - 7.91 (849.3)
     - 4.58 (409.8)
     - 3.82 (409.9)
   * - SRAMs
     - 4.98 (445.2)
     - 4.15 (445.5)
     - 90.34 (8,082.4)
     - 75.30 (8,085.0)
   * - partitions
     -
     -
     - 165.57 (14,814.1)
     - 138.02 (14,819.0)
   * - total
     - 41.39 (3,703.5)
     - 34.50 (3,704.7)
     - 293.79 (26,285.8)
     - 244.92 (26,297.2)

With the four partitions opened, the whole block at 120 MHz draws 111.28
mW in registers, 1.39 mW in clock gates, 28.35 mW in clock buffers, 42.53
mW in combinational logic and 110.24 mW in SRAMs (90.34 mW the LLR banks,
19.91 mW the parity banks). At 100 MHz these are 92.77, 1.16, 23.64, 35.46
and 91.90 mW.

Power by unit
-------------

Synthesis flattens the hierarchy, so registers, clock gates and SRAMs keep
their path (``u_engine0.g_alpha[3].word[12]$_DFF_P_``) and the other
logic does not. Cells named by synthesis (``_12345_``) and by the layout's
repair (``rebuffer*``, ``fanout*``, ``hold*``, ``input*`` and others) are
units of their own. The script fails on an instance that fits none of its
rules.

.. list-table:: Partition, both engines summed (mW, and nJ a block)
   :header-rows: 1

   * - unit
     - cells
     - 120 MHz
     - 100 MHz
   * - engine registers (recursion, branch metric, alpha read and others)
     - 2,208
     - 7.84 (701.2)
     - 6.53 (701.4)
   * - alpha stores ``g_alpha``, flops
     - 2,464
     - 5.54 (495.9)
     - 4.62 (496.1)
   * - window stores ``g_bank``, flops
     - 1,920
     - 4.02 (359.3)
     - 3.35 (359.4)
   * - store entries' clock gates
     - 160
     - 0.32 (29.0)
     - 0.27 (29.0)
   * - other clock gates of the engines
     - 12
     - 0.02 (1.9)
     - 0.02 (1.9)
   * - LLR units ``u_llr``
     - 419
     - 3.18 (284.8)
     - 2.65 (284.9)
   * - parity banks, SRAMs
     - 2
     - 4.98 (445.2)
     - 4.15 (445.5)
   * - parity banks, registers
     - 72
     - 0.43 (38.0)
     - 0.35 (38.0)
   * - partition's own registers
     - 87
     - 0.51 (45.5)
     - 0.42 (45.5)
   * - clock tree
     - 1,371
     - 4.76 (425.5)
     - 3.96 (425.6)
   * - logic named by synthesis
     - 18,324
     - 6.69 (598.5)
     - 5.58 (598.7)
   * - buffers added by the layout
     - 6,794
     - 2.80 (250.5)
     - 2.33 (250.5)
   * - spare cells
     - 354
     - 0.31 (28.1)
     - 0.26 (28.1)
   * - total
     -
     - 41.39 (3,703.5)
     - 34.50 (3,704.7)

Engine 0 draws 10.51 mW and engine 1 10.41 mW at 120 MHz. Of the engine
registers, the alpha read register (77 flops) draws 0.72 mW an engine and
the recursion registers ``alpha_q``, ``beta_q`` and ``dummy_q`` 0.56 to
0.60 mW each. The 4,384 store flops of both engines draw 9.56 mW (2.09 uW
a window store flop, 2.25 uW an alpha store flop), against 6.4 to 9.4 uW
for a recursion, branch metric or alpha read flop clocked every cycle. The
clock tree's 243 leaf buffers on ``clk`` draw 3.05 mW, the 849 leaves
behind the clock gates 0.31 mW and the 277 upper buffers 1.36 mW.

.. list-table:: Top (mW, and nJ a block)
   :header-rows: 1

   * - unit
     - cells
     - 120 MHz
     - 100 MHz
   * - partitions ``u_pair0`` to ``u_pair3``
     - 4
     - 165.57 (14,814.1)
     - 138.02 (14,819.0)
   * - LLR banks, SRAMs
     - 8
     - 90.34 (8,082.4)
     - 75.30 (8,085.0)
   * - LLR banks, wrapper registers
     - 1,216
     - 6.98 (624.1)
     - 5.81 (624.3)
   * - ``qpp_agen`` replay buffer ``replay``
     - 1,664
     - 11.16 (998.1)
     - 9.30 (998.3)
   * - ``qpp_agen``, other registers
     - 251
     - 1.45 (130.1)
     - 1.21 (130.1)
   * - other units (``u_bank_net`` 1.61 mW, ``u_dec_output`` 0.84 mW,
       five smaller units and the top's one register)
     - 1,246
     - 4.05 (362.3)
     - 3.39 (364.0)
   * - clock tree
     - 939
     - 9.32 (834.0)
     - 7.78 (835.6)
   * - logic named by synthesis
     - 7,523
     - 1.97 (176.2)
     - 1.64 (176.3)
   * - buffers added by the layout
     - 5,023
     - 2.61 (233.5)
     - 2.18 (233.6)
   * - scan enables, ends and lockup latches
     - 226
     - 0.18 (15.8)
     - 0.15 (15.8)
   * - spare cells
     - 198
     - 0.17 (15.2)
     - 0.14 (15.3)
   * - total
     -
     - 293.79 (26,285.8)
     - 244.92 (26,297.2)

Each LLR bank's SRAM draws 11.29 mW at 120 MHz. The top's clock tree has
568 leaf buffers on ``clk``, which draw 5.64 mW, 248 upper buffers and
inverters on ``clk`` with 3.33 mW, and the eight LLR banks' own clock taps
with 0.24 mW.

Three flops by pin
------------------

We took one flop of one entry of each store in ``siso_pair_120``
(``u_engine0.g_bank[0].g_entry[0].word[0]``, the window store, and
``u_engine0.g_alpha[0].word[0]``, the alpha store) and one flop of one
stage of the replay buffer in ``tdec_120`` (``u_qpp_agen.replay[64][0]``).
All three are ``sg13g2_sdfrbpq_1``. Their toggle rates and state
probabilities are the run's ``activity/activity.tcl``. The slews and loads
are those of the power analysis: we ran its timer on copies of the run's
inputs in ``build/power/pins`` (the same Liberty files, layout database,
typical parasitics, ``power/ports.sdc`` and activity, with no clock, as in
the run) and read the slew and load at each pin and, from the timer's
power debug output, the duty and energy of every internal power group.
The power it gives for the 120 instances read (every flop of the two
store entries and their clock gates, and replay stages 63 and 64) equals
``instances.tsv`` to the last digit. The energies are those of the kit's
typical Liberty, ``sg13g2_stdcell_typ_1p20V_25C.lib``. The copy that the
analysis read and the one in the PDK have the same internal power tables
and conditions for this cell.

The kit gives the flop's D pin two internal power groups with the same
tables, one with the condition ``!CLK * RESET_B * !SCE`` and one without a
condition. The analysis adds both, the second at full weight, so **a D
change is counted 1 + P(CLK low) times: 1.99 times in the window store's
entry, 1.97 times in the alpha store's entry, whose clocks rest low, and
1.50 times in the replay stage, which is clocked every cycle.** The same
holds for the CLK pin, whose unconditional group comes on top of two
groups for D equal to Q (``D * RESET_B * !SCE * Q`` and ``!D * RESET_B *
!SCE * !Q``), so that a clock edge is counted 1 + P(D = Q) times, about 1.5 in
all three flops. The Q pin's groups are weighted to a sum of one, but the
group without a condition carries the scan mode's table (21 fJ against 11
fJ), at a weight of one third. The "kit once" column counts each input
pin's table energy once for each change and Q with the group for ``!SCE``.
The analysis takes the state probabilities in a condition as independent
(P(D * Q) = P(D) P(Q)).

.. list-table:: Window store flop ``u_engine0.g_bank[0].g_entry[0].word[0]`` (uW)
   :header-rows: 1

   * - pin
     - changes a second (a cycle)
     - P(high)
     - slew rise/fall (ns)
     - energy a change, rise/fall (fJ)
     - counted
     - analysis
     - kit once
   * - CLK
     - 3.13e6 (0.026)
     - 0.007
     - 0.049/0.038
     - 10.7/10.9
     - 1.50
     - 0.051
     - 0.034
   * - D
     - 5.03e7 (0.419)
     - 0.428
     - 0.199/0.201
     - 21.6/18.8
     - 1.99
     - 2.021
     - 1.014
   * - SCD
     - 7.38e5 (0.006)
     - 0.462
     - 0.055/0.045
     - 21.9/18.4
     - 1.00
     - 0.015
     - 0.015
   * - Q (load 0.0072 pF)
     - 7.89e5 (0.007)
     - 0.520
     - 0.048/0.040
     - 10.0/11.2 (``!SCE``)
     -
     - 0.011
     - 0.008
   * - internal
     -
     -
     -
     -
     -
     - 2.098 (table 2.098)
     - 1.071

.. list-table:: Alpha store flop ``u_engine0.g_alpha[0].word[0]`` (uW)
   :header-rows: 1

   * - pin
     - changes a second (a cycle)
     - P(high)
     - slew rise/fall (ns)
     - energy a change, rise/fall (fJ)
     - counted
     - analysis
     - kit once
   * - CLK
     - 1.25e7 (0.104)
     - 0.026
     - 0.035/0.031
     - 10.8/11.0
     - 1.50
     - 0.204
     - 0.136
   * - D
     - 5.06e7 (0.422)
     - 0.460
     - 0.137/0.104
     - 21.5/18.7
     - 1.97
     - 2.008
     - 1.017
   * - SCD
     - 3.04e6 (0.025)
     - 0.523
     - 0.055/0.046
     - 21.9/18.3
     - 1.00
     - 0.061
     - 0.061
   * - Q (load 0.0097 pF)
     - 3.10e6 (0.026)
     - 0.476
     - 0.057/0.047
     - 10.0/11.2 (``!SCE``)
     -
     - 0.044
     - 0.033
   * - internal
     -
     -
     -
     -
     -
     - 2.317 (table 2.317)
     - 1.247

.. list-table:: Replay stage flop ``u_qpp_agen.replay[64][0]`` (uW)
   :header-rows: 1

   * - pin
     - changes a second (a cycle)
     - P(high)
     - slew rise/fall (ns)
     - energy a change, rise/fall (fJ)
     - counted
     - analysis
     - kit once
   * - CLK
     - 2.40e8 (2.000)
     - 0.500
     - 0.051/0.040
     - 10.7/10.9
     - 1.51
     - 3.918
     - 2.594
   * - D
     - 1.00e8 (0.833)
     - 0.417
     - 0.136/0.106
     - 21.5/18.7
     - 1.50
     - 3.015
     - 2.010
   * - SCD
     - 1.00e8 (0.833)
     - 0.417
     - 0.066/0.054
     - 21.8/18.3
     - 1.00
     - 2.006
     - 2.006
   * - Q (load 0.0173 pF)
     - 1.00e8 (0.833)
     - 0.417
     - 0.087/0.071
     - 10.1/11.4 (``!SCE``)
     -
     - 1.434
     - 1.077
   * - internal
     -
     -
     -
     -
     -
     - 10.373 (table 10.373)
     - 7.687

The "table" figure is the instance's internal power in ``instances.tsv``
(instance, cell, internal, switching, leakage and total in W)::

    u_engine0.g_bank[0].g_entry[0].word[0]$_DFF_P_  sg13g2_sdfrbpq_1  2.098234290315304e-6  4.087569394073398e-9  7.157510140132217e-10  2.1030375592090422e-6
    u_engine0.g_alpha[0].word[0]$_DFF_P_  sg13g2_sdfrbpq_1  2.3168120151240146e-6  2.1662144078504753e-8  7.173515670366726e-10  2.33919149650319e-6
    u_qpp_agen.replay[64][0]$_DFF_P_  sg13g2_sdfrbpq_1  1.0372828910476528e-5  1.2452310329535976e-6  7.10334346898378e-10  1.161877025879221e-5

Switching power at Q adds 0.004, 0.022 and 1.245 uW, leakage under 0.001
uW, to totals of 2.103, 2.339 and 11.619 uW.

Where the activity comes from:

* Window store. Every entry's D is bit 0 of ``write_word = {apriori_q,
  parity_in}``, one bus to the 64 entries of the four banks, through the
  layout's buffers. Its activity is the same 5.03e7 changes a second at
  all 64 entries. The entry's clock is gated (enable ``in_act & (bank ==
  BANK_ID) & (step == ENTRY_ID)``) and pulses once in about 77 cycles.
* Alpha store. D is bit 0 of ``alpha_norm`` (``alpha_q`` of each state
  less that of state 0), logic behind the forward recursion register, which
  moves in nearly every cycle of a window. The same 5.06e7 a second reach
  all 16 entries. The clock pulses once in about 19 cycles.
* Replay stage. D is the previous stage's Q (``replay[63][0]``), so the
  word written at stage 0 moves through all 128 stages, one a cycle. The
  scan chain runs along the buffer the other way, so SCD is the next
  stage's Q (``replay[65][0]``) and changes as often as D.

The same entries and the stores as a whole are below, in mW. For the whole
stores we used energies of 20.1 fJ at D and SCD and 10.8 fJ at CLK for
every flop, which put the analysis's internal power within 0.5% of the
table's.

.. list-table::
   :header-rows: 1

   * - part
     - flops
     - table total
     - internal, analysis
     - of which D, analysis / kit once
     - of which CLK, analysis / kit once
     - internal, kit once
   * - window store entry ``g_bank[0].g_entry[0]``
     - 15
     - 0.0312
     - 0.0311
     - 0.0299 / 0.0150
     - 0.0008 / 0.0005
     - 0.0159
   * - alpha store entry ``g_alpha[0]``
     - 77
     - 0.1764
     - 0.1747
     - 0.1444 / 0.0731
     - 0.0156 / 0.0104
     - 0.0968
   * - replay stage 64
     - 13
     - 0.0930
     - 0.0859
     - 0.0139 / 0.0093
     - 0.0519 / 0.0338
     - 0.0616
   * - window stores, both engines
     - 1,920
     - 4.016
     - 4.002
     - 3.83 / 1.92
     - 0.10 / 0.07
     - 2.05
   * - alpha stores, both engines
     - 2,464
     - 5.543
     - 5.487
     - 4.60 / 2.33
     - 0.50 / 0.33
     - 3.01
   * - replay buffer
     - 1,664
     - 11.155
     - 10.400
     - 1.78 / 1.19
     - 6.65 / 4.33
     - 7.29

The entries' clock gates add 1.97 uW (window store) and 2.23 uW (alpha
store) each, of which 1.80 uW is the ungated clock at the gate's CLK pin.

What it means for the fixes
---------------------------

The goals of release 2.1 are on the sign-off's figure, so each fix is
reported in that figure and by the kit's own energies.

* Store write data held still. The stores' D pins draw 8.43 mW a partition
  in the sign-off's figure, 4.25 mW by the kit's energies. If each entry
  sees the bus only while its group is written (one bank of four, one
  group of four entries of 16), three quarters of its D changes go: about
  6.3 mW a partition (25 mW for the four) in the sign-off's figure and
  3.2 mW (13 mW) by the kit's energies, before the gates' own power. The
  D changes left still count about twice.
* Replay buffer. The analysis counts 10.40 mW of internal power in its
  flops, 7.29 mW by the kit's energies (CLK 6.65 against 4.33, D 1.78
  against 1.19). A buffer written in place stops nearly all of it, so the
  saving is about 1.4 times larger in the sign-off's figure than by the
  kit's energies. Any data still moving at the gated entries counts about
  twice, so its write data must be held still as in the stores.
* Clock gates for registers that are seldom enabled. The clock's energy
  counts 1.5 times in the sign-off's figure, so the saving there is 1.5
  times the kit's. When the clock rests low, the register's D counts about
  twice instead of 1.5 times, so a register whose D keeps moving gives
  back part of the saving in the sign-off's figure, with no change by the
  kit's energies.
* Clock tree. Buffers and inverters have one internal power group each,
  so the tree counts once in both and a saving there is the same in both.

What was not checked
--------------------

* The per-pin figures are of 120 MHz only. The 100 MHz runs were broken
  down by unit and class, not by pin.
* Logic named by synthesis and the layout's buffers (6.69 and 2.80 mW in
  the partition, 1.97 and 2.61 mW at the top) are not shared out to units.
  The stores' write bus buffers and read multiplexers are among them.
* The kit does not say whether its groups without a condition are meant
  for the states that no other group covers. The "kit once" figures take
  them so. Whether SCD draws the scan mode's 20 fJ a change when SCE is
  low, as the table without a condition gives, was not checked.
* The analysis takes a condition's states as independent. Neither that
  nor the toggle rates were checked against the simulation's waveforms.
* Glitches are not in the figures, since the activity comes from a
  simulation without cell delays.
* The fixes' savings above are estimates from this breakdown, not runs.
  The three quarters of D changes removed by held write data is assumed.
* The per-pin reading ran on our own copies of the run's inputs with our
  own script in ``build/power/pins``, which is not part of the project.
  Its instance power equals the run's for all 120 instances read.
