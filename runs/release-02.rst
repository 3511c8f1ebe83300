release-02: make release of release 1.1 from a clean checkout
=============================================================

``make release`` runs ``make preflight``, synthesis and the flow to GDS, the
project's own checks on the routed netlist, the base's release run, the
extended-life ECO with its checks and equivalence proof and that revision's
release run, then the metal-fix revision's patched sources, testbench,
four-state check, synthesis, metal-only ECO, checks, equivalence proof and
scan flush, and its release run. Each attempt below ran in a fresh clone with
an empty build folder and an empty HOME, with ``PYTHON=/usr/bin/python3``,
since the first ``python3`` on the machine had no pytest and the preflight
stopped there at once, as it must.

First attempt, commit fb5c30c
-----------------------------

The base and the extended-life revision passed their release runs (SIGNOFF
PASS, 30 and 31 checks). The metal-fix revision's run failed on two checks::

    ERROR drc          0 of 1 items passed, 74 s
            error run: files.gds: there is no file build/metal_fix_eco/6_final.gds
    ERROR lvs          0 of 1 items passed, 74 s
            error run: files.gds: there is no file build/metal_fix_eco/6_final.gds
    SIGNOFF FAIL commutation_engine_metal_fix (not signed off): 29 passed; failed: drc, lvs

The equivalence proof of the revision's netlist runs in a sub-make that gives
the patched RTL's synthesis a stamp folder of its own. The ECO's stamp was
looked for there, was missing, and the ECO ran a second time. Its first step
deletes the revision's old results, GDS included, and the GDS merge is not a
prerequisite of the netlist, so the layout was gone when sign-off began. The
second ECO gave the same DEF, and the 29 other checks passed on it. Runs in
the working build had not shown this, because the netlist was named there by
a relative path that matched no rule. The ECO's stamp now stays in the base's
stamp folder whatever the sub-make's, so the proof and the scan flush find
the revision up to date (commit f5ced18); with that change the same sequence
in the first attempt's build proved the netlist without a second ECO and kept
the GDS.

Second attempt, commit f5ced18
------------------------------

``make release`` in a fresh clone of commit f5ced18 passed the preflight
and every step, and gave SIGNOFF PASS for all three revisions, as one command
in 2 hours 14 minutes (8,014 s), held to 8 of the machine's 15 cores while CI
ran on the other 7. The flow reproduced base 1.1 exactly: the routed DEFs
that sign-off read have the SHA-256 of the working build's and of the first
attempt's (base eea039fe..., extended-life be53edfe..., metal-fix
d5c2fd76...), and every figure equals the partial runs rec-base, rec-ext and
rec-mf that wrote runs/signoff.csv.

Base revision, ``signoff run signoff/commutation_engine.toml -j 8 --release``::

    PASS  lock, design, size, bench (16 of 16), coverage, structure, placement,
          antenna, crossings, equiv, parasitics, electrical (19 of 19), slack
          (39 of 39), corners, grid, constrained, exceptions, clocks (16 of
          16), sdc, gatesim (24 of 24), macros, power, mutants, rtl, ir, lvs
          (11 of 11), drc (3 of 3), routing (6 of 6), goals (3 of 3), record
          (19 of 19)
    N/A   frozen, rebuilt, levels, faults
    SIGNOFF PASS commutation_engine: 30 passed

Extended-life revision, ``signoff run signoff/commutation_engine_extended.toml
-j 8 --release``::

    PASS  the same 30 checks, and frozen (6 of 6)
    N/A   rebuilt, levels, faults
    SIGNOFF PASS commutation_engine_extended: 31 passed

Metal-fix revision, ``signoff run signoff/commutation_engine_metal_fix.toml
-j 8 --release``::

    PASS  the same 30 checks, and frozen (12 of 12)
    N/A   rebuilt, levels, faults
    SIGNOFF PASS commutation_engine_metal_fix: 31 passed

The project's own checks in the same command:

- four-state check after reset, on the RTL and on the patched RTL: 2,419
  core and 387 ring samples, 0 unknown each;
- floorplan check: core 3768.00 x 2354.94 um (1.60), 326 pins on the south
  edge in order, 1,970 spare cells checked against the island list, placed
  utilization 56.24% without the spares and 56.54% with them;
- scan flush of the routed base and of the metal-fix revision's routed
  netlist: 17 chains (16 of 865 or 866 flip-flops and one of 124), 898 bits
  compared on each, 0 wrong;
- equivalence with the RTL of the base's routed netlist and of the ECO
  netlist, and of the metal-fix revision's routed netlist with the patched
  RTL: EQUIVALENT, all three;
- proofs of the two surviving mutants: 4 of 4 as expected;
- the extended-life ECO's checks: constraints differ from the base's only in
  hold uncertainty 0.06 ns and maximum transition 0.8 ns; 136 of 120,044
  instances touched (109 added, 27 resized, 3 moved, 0 removed); no hold
  buffer; largest move 5 sites; the grid's 129,928 shapes and vias and the
  1,970 spares with the 4,361 connections of their pins unchanged;
- the metal-fix revision: its testbench passes on the patched RTL, 2 of the 9
  strobes stepped through a core reset counted, and its new run fails on the
  base RTL as it must; the ECO's checks pass with 0 cells moved, added,
  removed or resized, 7 spares and one register input rewired, 25 nets
  rerouted and 7 new, only Metal1 to Metal4 and Via1 to Via3 changed, and no
  miss in timing, transition, load, router or antennas.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - extended-life
     - metal-fix
   * - setup slack, func, slow / typical / fast (ns)
     - +0.740 / +2.603 / +3.288
     - +0.739 / +2.614 / +3.295
     - +0.740 / +2.603 / +3.288
   * - hold slack, func, slow / typical / fast (ns)
     - +0.282 / +0.181 / +0.072 (40 ps)
     - +0.252 / +0.142 / +0.057 (60 ps)
     - +0.282 / +0.180 / +0.071 (40 ps)
   * - setup slack, shift, slow (ns)
     - +26.595
     - +26.613
     - +26.595
   * - worst transition, slow corner (ns)
     - 1.111 (limit 1.2)
     - 0.773 (limit 0.8)
     - 1.111 (limit 1.2)
   * - placed cells, cell area, utilization
     - 120,020, 1.993 mm2, 58.57%
     - 120,129, 1.996 mm2, 58.60%
     - 120,020, 1.993 mm2, 58.57%
   * - clock latency and skew at the slow corner, port skew (ns)
     - 2.724, 0.542, 0.257
     - 2.725, 0.538, 0.260
     - 2.724, 0.542, 0.257
   * - power with the workload, static IR drop on the worst rail
     - 139.9 mW, 4.20 mV (0.35%)
     - 140.0 mW, 4.19 mV (0.35%)
     - 139.9 mW, 4.20 mV (0.35%)
   * - wire length, vias
     - 9.563 m, 879,648
     - 9.560 m, 880,544
     - 9.565 m, 879,702

Hand-off
--------

``make handoff-base``, ``handoff-extended_life`` and ``handoff-metal_fix``
then ran in the same clone and build, in 101 s, 81 s and about 2 minutes,
and built 29, 31 and 34 files; each folder's manifest checks, and the
OpenSTA check of every corner passed. The views' own reports read the base at
+0.739 ns setup (slow) and +0.071 ns hold (fast), the extended-life revision
at +0.738 and +0.056, and the metal-fix revision at +0.739 and +0.070, each within 1 ps
of sign-off.

Checks run on their own
-----------------------

The strict antenna deck (``make antenna-strict-base``, ``-extended`` and
``-metal-fix``) ran in the working build, whose routed DEFs have the same
SHA-256 as the release's, and found 0 markers on its 31 rules on each
revision's GDS, in 2,235, 2,319 and 2,514 s on one thread each.

Not run
-------

A release over 10,000 cells leaves out the kit's extra DRC rules, and the
density rules were not run, so the chip's fill is still to be checked
(Integration, section Layout checks). In the first attempt's build only the
fix's effect was tried after the change (no second ECO, the GDS kept); its
metal-fix revision was not signed off there.
