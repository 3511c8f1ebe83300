release-03: make release of release 1.2 from a clean checkout
=============================================================

``make release`` runs ``make preflight``, synthesis and the flow to GDS, the
project's own checks on the routed netlist, the base's release run, the
extended-life ECO with its checks and equivalence proof and that revision's
release run, the metal-fix revision's patched sources, testbench, four-state
check, synthesis, metal-only ECO, checks, equivalence proof, scan flush and
release run, and then the extended-life metal-fix revision's ECO, checks,
equivalence proof, scan flush and release run. Each attempt below ran in a
fresh clone of commit 346e1f3 with an empty build folder and an empty HOME,
with ``PYTHON=/usr/bin/python3``.

First attempt
-------------

The first attempt (``SIGNOFF_JOBS=9``) was stopped 21 minutes in, during the
base's release run, when the kernel killed the sign-off process for want of
memory. The machine's 47 GB were shared at the time with a run of the kit's
extra DRC rules and a strict antenna run in the working build. Nothing of the
design was at fault. From then on those runs had their OOM score raised, so
that the kernel would end them first, and the kernel did end them (below).

Second attempt
--------------

``make release`` with ``SIGNOFF_JOBS=8`` passed the preflight and every
step, and gave SIGNOFF PASS for all four revisions as one command, from 10:03
to 12:42 (9,541 s). The flow reproduced every routed DEF of the working build: base
eea039fe..., extended-life 16f9df42..., metal-fix d5c2fd76... and
extended-life metal-fix b820ee14.... The base and metal-fix revisions are
release 1.1's bit for bit.

.. list-table::
   :header-rows: 1

   * - revision
     - configuration
     - verdict
   * - base
     - signoff/commutation_engine.toml
     - SIGNOFF PASS, 30 passed; frozen, rebuilt, levels and faults not
       applicable
   * - extended-life
     - signoff/commutation_engine_extended.toml
     - SIGNOFF PASS, 31 passed (frozen 6 of 6); rebuilt, levels and faults
       not applicable
   * - metal-fix
     - signoff/commutation_engine_metal_fix.toml
     - SIGNOFF PASS, 31 passed (frozen 12 of 12); rebuilt, levels and faults
       not applicable
   * - extended-life metal-fix
     - signoff/commutation_engine_extended_metal_fix.toml
     - SIGNOFF PASS, 31 passed (frozen 12 of 12); rebuilt, levels and faults
       not applicable

The 30 checks of the base are lock, design, size, bench, coverage,
structure, placement, antenna, crossings, equiv, parasitics, electrical,
slack, corners, grid, constrained, exceptions, clocks, sdc, gatesim, macros,
power, mutants, rtl, ir, lvs, drc (the kit's main rules), routing, goals and
record. The ECO revisions add frozen. Each record check compared the run's
figures with runs/signoff.csv within 2%.

The project's own checks in the same command all passed: the four-state
check after reset on the RTL and on the patched RTL, the floorplan check,
the scan flush of the routed base and of both metal-fix revisions' routed
netlists (17 chains, 0 wrong bits), the equivalence proofs of the base's,
the extended-life ECO's and both metal-fix revisions' netlists (EQUIVALENT,
all four), the mutant proofs, the extended-life ECO's checks (136 of 120,044
instances touched, no hold buffer, grid and spares unchanged, and 5,454
clock nets with 154,164 shapes and 24,901 pins unchanged), and the metal-fix
checks of both metal-fix revisions. The extended-life metal-fix revision's
checks against the base passed touched, hold area, moves, grid and clock
wiring, and against the extended-life revision cells, connections (10 spares
and one register input), wiring (37 nets, 10 new) and masks (Metal1 to
Metal4 and Via1 to Via3 only), with no miss in timing, transition, load,
router or antennas.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - extended-life
     - metal-fix
     - extended-life metal-fix
   * - setup slack, func, slow / typical / fast (ns)
     - +0.740 / +2.603 / +3.288
     - +0.741 / +2.612 / +3.293
     - +0.740 / +2.603 / +3.288
     - +0.741 / +2.612 / +3.293
   * - hold slack, func, slow / typical / fast (ns)
     - +0.282 / +0.181 / +0.072 (40 ps)
     - +0.244 / +0.126 / +0.053 (60 ps)
     - +0.282 / +0.180 / +0.071 (40 ps)
     - +0.244 / +0.126 / +0.053 (60 ps)
   * - setup slack, shift, slow (ns)
     - +26.595
     - +26.609
     - +26.595
     - +26.609
   * - worst transition, slow corner (ns)
     - 1.111 (limit 1.2)
     - 0.738 (limit 0.8)
     - 1.111 (limit 1.2)
     - 0.738 (limit 0.8)
   * - port skew of clk, slow corner (ns)
     - 0.257
     - 0.264
     - 0.257
     - 0.264
   * - power with the workload, static IR drop on the worst rail
     - 139.9 mW, 4.20 mV
     - 140.2 mW, 4.19 mV
     - 139.9 mW, 4.20 mV
     - 140.2 mW, 4.19 mV
   * - wire length
     - 9.563 m
     - 9.560 m
     - 9.565 m
     - 9.562 m

Extra DRC rules and the strict antenna deck
-------------------------------------------

A release run of a block over 10,000 cells leaves out the kit's extra DRC
rules. ``signoff run signoff/extra_rules/NAME.toml --only drc`` with an out
folder of its own ran them on the GDS of the working build, whose routed DEFs
are the release's and whose GDS files equal the release's but for their
dates (flow/gds_compare.py).

The first runs of the extended-life and both metal-fix revisions, 2 jobs
each beside the release run, were killed by the kernel for want of memory
after 84, 43 and 43 minutes, once the GDS had been held to the database. Two
run side by side later, 3 jobs each, took the machine to 41 GB of its 47 within
nine minutes, and the extended-life metal-fix run was stopped by hand. The
runs below then ran one at a time, 3 jobs each:

.. list-table::
   :header-rows: 1

   * - revision
     - run
     - result
   * - base
     - extra-base, 4 jobs, 4,581 s
     - pass: GDS held to the database, 862 rules, 0 markers
   * - extended-life
     - commutation_engine_extended.extra_rules, 5,923 s
     - pass: GDS held to the database, 862 rules, 0 markers
   * - metal-fix
     - commutation_engine_metal_fix.extra_rules, 5,639 s
     - pass: GDS held to the database, 862 rules, 0 markers
   * - extended-life metal-fix
     - commutation_engine_extended_metal_fix.extra_rules, 6,115 s
     - pass: GDS held to the database, 862 rules, 0 markers

So the extra rules pass on all four revisions. Each run reads the kit's
memories as black boxes and leaves density out. The summary line of each run
reads, for example::

    PASS  drc          3 of 3 items passed, 6109 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

The strict antenna deck (``make antenna-strict-extended`` and
``antenna-strict-extended-metal-fix``) found 0 markers on its 31 rules on the
GDS of both new layouts, in about 40 and 43 minutes on one thread each. The
base and metal-fix layouts are release 1.1's, on which it found none
(release-02).

Hand-off
--------

``make handoff`` ran afterwards in the same clone and build, in 418 s. It
built the views of all four revisions from the DEFs that the release runs
read: 29 files for the base, 31 for the extended-life revision and 34 for
each metal-fix revision, each manifest checked. Each corner's timing model
and check ran in a session of its own. The views' own timing reports agree
with the release runs within 2 ps:

.. list-table::
   :header-rows: 1

   * - func mode
     - hand-off, setup slow / hold fast (ns)
     - release-03 (ns)
   * - base
     - +0.739 / +0.071
     - +0.740 / +0.072
   * - extended-life
     - +0.739 / +0.053
     - +0.741 / +0.053
   * - metal-fix
     - +0.739 / +0.070
     - +0.740 / +0.071
   * - extended-life metal-fix
     - +0.739 / +0.053
     - +0.741 / +0.053

Not run
-------

The density rules were not run, and the chip's fill is still to be checked
(Integration, section Layout checks).
