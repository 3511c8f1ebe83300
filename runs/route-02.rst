route-02: buffers kept in the pin fences after the tree
=======================================================

route-01 left two faults. Its 361 slew violations were memory inputs driven by
hold buffers and delay cells that legalization had pushed out of the pin fences
and below the bank groups, and its tree had 1.41 ns of skew. A check of the
placed fences showed that inclusive fences had taken no cell that was not a
member (each was 28% full, with no other cell in it), and that all 776 leaf
drivers of fenced registers still stood outside. The fences stay exclusive, and
cells are brought into them by name:

- After the tree, every leaf clock buffer whose registers all lie in one pin
  fence joins that fence, moved to the middle of its registers (1,790 of them,
  flow/post_cts.tcl).
- Buffers and delay cells that repair puts between a memory pin and its
  registers join the memory's fence after the repair at the tree and after the
  one at global route (flow/pin_cells.tcl, which now takes delay cells too).
  The repair at global route is the project's own (flow/post_global_route.tcl,
  SKIP_INCREMENTAL_REPAIR), because the flow's own step legalizes before any
  hook could run.

route-02 is this configuration, run as run06 and again, with the same wire
length and via count, as run09.

.. list-table::
   :header-rows: 1

   * - figure
     - route-01
     - route-02
   * - global-route overflow after the tree and repair
     - 4,028 (0.1%)
     - 1,354 (0.0%)
   * - tree latency, skew by the builder
     - 2.74 to 4.15 ns, 1.41 ns
     - 2.45 to 2.65 ns, 0.20 ns
   * - registers of clk apart, by the timer
     - 1.76 ns
     - 0.46 ns
   * - memories within 0.6 to 0.8 ns lead
     - 6 of 24
     - 12 of 24
   * - setup WNS, TNS (extracted)
     - +0.388 ns, 0
     - +0.074 ns, 0
   * - hold WNS (extracted)
     - +0.078 ns
     - +0.008 ns
   * - hold buffers in the netlist
     - 2,693
     - 3,969 (4,400 inserted)
   * - nets above 0.8 ns transition
     - 319
     - 163
   * - hold endpoints within 20 ps, slow and fast corner
     - 0 and 0
     - 2 and 0
   * - slew violations, capacitance violations
     - 361, 13
     - 112, 0
   * - router DRC and antenna violations
     - 0, 0
     - 0, 0
   * - wire length
     - 10.02 m
     - 9.61 m
   * - cells without fill, area
     - 116,572, 1.856 mm2
     - 120,334, 1.949 mm2
   * - utilization
     - 57.0%
     - 58.1%

The remaining slew violations are memory data and address inputs (85 A_DIN,
10 A_ADDR), worst 1.08 ns at A_DIN[10] of bank 5 against the memories' limit of
0.6 ns, now all inside the fences, driven by delay cells (sg13g2_dlygate4sd1)
that hold repair chose.

Tried and dropped
-----------------

- Legalizing the moved leaf buffers before the memory taps were picked
  (run07) changed the repair after the tree (setup -0.38 ns there) and the
  global route then failed with 14,323 tracks over (GRT-0232).
- A second design repair after the hold repair at global route, to take the
  delay cells' slew below 0.6 ns (run08), put 809 buffers into 770 nets and
  left hold at -0.27 ns on the global routes. It was stopped before detailed
  routing ended.

Open
----

- Memory clock leads: bank 5 is clocked 0.07 ns after its registers, banks 6
  and 7 2.1 to 2.3 ns ahead, record buffer 1 1.2 ns ahead. The read path of
  bank 5 is what sets the setup WNS. The likely cause, not yet checked, is
  that no ungated trunk cell stands at the wanted time within reach of these
  memories (cts-02).
- The hold buffers grew by half from route-01, most of them at the tree's
  repair with the 0.1 ns hold margin, and two memory data inputs (bank 2,
  A_DIN[3] at +0.008 ns) are within 20 ps of their hold limit at the slow
  corner. The route-02 figures are on the routed design's extracted
  parasitics; those of route-01 for these two counts are on the global routes
  with placement estimates.
- Clock-pin slew reaches 0.34 ns at the slow corner, above the 150 ps that
  sign-off asks at the typical corner; the typical corner was not reported.
- Sign-off was not run on this database.
