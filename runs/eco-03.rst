eco-03: extended-life revision with the clock nets held
=======================================================

``make eco eco-checks`` ran eco/eco.tcl on 4 threads on the routed database of
base 1.1 (routed DEF eea039fe...). The script now holds every clock net and
every net of spare cells alone as special wiring while the detailed router
runs, so that the router routes around them and takes none of them up, and
gives each net its own wire back afterwards. The revision's checks compare
the wiring of every clock net with the base's, shape for shape, and fail on
any change.

Cause
-----

In eco-02 the router of the ECO's only round took up clock nets beside the
new cells, whatever their dont_touch or wire type, and the script's list of
such nets compared only each net's wire count and length. The new check
(``clock_wiring`` in eco/check_revision.py), run on the DEFs of release 1.1,
fails on three nets, where that list named two::

    clock_wiring: FAIL, 3 of 5454 clock nets changed
      clknet_16_3__f_clk: 7 shapes only in the start, 7 only in the revision (of 118 and 118)
      clknet_17_7__f_clk: 3 shapes only in the start, 14 only in the revision (of 106 and 117)
      clknet_7_8__f__001540_: 1 shapes only in the start, 5 only in the revision (of 44 and 48)

The router moved a Metal4 riser of clknet_16_3__f_clk with its two Via4 by
12.4 um and a Metal5 jog by 1.7 um, and kept its wire count and length, so
the old list missed it.

Fix
---

The clock nets are traced from ``clk`` and ``ring_clk`` through buffers,
inverters and clock gates to every sink, and joined with the nets that the
tree builder marked as clocks. On base 1.1 both sets hold the same 5,454
nets, through 5,452 tree cells to 13,995 sinks. Before the detailed router
runs, each of them and each of the 550 nets of spares alone becomes a special
net whose wire shapes are special wires, and its own wire is detached. After
the router, the special wires go, and each net gets its detached wire back,
so its wiring is the base's by construction. A clock net whose wiring differs
from the start at the end is a miss, and ``make eco-checks`` now fails on a
missing or non-empty record of misses, as ``make metal-fix-checks`` does. It
was seen to fail on an ECO folder whose record listed 1,242 router
violations.

``clock_wiring`` compares each clock net's wires, vias, rectangles, virtual
parts, pins and properties with the start's in any order, and fails on a
clock net that is missing or new. Its 22 test cases in
eco/test_check_revision.py give it a clock wire moved, a clock via added or
removed, a sink moved to another clock net, a buffer put into a clock net and
other such layouts, which must fail, and a signal net rerouted, which must
pass. With the check made to report no change, 17 of them failed.

Run
---

::

    [INFO FLW-1006] 1970 spare cells kept, with 550 nets of their own and 633 shared with the logic
    [INFO FLW-1014] 6004 nets held as special wiring while the router runs
    [INFO DRT-0199]   Number of violations = 84.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1001] final: 0 nets over the transition limit, func_slow setup 0.7394 hold 0.2436,
      func_fast setup 3.2955 hold 0.0522, ... 0 hold endpoints under 0
    [INFO FLW-1008] 0 of 5454 clock nets changed their wiring
    [INFO FLW-1003] 136 cells added or resized, 0 misses

    touched: pass, 136 of 120044 instances (0.11%): 109 added, 27 resized, 3 moved, 0 removed
    hold_area: pass, 0 hold buffers of 0.0 um2 in 1995659 um2 of cells (0.000%)
    clock_wiring: pass, 5454 clock nets, 154164 shapes and 24901 pins unchanged

The ECO took one round and 133 s. It made the same 136 changes as eco-02, in
the same places, since placement comes before routing, so no change moved
for want of a track. The router left no violation with the clock nets held.
The routed DEF (16f9df42...) was the same in two runs, in two folders, and
the equivalence checker proved its netlist equal to the frozen RTL. Of the
nets that existed in the base, 79 changed their wiring against 92 in eco-02,
all of them signal nets.

The partial sign-off run rec-ext2 (``--only function,logic,layout,timing,project
--record``, every check but drc and lvs) passed its 28 checks under the
revision's locked limits and renewed the revision's rows of runs/signoff.csv.
Its frozen check finds ports, pins, pin order, outline, clock tree and logic
unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-02 (release-02)
     - eco-03 (rec-ext2)
   * - clock nets whose wiring changed
     - 3 of 5,454
     - 0 of 5,454
   * - instances touched, of them hold buffers
     - 136, 0
     - 136, 0
   * - setup slack, func, slow corner
     - +0.739 ns
     - +0.741 ns
   * - hold slack with 60 ps, func, slow / typical / fast
     - +0.252 / +0.142 / +0.057 ns
     - +0.244 / +0.126 / +0.053 ns
   * - setup and hold slack, shift
     - +26.613 ns, +0.057 ns
     - +26.609 ns, +0.053 ns
   * - worst transition, slow corner (limit 0.8 ns)
     - 0.773 ns
     - 0.738 ns
   * - power with the workload
     - 140.00 mW
     - 140.17 mW

Both revisions' worst hold path at the fast corner runs from
``u_record_buffer.read_data_q[183]`` to a scan input of a record-buffer pin
register; the routing of its neighbours changed, and it lost 4.4 ps.

Non-default spacing
-------------------

Special wiring carries no non-default rule. The tree's 89 nets with the
rule CTS_NDR_0 (0.56 um of spacing on Metal2 and Metal4, 0.44 um on Metal3
and Metal5) are therefore held at the layers' spacing of 0.21 um, and in
this revision 38 new wire pieces of 21 signal nets stand 0.215 to 0.22 um
from 19 of them over about 2.3 mm (Design review, row M17). Sign-off's DRC
holds the kit's rules only, and its timing includes the coupling, so no check
fails. Two attempts to keep the rule's room were run and given up:

- A routing blockage around each of those nets' wires, grown by the
  difference and left out within 1 um of the net's pins (534 blockages): the
  router routed the changes with no violation, but counted 1,242 shorts
  between the blockages and the held nets' own wires.
- The same grown shapes as special wires of the held net itself: 16
  violations were left, spacing of the grown shapes to the net's own vias and
  to the supply straps, and the router's antenna repair reached four held
  clock nets.

Each left the ECO with a miss, and neither is in the revision. The row stays
open.

Not run
-------

- Sign-off's drc and lvs on this revision outside the release run.
- No test builds a layout in which the router cannot route a change with the
  clock nets held; such a change would end as a router miss.
