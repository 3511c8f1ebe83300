place-01: first outline and the registers at the memory pins
==============================================================

Outline
-------

The first outline is set from the synthesized netlist, before any layout
figure exists.

.. list-table::
   :header-rows: 1

   * - item
     - area (mm2)
   * - standard cells as synthesized (91,184 cells, 13,673 flip-flops)
     - 1.416
   * - scan flip-flops, 13,673 x (16.80 - 12.96) um x 3.78 um
     - 0.198
   * - clock tree and repair, about 20% of 1.614
     - 0.33
   * - routed cells, estimate
     - 1.95
   * - 20 memories of 784.48 x 191.34 um and 4 of 784.48 x 64.36 um
     - 3.204
   * - routed cells and memories
     - 5.15

At 58% the core is 5.15 / 0.58 = 8.88 mm2. At 1.6:1 that is 3.77 x 2.36 mm,
taken as 7,850 sites of 0.48 um by 623 rows of 3.78 um: 3768.00 x 2354.94 um
(8.873 mm2). The die adds 10.08 um at the sides and 11.34 um at top and
bottom for the pins. The outline is refined from the first routed pass.

Each bank pair is two memories of 191.34 um and a channel of 121 um (32 rows),
so the four pairs with three 11.34 um gaps take 2049 um and leave 306 um below
each group. The west pins (59 at 4.62 um, Metal3) fit below the west group,
and the mover pins (67 at 4.80 um, Metal2) start 120 um from the west edge. The
259 set-point pins stand 6.24 um apart under the set-point store, centred on
the die.

Grid
----

The supply estimate is taken from the cell count at the typical corner. The
13,673 flip-flops take about 0.022 pJ a cycle at the clock pin, or 38 mW at
125 MHz, and the clock wires and pins add about 13 mW. The 85,000 logic cells
at 10% activity and about 0.011 pJ a toggle add 12 mW, and the memories at
their Liberty read energy about 1.5 mW, taken as 7 mW. That is about 70 mW,
doubled to 140 mW for margin, or 117 mA at 1.2 V.

A TopMetal1 strap pair every 75.6 um serves a column of 75.6 / 3768 of the
core, 2.35 mA over 2355 um. At 4 um width (0.021 ohm a square, 5.25 mohm/um)
a strap fed only at its two ends drops 2.35 mA x 5.25 mohm/um x 2355 um / 8 =
3.6 mV, and 14.5 mV fed from one end, against 36 mV (3% of 1.2 V) on each
rail. The Metal1 rails carry about 0.08 uA/um between straps 75.6 um apart, a
few microvolts. The chip joins the TopMetal1 pins from TopMetal2 along their
length, so the block's share of the drop is well under the limit.

Timing
------

The first placement missed setup by 3.50 ns, all on reads of the field table:

::

     6.989  ^ u_field_table.u_table_bank[5].u_sram.u_macro/A_DOUT[5]
     8.357  ^ rebuffer20661/X (sg13g2_buf_1)
     9.619  v rebuffer36060/Y (sg13g2_inv_4)
    10.431  ^ rebuffer36061/Y (sg13g2_inv_8)
    10.739  ^ u_field_table.bank_data[325]$_DFF_P_/D
    -3.498  slack (VIOLATED)

The timing-driven placer had pulled the read registers to the mouths of the
channels and beyond, toward the rotation, 700 um from their pins. The registers
at each memory's pins, and the one gate or the buffers between them and the
pins, are now fenced into the half of the channel in front of that memory
(flow/pin_registers.tcl, 3,116 cells), and buffers that placement adds there
join the fence (flow/pin_cells.tcl).

The kit's memory Liberty gives the output load limit as 6.4e-14 where its unit
is the picofarad, so the repair saw every memory output over its limit and
buffered all 1,512 of them. The flow reads copies with 0.064 pF. Sign-off reads
the kit's views and will report the same limit on every A_DOUT pin unless the
configuration lists these pins.

A scan output path then missed by 1.23 ns (chain 15 ends near the north edge
and its port is on the west edge, 3.2 ns of output delay), because the stock
flow repairs setup only after the clock tree. A setup repair after detailed
placement (flow/place_repair.tcl) closed it.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - cells
   * - place-01a, no fences
     - -3.50
     - -18.64
     - 123,428
   * - place-01b, fences, load limit in pF, setup repair
     - +0.31
     - 0
     - 119,648

Scan
----

All 13,673 flip-flops are swapped for their scan twins after the floorplan and
stitched by location after a first placement into 16 chains of 846 or 847 in
the ``clk`` domain and one of 124 in the ``ring_clk`` domain. Each
synchronizer's stages stay together in order, so no first stage drives anything
but its own next stage. ``scan_en`` drives a tree of 1,955 buffers in four
levels, at most eight loads a net. The floorplan check traces every chain in
the placed DEF.

The floorplan check (flow/check_floorplan.py) was run once on a copy of the
placed DEF with bank 3 turned by 90 degrees, and failed as it should:

::

    FAIL: u_field_table.u_table_bank\[3\].u_sram.u_macro is turned E; memories stand only in N, S, FN or FS
    FAIL: u_field_table.u_table_bank\[3\].u_sram.u_macro has no hard blockage over its 5.0 um keep-out
    FAIL: 325 cells in all lie within memory keep-outs
    FLOORPLAN CHECK FAIL: 8 faults

Not checked
-----------

Hold is not repaired before the clock tree (-0.70 ns, mostly memory address
and data hold at the slow corner). ``scan_en`` and ``test_mode`` are held at 0
by the flow's constraints, so shift paths get no hold repair in the flow. The
IR drop is an estimate until sign-off runs on a routed layout.
