=================================
Release 1.1's metal-only ECO
=================================

The patches, the ECO stage, its make targets and its sign-off
configurations by which release 1.1 put STATUS[4] (step fault) on release
1.0.1's routed top with spare cells (doc/step_fault_eco.rst). Main builds
STATUS[4] from the RTL, so neither its build nor CI reads this folder; the
files are kept here as they stand at commit 8a2bcae, the release 1.1
commit, where they run from their own places:

.. list-table::
   :header-rows: 1

   * - here
     - at 8a2bcae
   * - ``step_fault_*.patch``
     - ``eco/``
   * - ``top_eco.tcl``
     - ``flow/tdec/eco.tcl``
   * - ``eco.mk``, ``eco_gate.mk``, ``top_eco.mk``
     - ``mk/``
   * - ``eco_wires.py``
     - ``scripts/``
   * - ``signoff/tdec_eco*.toml``
     - ``signoff/``
   * - ``tools/release_1_1/equiv_top.sh``
     - ``tools/equiv_top.sh``

To rebuild release 1.1, check out 8a2bcae and run ``make signoff`` there
(README, release table).
