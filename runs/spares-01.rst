spares-01: spare cells and decoupling in the base revision
===========================================================

The base revision was rebuilt with 171 islands of spare cells, made right
after the first global placement, and 5.54 nF of decoupling cells, put into
the free sites before detailed routing (Plan, section Spare cells and
decoupling). Outline, pins, grid and floorplan are unchanged, and the
floorplan check passes. The run took five passes, spares-01a to spares-01e.
The last one, the flow of commit 2c1b5a8 on 8 threads, passed every timing
and layout check of sign-off (``--only timing,layout``, out folder
h1-base11d).

The first pass (a) rebuilt the flow from the floorplan in 4 min 46 s. The
spare flip-flops went into the chains, which now hold 865 and 866 flip-flops,
and every spare came through repair unchanged. Sign-off (h1-base11) found two
faults::

    FAIL  electrical   15 of 19 items passed
          fail slew/func/slow_1p08V_125C: 6 pins over; worst remap38172/A2 1.28 ns
            (at most 1.2), ...write_data_q[46]$_DFF_P_/SCD 1.235 ns (at most 1.2)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
            u_record_buffer.u_record_buffer[3].u_sram.u_macro/A_DOUT[46] 67.86 fF (at most 64)
    FAIL  slack        37 of 39 items passed
          fail hold/func/fast_1p32V_m40C: -0.027801 ns (at least 0),
            ...u_table_bank[6].u_sram.write_data_q[6]$_DFF_P_/Q to u_field_table.bank_data[386]$_DFF_P_/SCD

The slews were two register outputs. Their estimates at global route read
0.55 and 0.93 ns, while the detailed routes ran 1,623 and 1,223 um round the
record and store channels, and sign-off's slow corner takes the extracted
capacitance 1.12 times. The hold miss was a scan path between two table-bank
registers. It left global route at -0.04 ns, because the second design-rule
pass and the moves into the fences came after the last hold repair. The
repair at global route now aims 30% under each transition limit and 15% under
each load limit, and hold is repaired once more after the second pass.

That hold repair weakened the buffers of the set-point outputs. In pass b
the flow's own figures showed setpoint_data[203] at 1.34 ns. The design rules
are therefore repaired once more after the hold repair. Pass c then passed
slack (39 of 39) and electrical (19 of 19) in h1-base11b, but its clocks
check failed::

    FAIL  clocks       13 of 16 items passed
          fail slew/func/typ_1p20V_25C: 304.18 ps (at most 150),
            u_field_table.u_table_bank[7].u_sram.write_data_q[3]$_DFF_P_/CLK; 5 of 13971 pins over
          fail port_skew/func/slow_1p08V_125C/clk: 0.52165 ns (at most 0.5)

The leaf buffer of those registers stood 250 um below bank 7, and its
registers in the channel above it. Its net ran 2,026 um round the bank
against 369 um in pass a, whose router had found a shorter way. The tree
builder places such a leaf outside both fences of a channel,
and the clock tree stage moves into a fence only a leaf whose registers all
lie in one. The routing stage now moves a leaf whose registers lie in the two
facing fences of one channel into the fence that holds most of them, at their
middle, and gives its driver the trunk's strength. That moved 115 leaves, and
the net fell to 101 um. Pass d (h1-base11c) passed clocks but still had
A_DOUT[46] at 66.37 fF. Its buffer had joined the fence at the middle of its
pins, 243 um along the memory's edge. Buffers and inverters that a memory
output drives are now put at the output pin, where the design rules then size
them for the wire that they drive. That moved 40 buffers, and the net fell
from 257 to 19 um. Pass e redid only the routing stage, in 3 min 17 s.

Sign-off of pass e, h1-base11d::

    PASS  placement, antenna, grid, macros, parasitics, electrical (19 of 19),
          slack (39 of 39), corners, power, exceptions, constrained,
          clocks (16 of 16), sdc, ir, routing (6 of 6)
    SIGNOFF PARTIAL commutation_engine (not signed off): 15 passed

.. list-table::
   :header-rows: 1

   * - figure
     - route-13 (release-01)
     - spares-01e (h1-base11d)
   * - setup, func, slow / typical / fast
     - +0.760 / +2.636 / +3.286 ns
     - +0.740 / +2.603 / +3.288 ns
   * - hold, func and shift, slow / typical / fast
     - +0.275 / +0.166 / +0.060 ns
     - +0.282 / +0.181 / +0.072 ns
   * - setup, shift, slow
     - +26.646 ns
     - +26.595 ns
   * - largest transition, slow
     - under 1.2 ns
     - 1.111 ns
   * - nets over 0.8 ns, slow (the flow's figures)
     - 8
     - 11
   * - placed cells, of them spare cells
     - 118,165, none
     - 120,020, 1,970
   * - cell area
     - 1.971 mm2
     - 1.993 mm2
   * - utilization with spare cells, without them
     - 58.3%
     - 58.57%, 58.26%
   * - decoupling cells, capacitance
     - none
     - 144,383 sg13g2_decap_8 and 23,151 sg13g2_decap_4, 5.54 nF
   * - power with the workload, leakage
     - 138.6 mW, 0.036 mW
     - 139.9 mW, 0.159 mW
   * - static IR drop, worst rail
     - 1.89 mV (0.16%)
     - 4.20 mV (0.35%)
   * - router violations, wire length, vias
     - 0, 9.340 m, 864,522
     - 0, 9.563 m, 879,648
   * - clock latency and skew at the slow corner, port skew
     - 2.415, 0.687, 0.367 ns
     - 2.724, 0.542, 0.257 ns

Of the power, the decoupling cells' leakage is 0.123 mW and the spare cells
draw 1.01 mW, nearly all of it in the 181 spare flip-flops, whose clock
runs (sign-off's power/instances.tsv). The worst static drop lies under
a group of four clock buffers at (3385, 294) um, in the last rows below bank
15, where route-13's worst point was too.

The island list gives 171 islands of 1,970 cells, 27,073 um2, with every row
sample outside the soft blockages within 149.7 um of an island and the
wiring corridors within 197.6 um. The routed layout's check against it::

    note: spare cells 0.0271 mm2, utilization without them 58.26%, with them 58.57%
    note: 1970 spare cells checked against the island list
    FLOORPLAN CHECK PASS

That check was seen to fail on copies of pass a's routed DEF, each with one
fault: a spare moved, a spare of another master, a spare removed and a spare
input taken off its tie net each gave one FAIL line and exit 1, and an empty
island list stopped the check as unreadable. All 181 spare flip-flops are
clocked from leaves of the ungated ``clk`` tree. The scan flush of pass e's
netlist shifted all 17 chains with 0 wrong bits, and the equivalence checker
proved that netlist equal to the RTL (187 s).

Not run: the whole sign-off (drc, lvs, gatesim, equiv, rtl, structure and the
project checks of sign-off), the strict antenna deck and the extended-life
ECO on this base. The setup at the slow corner is 20 ps below route-13's and
the count of nets over 0.8 ns is 3 above it, which the ECO must still mend.
