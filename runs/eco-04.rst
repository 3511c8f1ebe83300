eco-04: trial of the extended-life ECO with the nets held before global routing ends
====================================================================================

Design review, row M19, points out that the extended-life ECO holds the
clock nets and the ties as special wiring only after the incremental global
route has ended its session. That step may take wiring off the nets that it
reroutes around congestion, so a clock net among them would be held in part
or not at all. This trial moves the hold ahead of the end of the session, so
that the global router sees the held nets as special and leaves their wires
alone. It ran in a build of its own, from the same routed base database
(routed DEF eea039fe...), on 4 threads. The change to eco/eco.tcl, which is
not in the repository::

    -  global_route -end_incremental
    -  hold_wiring $held_nets
    +  hold_wiring $held_nets
    +  global_route -end_incremental
       detailed_route -output_drc ...

.. list-table::
   :header-rows: 1

   * - figure
     - eco-03 (release-03's ECO)
     - eco-04 (trial)
   * - global route before its rip-up, overflow on 72 nets
     - 127
     - 129
   * - clock nets whose wiring changed
     - 0 of 5,454
     - 0 of 5,454
   * - cells added or resized, misses
     - 136, 0
     - 136, 0
   * - setup slack, func, slow (ns)
     - +0.7394
     - +0.7394
   * - hold slack, func, fast, 60 ps (ns)
     - +0.0522
     - +0.0527
   * - routed DEF
     - 16f9df42...
     - 41c2e76e...

The ECO's own figures above come from its last timing session, not from
sign-off. ``make eco-checks`` passed on the trial's layout: touched 136 of
120,044, no hold buffer, grid unchanged, 1,970 spares and their 4,361
connections unchanged, 5,454 clock nets with 154,164 shapes unchanged, and
550 ties with 10,489 shapes unchanged. ``make rule-spacing`` fails on it as
on eco-03, with 91 shapes of 21 nets near 20 of the 89 nets with the tree's
rule, over 2,252 um of parallel run.

The held nets' special wires enter the global router's picture of the
congestion, so its rip-up takes a slightly different course and the layout
is not release-03's. The fix is therefore not taken into release 1.2, whose
extended-life revisions stay as released; a later release can take it, with
both extended-life revisions made and signed off again. Not run on the
trial: sign-off, the equivalence proof, the GDS checks and the
extended-life metal-fix ECO.
