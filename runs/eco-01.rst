eco-01: extended-life revision on route-13
==========================================

``make eco`` on commit 9e3a78c took a copy of route-13's routed database,
the base signed off in signoff-04, and ran eco/eco.tcl against the revision's
constraints (hold uncertainty 0.06 ns, transition limit 0.8 ns at every
corner). It took 17 minutes on 4 threads. The script extracts the layout at
each corner, fixes what misses, routes the changed nets again and extracts
again, round by round.

::

    round 1, start: 46 nets over the transition limit, func_slow setup 0.7575
      hold 0.2553, func_fast setup 3.2876 hold 0.0395, 0 hold endpoints under 0
    round 2, start: 2 nets over the transition limit
    round 3, start: 0 nets over the transition limit, func_slow setup 0.7618
      hold 0.2469, func_fast setup 3.3147 hold 0.0331, shift_fast hold 0.0331,
      0 hold endpoints under 0
    174 cells added or resized, 0 misses

The 46 nets (against 8 in route-13's own count at nominal capacitance, which
left out nets held constant in functional mode) were long nets behind weak
drivers: 24 drivers were resized, 101 strong buffers were put beside a
driver, and 52 repeaters were put along routes of 1 to 4.4 mm. One of them
repeats a net of the scan_en tree, whose dont_touch the script lifts for its
own edit and sets again. No hold endpoint of the base missed at 60 ps, so no
hold cell was added; the base's margin of 0.15 ns at its repair covered the
extra 20 ps. The detailed router ended both rounds with no violation.

The project's own targets of the revision (``make eco-checks``, start DEF
against revision DEF):

::

    touched: pass, 174 of 118189 instances (0.15%): 150 added, 24 resized,
      4 moved, 0 removed, target under 3.0%
    hold_area: pass, 0 hold buffers of 0.0 um2 in 1974851 um2 of cells
      (0.000%), target under 2.0%
    moves: pass, largest move 5.0 sites (load_slew33806), 4 cells moved,
      0 to another row, target at most 10 sites along the row
    grid: pass, 2 special nets, 129928 shapes and vias unchanged

The hold-buffer share counts the cells that the ECO adds. With the base's
2,444 hold cells (1.26% of the cell area, route-13) the revision holds 1.26%
in all. ``make eco-checks-test`` runs 13 tests, in which each check passes on
the unchanged layout and fails on a bad input (too many cells touched, too
much hold-buffer area, a long move, a changed grid shape, a missing
section). The equivalence checker proves the revision's
netlist equal to the frozen RTL (``make equivalence-eco``, 158 s). The whole
sign-off of the revision is signoff-e01.
