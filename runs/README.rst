Runs
====

Each row is one run of the flow from a clean build folder at the commit named.
Slack is at the slow corner (1.08 V, 125 C) with 5% OCV derates and 0.3 ns
setup uncertainty, ideal clocks before the clock tree. Hold, overflow and DRC
stay empty until the stage that measures them has run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `trial placement, W = 20 <trial_netlist.rst>`_
     - 221cf12
     - siso_pair
     - detailed placement
     - +1.312
     - 0
     -
     -
     -
     - 751.20 x 2233.98 die
   * - `trial placement, W = 20 <trial_netlist.rst>`_
     - 221cf12
     - tdec
     - detailed placement
     - +0.703
     - 0
     -
     -
     -
     - 4408.80 x 3326.40 die
   * - `trial placement, W = 16 <trial_netlist.rst>`_
     - a380aeb
     - tdec
     - detailed placement
     - -0.658
     - -2.694
     -
     -
     -
     - 4238.40 x 3231.90 die
   * - `trial placement, W = 16 <trial_netlist.rst>`_
     - fc798f9
     - siso_pair
     - detailed placement
     - +0.624
     - 0
     -
     -
     -
     - 719.04 x 2139.48 die, 847,092 cells and macros
   * - `trial placement, W = 16 <trial_netlist.rst>`_
     - fc798f9
     - tdec
     - detailed placement
     - +0.749
     - 0
     -
     -
     -
     - 4238.40 x 3231.90 die

Records
-------

* `trial_netlist.rst <trial_netlist.rst>`_: first synthesis, the choice of
  the window length, and the first placements of both levels.
