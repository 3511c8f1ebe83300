eco-05: extended-life revision with the clock tree's spacing kept
==================================================================

Design review, row M17, found that the extended-life ECO of release 1.2
(record eco-03, routed DEF 16f9df42...) put wires of other nets at the
layers' 0.21 um from clock nets built with the tree's non-default rule
CTS_NDR_0, which asks 0.56 um on Metal2 and Metal4 and 0.44 um on Metal3 and
Metal5. This run reads those nets, changes how the ECO holds the rule's
nets, takes the hold ahead of the end of the global router's session (row
M19, trial eco-04), and makes the extended-life revision again from the
base's routed database (routed DEF eea039fe...), on 4 threads.

The 21 nets
-----------

``eco/check_rule_spacing.py --worst 100`` on release 1.2's extended-life DEF,
against the base's DEF, lists all 91 shapes; eco_changes.txt of the same ECO
names the change on each net. Nine nets are new, made by the ECO's buffers
and repeaters. Twelve existed in the base and were routed again because a
cell on them was resized or a repeater was put into them. Every one of them
lost its wiring in the ECO and was routed afresh in its one round.

.. list-table::
   :header-rows: 1
   :widths: 22 40 28 5 5

   * - net
     - made or routed again by
     - beside, layer
     - shapes
     - nearest (um)
   * - net40184
     - driver load_slew40857 resized from buf_4 to buf_8
     - memory_clock_tap_836911, clknet_9_1_0_clk, memory_clock_tap_1336921;
       Metal4
     - 13
     - 0.210
   * - net40189
     - driver load_slew40862 resized from buf_4 to buf_16
     - memory_clock_tap_836911 and _1036915 on Metal4,
       memory_clock_tap_1136917 on Metal5
     - 10
     - 0.210
   * - net39892
     - driver load_slew40565 resized from buf_4 to buf_8
     - clknet_9_1_0_clk, memory_clock_tap_836911; Metal4
     - 8
     - 0.210
   * - net34981
     - driver rebuffer34998 resized from buf_1 to buf_2
     - clknet_7_3_0_clk; Metal4
     - 6
     - 0.215
   * - net22003
     - driver rebuffer22020 resized from buf_1 to buf_2
     - clknet_2_0_0_clk, memory_clock_tap_1236919; Metal4
     - 6
     - 0.210
   * - eco_repeater_net_10642133
     - new, output of the repeater along net20363 (2,682 um)
     - memory_clock_tap_836911, clknet_3_0_0__001546_; Metal4
     - 6
     - 0.210
   * - eco_repeater_net_1842045
     - new, output of the repeater along net20337 (2,371 um)
     - memory_clock_tap_1136917, clknet_8_0_0_clk, clknet_9_0_0_clk; Metal4
     - 6
     - 0.210
   * - eco_buffer_net_6242089
     - new, buffer to repeater on net41429 (2,688 um)
     - clknet_1_0_0_clk, memory_clock_tap_1336921; Metal4
     - 5
     - 0.210
   * - net19900
     - repeater put in along its 3,229 um
     - memory_clock_tap_836911; Metal4
     - 3
     - 0.210
   * - net22376
     - driver rebuffer22393 resized from inv_1 to inv_2
     - clknet_7_3_0_clk; Metal4
     - 3
     - 0.210
   * - net20712
     - driver rebuffer20729 resized from inv_4 to inv_8
     - clknet_7_3_0_clk; Metal4
     - 3
     - 0.210
   * - eco_buffer_net_10942136
     - new, buffer to repeater on net20336 (1,089 um)
     - memory_clock_tap_836911; Metal4
     - 3
     - 0.210
   * - eco_buffer_net_7142098
     - new, buffer to repeater on u_record_buffer.read_data_q[236]
       (1,457 um)
     - memory_clock_tap_1836931; Metal5
     - 3
     - 0.220
   * - eco_buffer_net_4142068
     - new, buffer to repeater on u_record_buffer.read_data_q[219]
       (1,601 um)
     - memory_clock_tap_1936933; Metal5
     - 3
     - 0.220
   * - scan_enable_2_14_net
     - loads scan_enable_1_98 and scan_enable_1_99 resized from buf_8 to
       buf_16
     - clknet_0_ring_clk; Metal5
     - 3
     - 0.220
   * - eco_buffer_net_4942076
     - new, buffer to repeater on net26833 (2,129 um)
     - clknet_leaf_1_clk; Metal5
     - 2
     - 0.220
   * - eco_buffer_net_642033
     - new, buffer to repeater on net40398 (1,966 um)
     - memory_clock_tap_336901; Metal4
     - 2
     - 0.210
   * - eco_repeater_net_4842075
     - new, output of the repeater along net26833
     - clknet_leaf_1_clk; Metal4
     - 2
     - 0.210
   * - net20790
     - load rebuffer20806 resized from inv_4 to inv_8
     - clknet_9_2_0_clk; Metal4
     - 2
     - 0.210
   * - scan_enable_1_99_net
     - driver scan_enable_1_99 resized from buf_8 to buf_16
     - clk; Metal4
     - 1
     - 0.210
   * - net22375
     - load rebuffer22393 resized from inv_1 to inv_2
     - clknet_8_4_0_clk; Metal3
     - 1
     - 0.215

Sixteen of the nets run beside the rule's nets only on Metal4, four only on
Metal5, one on Metal3, and net40189 on both Metal4 and Metal5. Most of the
parallel run lies along the Metal4 risers of the memory clock taps in the
field-table columns (``memory_clock_tap_836911`` alone has a Metal4 wire of
614 um) and along the vertical trunks of the upper tree levels.

Cause
-----

The flow's router built the base with the rule, so it left the tracks
beside each of these clock wires empty: the base has no pair of shapes
nearer than the rule's spacing. While the ECO routed, every clock net was
held as special wiring, and special wiring carries no non-default rule. To
the router the track beside a trunk or a memory clock tap was then a free
track at the layer's spacing, empty along the whole clock wire, and lying
in the direction of the long nets that the ECO buffers. Its cost favours
such a track, and it took it for most of the 21 nets. Both attempts of
record eco-03 tried to restore the rule around the held shapes, and each
failed on the overlap between the added shapes and the held net's own
wiring.

Fix
---

The 89 clock nets that carry CTS_NDR_0 are no longer held. They stay
ordinary nets with their rule while the changes route, so the router keeps
the rule's spacing from them as the flow's router did. The other 5,365
clock nets and the 550 nets of spares alone are held as before, now ahead
of the end of the global router's incremental session (row M19), so that
its rip-up leaves their wires alone. An ordinary net may be taken up by the
router, so the ECO compares every clock net's wiring with the start at its
end and lists a change as a miss, and ``make eco-checks`` compares the
5,454 clock nets shape for shape with the base. ``make eco-checks`` and
``make metal-fix-checks`` now also run the spacing check on the whole
routed DEF, so CI and ``make release`` run it on both extended-life
revisions and on the metal-fix revision.

Run
---

::

    [INFO FLW-1016] 89 clock nets with a non-default rule routed around by that rule
    [INFO FLW-1014] 5915 nets held as special wiring while the router runs
    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1001] final: 0 nets over the transition limit, func_slow setup 0.7394 hold 0.2614,
      func_fast setup 3.2932 hold 0.0526, ... 0 hold endpoints under 0
    [INFO FLW-1008] 0 of 5454 clock nets changed their wiring
    [INFO FLW-1003] 136 cells added or resized, 0 misses

    touched: pass, 136 of 120044 instances (0.11%): 109 added, 27 resized, 3 moved, 0 removed
    hold_area: pass, 0 hold buffers of 0.0 um2 in 1995659 um2 of cells (0.000%)
    moves: pass, largest move 5.0 sites (load_slew40586), 3 cells moved, 0 to another row
    clock_wiring: pass, 5454 clock nets, 154164 shapes and 24901 pins unchanged
    spare_wiring: pass, 550 nets of spares alone, 10489 shapes unchanged
    rule spacing: pass, no shape of another net nearer than the rule's spacing to the 89 rule nets

The ECO took one round and 161 s, and made the same 136 changes in the same
places as eco-03, since placement comes before routing; its netlist is
eco-03's, and the equivalence checker proved it equal to the frozen RTL.
The routed DEF (64875994...) was the same in two runs, in two folders. The
scan flush of its routed netlist passed, 17 chains with 0 wrong bits. Its
masks against the base are all routing layers from Metal1 to Metal5 and
Via1 to Via4, and the base layers under the 109 new and 27 resized cells;
TopVia1 and above are unchanged.

The partial sign-off run rec-ext3 (``--only function,logic,layout,timing,project
--record``, every check but drc and lvs) passed its 28 checks under the
revision's locked limits, frozen 6 of 6 among them, and renewed the
revision's rows of runs/signoff.csv. The release run is record release-04.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-03 (rec-ext2)
     - eco-05 (rec-ext3)
   * - clock nets whose wiring changed
     - 0 of 5,454
     - 0 of 5,454
   * - shapes nearer than the rule's spacing
     - 91 of 21 nets, 0.210 to 0.550 um, 2,290 um of parallel run
     - none
   * - instances touched, hold buffers, largest move
     - 136, 0, 5 sites
     - 136, 0, 5 sites
   * - setup slack, func, slow corner
     - +0.741 ns
     - +0.741 ns
   * - hold slack with 60 ps, func, slow / typical / fast
     - +0.244 / +0.126 / +0.053 ns
     - +0.260 / +0.142 / +0.054 ns
   * - setup and hold slack, shift
     - +26.609 ns, +0.053 ns
     - +26.608 ns, +0.054 ns
   * - worst transition, slow corner (limit 0.8 ns)
     - 0.738 ns
     - 0.738 ns
   * - nets routed again against the base
     - not counted
     - 299
   * - power with the workload
     - 140.17 mW
     - 140.14 mW

The worst transition is the clock gate's scan enable in the set-point
streamer, ``u_port_clock_gate.u_cell/SCE``, on a net that the ECO did not
change; the ECO's own last session puts every net under its aim of 90% of
the limit, new nets among them. The worst hold path at the fast corner now
runs from the input ``mover_last`` to ``u_mover_port.beat_last``, with 53.7 ps
left, and the path of eco-03 through ``u_record_buffer.read_data_q[183]``
gained. At the slow corner the worst hold rose by 16 ps.

Not run
-------

- Sign-off's drc and lvs on this revision outside the release run.
- No test builds a layout in which the router must move a clock net with the
  rule to route a change; such a change would end as a miss of the ECO and
  of the clock-wiring check.
- The metal-fix ECO still holds every net but its own as special wiring, the
  rule's nets too. On this start its 37 nets keep the rule's spacing, and
  the spacing check in ``make metal-fix-checks`` fails the revision where
  they would not; the routing itself does not keep the rule
  (record extended-metal-fix-03).
