signoff-01: first whole sign-off run
====================================

A whole ``signoff run signoff/commutation_engine.toml -j 8`` on a clean clone
at commit e5c656e, after ``make synth final`` had rebuilt the design to GDS
(6.6 minutes). The run took 43 minutes and ended in SIGNOFF FAIL, with 18
checks passed. The lock check read N/A, because the clone stood outside the
project's usual place; the lock itself passes in the project.

::

    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  sdc          23 of 23 items passed
    PASS  constrained  19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    FAIL  parasitics   0 of 3 items passed
    FAIL  electrical   7 of 19 items passed
    FAIL  clocks       12 of 16 items passed
    FAIL  gatesim      0 of 11 items passed
    ERROR rtl, structure, equiv, crossings, power, ir, record
    figures: setup_slack_ns=0.41407 hold_slack_ns=0.069793 synth_cells=91184
      die_area_um2=9.0068e+06 core_area_um2=8.8734e+06 cell_area_um2=1.8557e+06
      wire_length_um=1.0021e+07 latency_at_16_lanes_cycles=498.5

Timing closes in both modes at the slow, typical and fast corners with
extracted parasitics, 5% derates and the specification's uncertainty. DRC with
the kit's main rules and LVS are clean. The kit's extra rules were not run
(``extra_rules = false``, as at a release of over 10,000 cells) and density
was not checked.

Failures, cause and fix
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause
     - fix
   * - parasitics
     - 3,610 of 118,150 loaded nets without parasitics: scan_enable_0_0 and on
     - the scan_en tree's and the shared ties' nets were named as their
       driving instances
     - nets renamed (c6d70eb)
   * - rtl, structure, equiv, crossings, power, ir
     - ``Failed to detect width for identifier \sg13g2_tielo_shared_80!``
     - the same names stopped the netlist reader
     - c6d70eb
   * - gatesim, synthesized netlist
     - ``mover_ready 1 setpoint_valid 1 at edge 3, core reset fell at edge 0``,
       from seed 3 and from ones
     - the testbench counted the power-up reset from edge 0 and judged the
       outputs one edge before the core reset can act
     - testbench (33f5a8b); Interface, section Resets, now gives the edge count
   * - electrical, capacitance
     - 17 record-buffer outputs over 64 fF, worst ``A_DOUT[27]`` of buffer 3,
       145.6 fF
     - the half select stood between the macros and the read register, so it
       sat between the halves
     - read registers at each macro's pins, select behind them (02e1333)
   * - electrical, slew
     - 514 memory input pins over their own 0.595 ns limit, worst bank 15
       ``A_DIN[42]`` 2.847 ns
     - hold delay cells at the east banks' inputs placed outside the pin fences
     - cells that repair adds at memory pins join the fences (7076fb5); 112 left
       in route-02
   * - clocks
     - clock-pin slew 528.3 ps at the typical corner against 150 ps on 523
       pins; port skew 0.833 ns against 0.5 ns on 2 of 368 port registers
       (bank 5 table-load data registers)
     - the memory clock taps of the tree of route-01
     - open; route-02 changed the taps, not yet judged by sign-off
   * - record
     - runs/signoff.csv has no row
     - first run, made without ``--record``
     - open

Each failure stands in signoff/pending with its figure until the next whole
run confirms the fix.
