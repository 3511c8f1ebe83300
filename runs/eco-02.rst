eco-02: extended-life revision on base 1.1
==========================================

``make eco eco-checks equivalence-eco`` ran eco/eco.tcl on 4 threads on the
routed database of base 1.1 (record spares-01), which adds 1,970 spare cells
in 171 islands and 167,534 decoupling cells to the base. The base was built
three times while this record was made, and the ECO ran on each build. The
builds are named here by the first digits of their routed DEF's SHA-256:
ae8ba6cb, 64a3d785 and eea039fe, the last of them the base that the figures
below come from. On eea039fe the ECO took one round and 264 s, its checks and
the equivalence proof 4 minutes more, and a partial sign-off run under the
revision's own locked limits (``--only frozen,timing,layout``, out folder
h4-ext) passed all 16 of its checks.

Spare cells
-----------

The script sets dont_touch again at the start of its session on every spare
cell and on every net that one joins, since the attribute may not survive the
database's trip through DEF. Of the 1,183 such nets, 550 join spares alone
(the islands' ties) and are never edited. The other 633 are nets of the logic
that the scan stitch brought to the spare flip-flops (clock, scan enable, scan
data). The first version kept those from repair too, and on ae8ba6cb it left
one net over the limit::

    u_setpoint_store.read_data\[216\]  rebuffer31274/A at 0.9267 ns, net of a spare cell

The scan input SCD of spare_grid_017_sdfrbpq_0 hangs on that register output.
A repair of such a net now takes every load but the spare pins behind its new
buffer, so each spare pin stays on the net that it had, and a delay cell for
hold never goes in front of a spare pin. ``make eco-checks`` gained a check
of the spares: it fails on a spare that is added, removed, resized, moved or
unfixed, on a spare pin that joins another net, and on a net of spares alone
that gains or loses a pin. Thirteen new test cases give it such layouts and
must fail, and one gives it a repair of a shared net that must pass. ``make
eco-checks-test`` passes all 32 tests.

Decoupling cells
----------------

The kit's decoupling cells are spacers to the placer, so the script's removal
of fill before legalization took them out as well, and the fill placed after
routing would have refilled every gap with them. The script now records them,
puts each one back where it stood unless a new or resized cell took its
sites, and fills after routing with the fill masters alone. On eea039fe,
167,272 of the 167,534 decoupling cells went back and 262 gave their sites to
new or resized cells.

Room beside the drivers
-----------------------

On ae8ba6cb the legalizer carried 13 of the buffers put beside a driver 123
to 240 um away, so the script took them out again, and three nets stayed over
0.8 ns::

    u_record_buffer.read_data_q\[233\]  eco_repeater_542240/A at 1.4449 ns,
        eco_buffer_642241 found no room within 100 um of (2481.6, 2239.7)
    u_record_buffer.read_data_q\[239\]  rebuffer25031/A at 0.9153 ns, ...
    u_record_buffer.read_data_q\[234\]  rebuffer31188/A at 0.8353 ns, ...

Their drivers are pin registers in the fence of record buffer 3, a strip
between two rows of memories. With the decoupling cells lifted, that strip
had no gap for a sg13g2_buf_8 (6.24 um) within 180 um of the driver, while the
next strip, the fence of record buffer 2, had one 30 um away (route-13 had a
gap 16 um away in the driver's own strip). Each new cell now takes the
nearest gap within 50 um that holds it, inside any fence, whose group it then
joins, or outside all of them, and no later cell takes that gap. On
ae8ba6cb the ECO then ended after one round with no miss.

A clock net taken up by the router
----------------------------------

On 64a3d785 the detailed router of the first round took up the frozen clock
net clknet_10_2__f__001546_ beside the new cells and routed it again with
Metal5 jogs, 127 via entries against 39 and about 1,422 um of wire against
1,323. Its
transition rose to 1.785 ns, and hold at the fast corner fell to -0.489 ns at
six scan inputs of field-table pin registers (u_field_table.bank_data[476]
and five more), which the hold pass covered with twelve sg13g2_dlygate4sd3_1
and one sg13g2_dlygate4sd1_1 over three rounds. The clock net stayed a miss::

    clknet_10_2__f__001546_  clkbuf_leaf_0__001546_/A at 1.7852 ns, frozen clock tree

The router takes up nets beside a change whatever their dont_touch or wire
type. The script now compares the wiring of every clock net with the start and
lists those that the router took up in eco_clock_reroutes.txt. On eea039fe it
took up 2 of 5,454 clock nets, by 3.4 and 0.8 um, and none went over a limit::

    clknet_17_7__f_clk      259 wire entries and 1333.6 um before, 290 and 1337.0 um after
    clknet_7_8__f__001540_  102 wire entries and 997.5 um before, 114 and 998.3 um after

Holding the clock nets as special wiring while the changed nets are routed, as
the metal-fix ECO does for every net it keeps, would stop this. That has not
been done, so a damaged clock net is caught only by its transition and by the
timing.

Figures
-------

The ECO on eea039fe::

    round 1, start: 45 nets over the transition limit, func_slow setup 0.7389 hold 0.2626,
      func_fast setup 3.2874 hold 0.0517, ... 0 hold endpoints under 0
    round 2, start: 0 nets over the transition limit, func_slow setup 0.7379 hold 0.2532,
      func_fast setup 3.2941 hold 0.0572, ... 0 hold endpoints under 0
    2 of 5454 clock nets rerouted by the router
    136 cells added or resized, 0 misses

    touched: pass, 136 of 120044 instances (0.11%): 109 added, 27 resized, 3 moved, 0 removed
    hold_area: pass, 0 hold buffers of 0.0 um2 in 1995659 um2 of cells (0.000%)
    moves: pass, largest move 5.0 sites (load_slew40586), 3 cells moved, 0 to another row
    grid: pass, 2 special nets, 129928 shapes and vias unchanged
    spares: pass, 1970 spare instances and the 4361 connections of their pins unchanged,
      550 nets of spares alone and 633 shared with the logic

The 136 cells are 72 buffers beside a driver, 37 repeaters along routes and
27 resized drivers. The equivalence checker proved the netlist equal to the
frozen RTL (EQUIVALENT, 152 s). The partial sign-off run h4-ext read the same
two DEFs (eea039fe for the frozen check's start, be53edfe for the revision)::

    PASS  placement, antenna, frozen (6 of 6), parasitics, electrical (19 of 19),
          slack (39 of 39), corners, grid, macros, power, exceptions, constrained,
          clocks (16 of 16), sdc, ir, routing (6 of 6)
          slew/func/slow_1p08V_125C: 0 pins over; worst rebuffer20362/A 0.7725 ns (at most 0.8)
    SIGNOFF PARTIAL commutation_engine_extended (not signed off): 16 passed

.. list-table::
   :header-rows: 1

   * - figure
     - release-01, on route-13
     - eco-02, on base 1.1 (eea039fe)
   * - setup slack, func, slow / typical / fast
     - +0.764 / +2.671 / +3.314 ns
     - +0.739 / +2.614 / +3.295 ns
   * - hold slack with 60 ps, func, slow / typical / fast
     - +0.247 / +0.135 / +0.033 ns
     - +0.252 / +0.142 / +0.057 ns
   * - setup slack at the slow corner and hold slack at the fast corner, shift
     - +26.707 ns, +0.033 ns
     - +26.613 ns, +0.057 ns
   * - nets over 0.8 ns before the ECO, worst transition after it
     - 46, none over after it
     - 45, worst 0.7725 ns
   * - instances touched
     - 174 of 118,189: 150 added, 24 resized, 4 moved
     - 136 of 120,044: 109 added, 27 resized, 3 moved
   * - hold buffers added, largest move
     - none, 5 sites
     - none, 5 sites
   * - spare cells changed
     - none in the base
     - none of 1,970
   * - placed cells, cell area, utilization
     - 118,315, 1.975 mm2, 58.4%
     - 120,129, 1.996 mm2, 58.6%
   * - clock latency and skew at the slow corner, port skew
     - 2.417 ns, 0.693 ns, 0.363 ns
     - 2.725 ns, 0.538 ns, 0.260 ns
   * - static IR drop, worst rail
     - 1.89 mV (0.157%)
     - 4.19 mV (0.349%)
   * - power with the workload
     - 138.8 mW
     - 140.0 mW
   * - wire length, vias
     - 9.342 m, 865,654
     - 9.560 m, 880,544
   * - ECO run time on 4 threads
     - 8 min
     - 264 s

The clock, IR and power figures follow base 1.1's clock tree and decoupling
rather than the ECO. The memory output A_DOUT[46] of record buffer 3, which
the base loads with more than its 64 fF, is no longer the worst load after the
ECO (A_DOUT[6], 51.0 fF).

Not run
-------

The sign-off run left out lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, drc, lvs and record, so the revision
is not signed off. The strict antenna deck and the kit's extra DRC rules were
not run on it. The ECO's result on 64a3d785 kept its clock-net miss and was
not taken further, and the clock nets are not held during the ECO's routing.
