signoff-e01: the extended-life revision signed off
==================================================

A whole ``signoff run signoff/commutation_engine_extended.toml -j 8
--record`` on commit cd54737, with the revision of eco-01 in build/eco and
the base of route-13 as the start of its frozen table, gave SIGNOFF PASS in
51 minutes. It added the revision's rows to runs/signoff.csv.

::

    PASS  lock, design, bench (16 of 16), size, coverage, placement,
          structure, antenna, grid, crossings, equiv, macros, parasitics,
          electrical (19 of 19), slack (39 of 39), corners, exceptions,
          constrained, clocks (16 of 16), sdc, gatesim (24 of 24),
          frozen (6 of 6), power, mutants, ir, rtl, routing, lvs (11 of 11),
          drc (3 of 3), goals
    N/A   rebuilt, levels, faults, record (written by this run)
    SIGNOFF PASS commutation_engine_extended: 30 passed

The revision's constraints (eco/constraints.patch applied to copies of the
base's) set 0.06 ns of hold uncertainty and 0.8 ns of transition, and the
slack and electrical checks judged them. The locked limits hold the base's
0.04 ns and 1.2 ns, which the configuration cannot tighten, since an included
file's entries bind first; the constraints may only be stricter than the
limits, and are. Since nothing in the sign-off configuration holds the
revision's constraints to 0.06 ns and 0.8 ns, the project's own check
(eco/check_constraints.py, run by ``make eco-checks``) compares them with the
base's and passes only when these two values are the one difference; its
tests feed it the base's uncertainty, a looser transition, another change and
a missing line, and each fails.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow and fast corner
     - +0.764 ns, +3.314 ns
   * - hold slack with 60 ps, func, slow, typical and fast corner
     - +0.247, +0.135, +0.033 ns
   * - setup slack in shift at the slow corner, hold at the fast corner
     - +26.707 ns, +0.033 ns
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 150, 0, 24, 4; 533
   * - placed cells, cell area, utilization
     - 118,315, 1.975 mm2, 58.4%
   * - static IR drop, worst rail; power with the workload
     - 0.157%; 138.8 mW

The frozen check held ports, pins, pin order, outline, clock tree and logic
against the base's routed DEF. DRC ran the kit's main rules only and density
was not checked, as for the base. The release run of the revision
(``--release``) came later, in release-01.
