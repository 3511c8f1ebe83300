route-07: every memory in the lead window, sign-off slack met
=============================================================

With the best-tap return and the constraints read again before the repair at
global route (route-06), 19 of 24 memories reached the lead window at the
tree, and the flow passed (setup +0.527 ns, hold +0.072 ns). The run figures
(``make run-figures``, flow/run_figures.tcl on the flow's own extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - setup WNS, TNS
     - +0.527 ns, 0
     - +2.886 ns, 0
   * - hold WNS
     - +0.041 ns
     - +0.039 ns
   * - hold endpoints within 20 ps
     - 0
     - 0
   * - nets above 0.8 ns
     - 34
     - 0

It has 117,759 cells without fill and taps (1.944 mm2), 3,006 of them hold
cells (1.67% of the cell area). The partial sign-off run se07
(``--only slack,electrical,clocks``) passed slack in both modes at all three
corners and failed electrical::

    fail slew/func/slow_1p08V_125C: 20 pins over; worst _079252_/A 2.351 ns
      (at most 1.2), _079246_/A 2.228 ns (at most 1.2)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_5_3_0_clk/X 12
      (at most 8), clkbuf_4_0_0_clk/X 9 (at most 8)

Three causes were found in the layout:

- The scan_en decodes that gate the memory enables (``~scan_en`` buffered to
  one sg13g2_nor2b_1 in each of five pin fences across the die) are held
  constant in both modes, so repair saw no transition on them, as on the
  scan_en tree. The repair at global route now runs with the test pins free
  and sets them again before timing repair.
- Ten memory clocks took the same trunk cell, which then drove twelve loads.
  A trunk cell with eight loads is no longer offered as a tap.
- A leaf clock buffer moved into a pin fence left its parent, a
  sg13g2_buf_1 sized for the old place, driving 300 um (1.32 ns at
  clkbuf_leaf_75_clk/A). The parents of moved leaves are upsized.
