place-02: congestion at placement
==================================

The first global route of the placed design (place-02a) overflowed by 60,656
tracks, with 4.9% of the die above what detailed routing can fill:

::

    Metal2   489205   192652   39.38%   0 / 12 / 16652
    Metal3   894335   408706   45.70%  10 /  0 / 28581
    Metal4  1389297   372219   26.79%   0 /  4 /  6587
    Metal5  2113847   568210   26.88%   5 /  0 /  8836
    [INFO GRT-9011] Tightest area (144.0, 360.0) (172.8, 388.8) um: 250% of what
    detailed routing can fill; 4.9% of the die is above 100%.

The map showed the last 250 um of every bank channel before its mouth, the
corridor between the record halves, and the passage between the lowest west
bank pair and the set-point store. The nets in the channel gcells were mostly
tie nets: each of the 207 tied pins of a memory had a tie cell of its own, and
the fence kept those cells out of the channel, so each tie net ran in from the
mouth.

Changes, in order:

- Neighbouring tied pins share one tie cell, at most eight loads each
  (flow/ties.tcl), which turns 14,875 tie cells into 1,889 and saves 0.06 mm2.
  A memory's tied pins keep their ties inside its pin fence (place-02b).
- Bank channels grow from 110 to 121 um, the top of the planned range
  (place-02b).
- The record halves stand 240 um apart instead of 120 um (place-02d).

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - die above 100%
     - tightest
     - WNS (ns)
   * - place-02a, shared ties outside the fences
     - 60,656
     - 4.9%
     - 250%
     - +0.55
   * - place-02b, memory ties in the fences, 121 um channels
     - 45,977
     - 2.8%
     - 137%
     - +0.53
   * - place-02d, record halves 240 um apart
     - 44,277
     - 2.8%
     - 135%
     - +0.57

Packing each memory's pin registers into a strip eight rows deep and keeping
the middle of the channel free for wires (place-02c) made it worse, 67,467
tracks and 4.3% of the die, because the registers' own pins then crowd Metal2
and Metal3 in the strip. It was reverted.

Lighter global-route adjustments (0.5 on Metal2, 0.3 on Metal3) halve the
reported overflow on the same placement (23,308), but the router's own estimate
of what detailed routing can fill stays at 2.9% of the die above 100%, so the
kit's at-size adjustments (0.65, 0.5, 0.15) are kept.

A first clock tree
------------------

The clock-tree stage ran once on place-02d with the flow's stock tree settings,
to see that its rules work: setup +0.87 ns and hold +0.15 ns at the slow corner
after repair, with 2,047 hold buffers, mostly on memory inputs, and a
utilization of 57.9%. The tree is not yet designed: the latest ``clk`` leaf is
4.26 ns from the source, and the memory clock pins are not yet taken from a
higher level of the tree. Hold at the fast corner was not reported.

Open
----

In place-02d the channel mouths still carry most of the overflow, about 2,500
tracks in each of the eight 200 um bins at the mouths, and the passage between
the lowest west pair and the set-point store about 3,300, where the mover
port's table-load bus rises toward the banks. The channels, the passage and
the mover port's place are the next floorplan changes, judged at global route.
Seven record-buffer outputs remain over their 0.064 pF limit, because the
record word passes the half select before its register, which the pin fence
does not hold. Detailed routing has not run.
