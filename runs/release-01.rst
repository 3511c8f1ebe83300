release-01: make release from a clean checkout
=============================================

``make release`` (``make signoff`` with ``--release`` on both sign-off runs)
in a fresh clone of commit c99a532, with an empty build folder, rebuilt and
signed off both revisions as one command in 1 hour 54 minutes (largest
process 15.1 GB). In order it ran synthesis and the flow to GDS, the
project's own checks on the routed netlist, the base's release run, the ECO
with its own checks and equivalence proof, and the extended-life revision's
release run. Every step passed.

Base revision, ``signoff run signoff/commutation_engine.toml -j 8 --release``::

    PASS  lock, design, bench (16 of 16), size, coverage, structure,
          placement, antenna, grid, macros, crossings, equiv, parasitics,
          electrical (19 of 19), slack (39 of 39), corners, exceptions,
          constrained, clocks (16 of 16), sdc, gatesim (24 of 24), mutants,
          power, routing, rtl, ir, lvs (11 of 11), drc (3 of 3), goals (3 of
          3), record (19 of 19)
    N/A   frozen, rebuilt, levels, faults
    SIGNOFF PASS commutation_engine: 30 passed

Extended-life revision, ``signoff run signoff/commutation_engine_extended.toml
-j 8 --release``::

    PASS  lock, design, bench (16 of 16), size, coverage, structure, antenna,
          placement, crossings, grid, equiv, macros, parasitics, electrical
          (19 of 19), slack (39 of 39), corners, frozen (6 of 6), gatesim (24
          of 24), constrained, exceptions, clocks (16 of 16), sdc, power,
          mutants, routing, ir, rtl, lvs (11 of 11), drc (3 of 3), goals,
          record (19 of 19)
    N/A   rebuilt, levels, faults
    SIGNOFF PASS commutation_engine_extended: 31 passed

The flow reproduced route-13 exactly: the routed DEF of the base has the
SHA-256 that signoff-04 read (1a2860d3...), and the ECO's DEF the one that
signoff-e01 read (3aaafd21...). The record checks found every main figure
within 2% of runs/signoff.csv; the figures are equal to signoff-04's and
signoff-e01's.

The project's own checks in the same command:

- four-state check after reset: 2,419 core and 387 ring samples, 0 unknown;
- scan flush of the routed netlist: 17 chains (16 of 854 or 855 flip-flops
  and one of 124), 887 bits compared on each, 0 wrong; the memories' A_MEN
  checked 3,484 times and never enabled;
- floorplan check: core 3768.00 x 2354.94 um (1.60), 326 pins on the south
  edge in order;
- equivalence of the routed netlist and of the ECO netlist with the RTL:
  EQUIVALENT both;
- proofs of the two surviving mutants, each with a bad mutant that fails;
- the revision's checks: constraints differ from the base's only in hold
  uncertainty 0.06 ns and maximum transition 0.8 ns; 174 of 118,189
  instances touched (0.15%: 150 added, 24 resized, 4 moved, 0 removed); no
  hold buffer added; largest move 5 sites, none to another row; the grid's
  129,928 shapes and vias unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - extended-life
   * - setup slack, func, slow / typical / fast
     - +0.760 / +2.636 / +3.286 ns
     - +0.764 / +2.671 / +3.314 ns
   * - hold slack, func, slow / typical / fast
     - +0.275 / +0.166 / +0.060 ns (40 ps)
     - +0.247 / +0.135 / +0.033 ns (60 ps)
   * - setup slack, shift, slow; hold, shift, fast
     - +26.646 ns; +0.060 ns
     - +26.707 ns; +0.033 ns
   * - placed cells, cell area, utilization
     - 118,165, 1.971 mm2, 58.3%
     - 118,315, 1.975 mm2, 58.4%
   * - clock latency and skew at the slow corner, port skew
     - 2.415 ns, 0.687 ns, 0.367 ns
     - 2.417 ns, 0.693 ns, 0.363 ns
   * - static IR drop, worst rail
     - 1.89 mV (0.158%)
     - 1.89 mV (0.157%)
   * - power with the workload
     - 138.6 mW
     - 138.8 mW
   * - wire length, vias
     - 9.340 m, 864,522
     - 9.342 m, 865,654

A release of over 10,000 cells runs the kit's main DRC rules and leaves out
its extra rules, and density is not checked; drc-01 ran the extra rules on
the base, and antenna-01 the strict antenna deck on both revisions.
