Closure: both levels from one clean make signoff
=================================================

We ran ``make signoff`` once at commit 8e64ae6 from a fresh clone, with
``build/`` linked to an empty folder. It synthesized both levels, took the
partition and then the top through floorplan, placement, clock tree, routing,
fill and the GDS merge, wrote the partition's views at the slow, typical and
fast corners in a session each, ran the whole sign-off of each level with
``--record`` on eight threads, and then the own checks. It took 52 minutes,
of which the layout of both levels took under three. ``make handoff`` then
gathered the views of both levels from the same build.

Results
-------

The verdict lines of the two whole runs::

    SIGNOFF PASS siso_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... power_mw=243.72 period_ns=10 setup_slack_ns=1.0157 hold_slack_ns=0.049429 ...

and the own checks, every one of which passed::

    flat-timing  PASS      port-skew    PASS      channels     PASS
    utilization  PASS      keepout      PASS      round-trip   PASS
    xprop        PASS      scan-shift   PASS      one-partition PASS
    pair-budgets PASS
    signoff: all steps passed

.. list-table:: Sign-off figures of the closure run
   :header-rows: 1

   * - figure
     - ``siso_pair``
     - ``tdec``
   * - worst setup, slow corner, both modes
     - +1.256 ns
     - +1.016 ns
   * - worst hold, fast corner, both modes
     - +0.030 ns
     - +0.049 ns
   * - cells placed, without fill
     - 34,612
     - 19,687 (404 hold cells)
   * - static IR drop, VDD and VSS
     - 0.027% and 0.028%
     - 0.098% and 0.082%
   * - power, typical corner, bench workload
     - 34.54 mW
     - 243.7 mW, the four partitions included
   * - DRC, LVS, routing, antennas
     - clean
     - clean (extra DRC rules left out, see below)
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.5%

Worst flat paths
----------------

Flat timing reads both netlists as one hierarchy with each level's
extracted parasitics, one session for each mode and corner. The worst paths:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
   * - func, slow
     - +0.999 ns, ``u_qpp_agen.next_stage_q[2]`` to
       ``u_qpp_agen.head_word_q[0]``, inside the top
     - +0.268 ns, ``llr_data[4]`` to ``u_llr_input.ls_q[4]``
   * - func, fast
     - +3.444 ns, ``scan_in[4]`` to ``u_dec_output.skid_last`` (SCD)
     - +0.048 ns, ``llr_data[4]`` to ``u_llr_input.ls_q[4]``
   * - shift, slow
     - +3.078 ns, ``rst_n`` to a reset pin in ``u_pair0`` (10 ns bound)
     - +0.268 ns, as in func
   * - shift, fast
     - +7.283 ns, ``rst_n`` to a reset pin in ``u_pair0``
     - +0.048 ns, as in func

No worst path crosses a partition pin. The port paths count from the top
register nearest the mean clock arrival at the top's own registers, as the
top's sign-off does.

Findings fixed for this run
---------------------------

**Scan enable untimed (L3).** Shift mode held ``scan_en`` at 1, so its tree
of 629 buffers was timed in no mode. Left free, it first failed at the top
by 5.7 ns, because it is timed against ``clk`` and also loads the 86
registers of the ``pclk`` chain, where the clock-to-clock bound of 10 ns
took in its 10 ns input delay. A second input delay on ``pclk`` with the
cross paths false left those paths without a bound, which sign-off rejects.
``scan_en`` is now an asynchronous input in shift, bounded to 10 ns from the
pin to every load. Its worst path takes 4.6 ns at the slow corner (+5.02 ns
against the bound). In the partition it stays a clocked input with its
6.0 ns budget (+31.4 ns setup at the slow corner, +0.145 ns hold at the
fast one).

**Coverage in CI (L4).** CI's function step runs coverage with the bench.
The outline goal that the limits now carry needs a layout, so CI leaves the
goals to whole runs. ``.ci/run`` passed in 19 minutes with coverage
(b19f7bf).

**Partition typical view (L5).** The partition writes its typical view in a
session of its own from its nominal extraction. The top's whole-run power
was 243.75 mW with the old view (layout e0837a0) and is 243.7 mW with the
new one on the closure layout. The layouts differ, so the view's own share
of the change was not isolated.

**Flat against hierarchical hold (L6).** Flat hold was +0.014 ns against
+0.041 ns through the partition's views on the earlier layout. The worst
flat hold path crossed no partition pin. Every term matched except the port
delay's reference pin, which the flat session took from the mean over all
32,982 registers, 28,688 of them inside the partitions and 33 ps early at
the fast corner. With the reference on the top's own registers, flat hold
read +0.0412 ns, as the views did. Boundary paths agreed within 1 ps (scan
hop +0.0926 and +0.0928 ns, edge metrics +0.5939 ns both).

**Scan budgets behind the lock-up latches (L7).** The new budget check of
the four placements failed on the first run: scan data reached the
partitions 20.6 ns after the edge in shift against a 6.0 ns budget,
``scan_out`` held up to 0.18 ns too briefly for the latches, and one 2 mm
hop into ``u_pair0`` arrived 0.69 ns late, where the views left the top's
repair 1.2 ns of slack. The scan budgets now follow the latches, and the
top's repair holds every clocked partition input to its budget. The same
rebuild spread the partition clock pins to 0.102 ns after extraction,
because a balancing buffer overshot by 0.040 ns. Such a buffer is now taken
out again.

.. list-table:: Before and after
   :header-rows: 1

   * - item
     - before
     - after (closure run)
   * - scan enable paths timed in shift
     - none
     - every load, worst +5.02 ns against 10 ns
   * - CI coverage
     - not run
     - lines 99.7%, branches 99.5% in each landing
   * - partition typical view
     - from slow-corner wires, in the top's flow
     - from the nominal extraction, in the partition's flow
   * - flat hold against hierarchical hold
     - +0.014 against +0.041 ns
     - +0.048 against +0.049 ns
   * - worst partition budget margin
     - -14.66 ns setup (shift), -0.180 ns hold
     - +0.205 ns setup, +0.112 ns hold
   * - partition clock pins apart, slow
     - 0.102 ns
     - 0.090 ns

Not checked
-----------

* Metal density and fill at either level. The layouts carry filler cells
  but no metal fill.
* The kit's extra DRC rules at the top, which a run above 10,000 cells
  leaves out, as a release run does. They gave 0 errors on the top's first
  whole run (e0837a0), not on this layout.
* The budget check reads each pin time at the partition's first cell
  beside the pin, so the few picoseconds of wire inside the partition count
  against the top on setup and for it on output hold. ``scan_en`` and
  ``rst_n`` are bounded as asynchronous inputs in shift and have no budget
  there.
* Timing and power at the typical corner rest on the partitions' typical
  views. Power is estimated from a simulation without cell delays. The
  SRAMs' fast views are at -55 C, the nearest that the kit ships.
