release-04: make release of release 1.3 from a clean checkout
=============================================================

Release 1.3 makes both extended-life revisions again with the clock tree's
non-default spacing kept and the nets held before the global router's
session ends (records eco-05 and extended-metal-fix-03). ``make release``
ran in a fresh clone of commit 000c4f6 with an empty build folder and an
empty HOME, with ``PYTHON=/usr/bin/python3`` and ``SIGNOFF_JOBS=8``. It ran
the preflight, synthesis and the flow to GDS, the project's own checks, the
base's release run, the extended-life ECO with its checks, the spacing check
among them, its equivalence proof and release run, the metal-fix revision's
sources, testbench, synthesis, ECO, checks, proof, scan flush and release
run, and the extended-life metal-fix revision's ECO, checks, proof, scan
flush and release run.

Verdicts
--------

``make release`` passed the preflight and every step, and gave SIGNOFF PASS
for all four revisions as one command, from 22:04 to 01:00 (10,566 s). CI
ran beside it for its first 27 minutes, and partial DRC runs of the extra
rules at times (below).

.. list-table::
   :header-rows: 1

   * - revision
     - configuration
     - verdict
     - routed DEF
   * - base
     - signoff/commutation_engine.toml
     - SIGNOFF PASS, 30 passed; frozen, rebuilt, levels and faults not
       applicable
     - eea039fe..., release 1.2's
   * - extended-life
     - signoff/commutation_engine_extended.toml
     - SIGNOFF PASS, 31 passed (frozen 6 of 6); rebuilt, levels and faults
       not applicable
     - 64875994..., new
   * - metal-fix
     - signoff/commutation_engine_metal_fix.toml
     - SIGNOFF PASS, 31 passed (frozen 12 of 12); rebuilt, levels and faults
       not applicable
     - d5c2fd76..., release 1.2's
   * - extended-life metal-fix
     - signoff/commutation_engine_extended_metal_fix.toml
     - SIGNOFF PASS, 31 passed (frozen 12 of 12); rebuilt, levels and faults
       not applicable
     - e8d8b222..., new

The checks of the base are those of release-03: lock, design, size, bench,
coverage, structure, placement, antenna, crossings, equiv, parasitics,
electrical, slack, corners, grid, constrained, exceptions, clocks, sdc,
gatesim, macros, power, mutants, rtl, ir, lvs, drc (the kit's main rules),
routing, goals and record. The ECO revisions add frozen. Each record check
compared the run's figures with runs/signoff.csv within 2%, the
extended-life rows as renewed by rec-ext3 and rec-emf3.

The project's own checks in the same command all passed: the four-state
check after reset on the RTL and on the patched RTL, the floorplan check,
the scan flush of the routed base and of both metal-fix revisions' routed
netlists, the equivalence proofs of the base's, the extended-life ECO's and
both metal-fix revisions' netlists (EQUIVALENT, all four), the mutant
proofs, the extended-life ECO's checks and the metal-fix checks of both
metal-fix revisions. The spacing check ran three times and passed each
time::

    [INFO FLW-1008] 0 of 5454 clock nets changed their wiring
    [INFO FLW-1003] 136 cells added or resized, 0 misses
    clock_wiring: pass, 5454 clock nets, 154164 shapes and 24901 pins unchanged
    spare_wiring: pass, 550 nets of spares alone, 10489 shapes unchanged
    rule spacing: pass, no shape of another net nearer than the rule's spacing to the 89 rule nets
    eco-checks: no misses in transition, hold, setup, clock wiring, router or antennas
    rule spacing: pass, no shape of another net nearer than the rule's spacing to the 89 rule nets
    metal-fix-checks: no misses in timing, transition, load, router or antennas
    rule spacing: pass, no shape of another net nearer than the rule's spacing to the 89 rule nets
    metal-fix-checks: no misses in timing, transition, load, router or antennas

The flow and the ECOs reproduced every routed DEF of the working build. The
base's (eea039fe...) and the metal-fix revision's (d5c2fd76...) are release
1.2's, and flow/gds_compare.py finds their GDS files equal, dates left out,
to those of the working build that release-03 compared with its own
(digests 981d44b4... and c9719301...). The two extended-life GDS files
equal the working build's as well (e02f4176... and 484bde30...), on which
the extra rules and the strict deck below ran.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - extended-life
     - metal-fix
     - extended-life metal-fix
   * - setup slack, func, slow / typical / fast (ns)
     - +0.740 / +2.603 / +3.288
     - +0.741 / +2.610 / +3.292
     - +0.740 / +2.603 / +3.288
     - +0.741 / +2.610 / +3.292
   * - hold slack, func, slow / typical / fast (ns)
     - +0.282 / +0.181 / +0.072 (40 ps)
     - +0.260 / +0.142 / +0.054 (60 ps)
     - +0.282 / +0.180 / +0.071 (40 ps)
     - +0.260 / +0.142 / +0.053 (60 ps)
   * - setup slack, shift, slow (ns)
     - +26.595
     - +26.608
     - +26.595
     - +26.608
   * - worst transition, slow corner (ns)
     - 1.111 (limit 1.2)
     - 0.738 (limit 0.8)
     - 1.111 (limit 1.2)
     - 0.738 (limit 0.8)
   * - port skew of clk, slow corner (ns)
     - 0.257
     - 0.266
     - 0.257
     - 0.266
   * - power with the workload, static IR drop on the worst rail
     - 139.9 mW, 4.20 mV
     - 140.1 mW, 4.19 mV
     - 139.9 mW, 4.20 mV
     - 140.1 mW, 4.19 mV
   * - wire length
     - 9.563 m
     - 9.560 m
     - 9.565 m
     - 9.562 m

The base and metal-fix figures are release-03's. Against release-03 the
extended-life revisions gain 16 ps of hold at the slow corner and 1 ps at
the fast one, and the port skew of clk rises by 2 ps.

Extra DRC rules and the strict antenna deck
-------------------------------------------

A release run of a block over 10,000 cells leaves out the kit's extra DRC
rules. ``signoff run signoff/extra_rules/NAME.toml --only drc`` with an out
folder of its own ran them on the GDS of the working build, which equals the
release's, dates left out. For the base and the metal-fix revision, whose
routed DEFs and GDS are release 1.2's, the results of release-03 stand: 862
rules and 0 markers each, and 0 markers of the strict antenna deck
(release-02).

The first run on the extended-life GDS, 3 jobs, was killed by the kernel
for want of memory after 4,144 s, with 2 of its 3 items passed, while the
release run's sign-off of the base shared the machine; a second, 2 jobs,
was killed after 2,796 s during the extended-life release run, and a third,
2 jobs, after 2,735 s, once the extended-life metal-fix run, a strict
antenna run and the hand-off had started beside it. Each was killed in its
last item, the largest of the extra rules' decks, which held 12 GB. Each
run had its OOM score raised so that the kernel would end it first. A first strict
antenna run on the extended-life GDS was killed in the same way after
2,065 s.

After the release run, the strict antenna deck (``make
antenna-strict-extended``) found 0 markers on its 31 rules on the
extended-life GDS, in 2,580 s on one thread, and 0 on the extended-life
metal-fix GDS, in 2,686 s (a run on the working build's GDS, which equals
the release's). The extra rules then ran on both extended-life GDS files, 2
jobs each, side by side, from 01:03 and 01:46. Both were still in their
largest deck at 02:38 and were stopped then.

The extra rules then ran on each extended-life GDS alone, 3 jobs, with
nothing else large on the machine. On the extended-life GDS (out folder
ext14.extra_rules, routed DEF 64875994...) they passed in 5,493 s::

    PASS  drc          3 of 3 items passed, 5493 s
    deck: ran 862 KLayout rules
    gds/wires: 0 shapes of the database are missing from the GDS
    gds/cells: 0 cells differ between the GDS and the database

On the extended-life metal-fix GDS (out folder emf14.extra_rules, routed DEF
e8d8b222...), run next, they passed in 5,756 s::

    PASS  drc          3 of 3 items passed, 5756 s
    deck: ran 862 KLayout rules
    gds/wires: 0 shapes of the database are missing from the GDS
    gds/cells: 0 cells differ between the GDS and the database

flow/gds_compare.py found both GDS files equal to the release clone's, dates
left out (e02f4176... and 484bde30...). So the extra rules pass on all four
revisions of release 1.3, the memories' insides left to their own layouts,
and the strict antenna deck finds no marker on any of them.

Hand-off
--------

``make handoff`` ran afterwards in the same clone and build, in 353 s. It
built the views of all four revisions from the DEFs that the release runs
read: 29 files for the base, 31 for the extended-life revision and 34 for
each metal-fix revision, each manifest checked, and each corner's timing
model and check in a session of its own. The views' own timing reports agree
with the release runs within 2 ps:

.. list-table::
   :header-rows: 1

   * - func mode
     - hand-off, setup slow / hold fast (ns)
     - release-04 (ns)
   * - base
     - +0.739 / +0.071
     - +0.740 / +0.072
   * - extended-life
     - +0.739 / +0.053
     - +0.741 / +0.054
   * - metal-fix
     - +0.739 / +0.070
     - +0.740 / +0.071
   * - extended-life metal-fix
     - +0.739 / +0.052
     - +0.741 / +0.053

Not run
-------

- Density rules, on any revision; fill and density are left to the chip.
- The extra DRC rules and the strict antenna deck on the base and the
  metal-fix revision in this release, since their layouts are release 1.2's.
