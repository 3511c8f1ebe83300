route-08 to route-13: constant nets, trunk fanout, scan_en root, weak drivers
============================================================================

route-08 (run08) added one rule to route-07: a delay cell that drives a memory
input gets a buffer after it, at the pin (flow/pin_cells.tcl). It routed with
setup +0.410 ns and hold +0.098 ns. Its whole sign-off run was stopped at the
mutants check, to leave the machine to route-10's.

route-09 (run09) added the three fixes of route-07's record: design-rule
repair at global route with the test pins free, no memory tap on a trunk cell
with eight loads, and upsized parents of the leaf buffers moved into the
fences (44 of them). Its partial sign-off run se09 passed slack and clocks,
and left four pins::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst scan_enable_3_6/A
      1.22 ns (at most 1.2), scan_enable_3_7/A 1.22 ns (at most 1.2)

These are the top of the scan_en tree, which the port drove across the die
through the sign-off command's port driver (sg13g2_buf_4). In route-10 (run10,
commit 0eb9764) the port drives one sg13g2_buf_16 at its pin, and that buffer
drives the top level.

.. list-table::
   :header-rows: 1

   * - figure
     - route-07
     - route-09
     - route-10
   * - setup WNS at the slow corner (flow, extracted)
     - +0.527 ns
     - +0.424 ns
     - +0.857 ns
   * - hold WNS, slow and fast corner
     - +0.041, +0.039 ns
     - +0.177, +0.098 ns
     - +0.211, +0.113 ns
   * - hold cells, share of the cell area
     - 3,006, 1.67%
     - 3,120, 1.66%
     - 2,399, 1.19%
   * - memories in the lead window of 1.05 to 1.45 ns
     - 19 of 24
     - 17 of 24 (0.60 to 1.04 ns for the rest)
     - 20 of 24 (0.98 to 1.46 ns for all)
   * - buffers after delay cells at memory inputs
     - none (rule not yet in)
     - 84
     - 60
   * - nets above 0.8 ns (slow corner)
     - 34
     - 20
     - 21
   * - sign-off transition misses at the slow corner
     - 20 pins, 2.35 ns
     - 4 pins, 1.22 ns
     - see signoff-03
   * - global-route overflow after repair
     - 1,139 tracks on 877 edges
     - 1,032 tracks on 814 edges
     - 670 tracks on 477 edges

The figures come from ``make run-figures`` (flow/run_figures.tcl, the flow's
own extraction at each corner) and the flow's logs. The lead is the estimate
at the tree, from placement parasitics.

route-11 to route-13
--------------------

signoff-03 found three pins over the limit on one net, the test enable of a
clock gate driven by a sg13g2_inv_1 over 1.2 mm. The flow's estimates on the
global routes had read it below the limit, less the margin. route-11 (run11)
upsized every sg13g2_buf_1, buf_2, inv_1 and inv_2 on a net over 400 um (to
the 4x cell) or 800 um (8x), 2,744 of them, after the repair at global route.
Its partial sign-off run se11 left two pins, an output port's net whose length
to the pin the rule had not counted (setpoint_data[207], 1.269 ns). route-12
counts the ports and upsized 2,836 drivers; se12 then found ten pins on the
buffers that timing repair had added after the rule, whose wires detour round
a memory into its pin fence (worst 1.425 ns at a write-data register of bank
6). route-13 (run13) runs a second design-rule pass, with the rule, on the
global routes of those buffers (210 more drivers upsized). The flow's own
extraction then reads no net above 1.01 ns at the slow corner, against 1.29 ns
in route-12.

.. list-table::
   :header-rows: 1

   * - figure
     - route-11
     - route-12
     - route-13
   * - setup WNS at the slow corner (flow, extracted)
     - +0.791 ns
     - +0.801 ns
     - +0.816 ns
   * - hold WNS, slow and fast corner
     - +0.195, +0.052 ns
     - +0.200, +0.054 ns
     - +0.202, +0.067 ns
   * - hold cells, share of the cell area
     - 2,447, 1.24%
     - 2,444, 1.26%
     - 2,444, 1.26%
   * - nets above 0.8 ns (slow corner)
     - 18
     - 18
     - 8, test pins' fanout counted
   * - sign-off transition misses at the slow corner
     - 2 pins, 1.269 ns (se11)
     - 10 pins, 1.425 ns (se12)
     - see signoff-04
   * - cells, cell area
     - 118,120, 1.969 mm2
     - 118,117, 1.969 mm2
     - 118,158, 1.971 mm2
