signoff-03: whole sign-off run on route-10
==========================================

A whole ``signoff run signoff/commutation_engine.toml -j 8 --record`` on a
clone of commit 0eb9764 inside the project's usual place, with the design of
route-10 (run10) in its build folder. The lock check compared the project with
the locked limits and passed. The run took 48 minutes.

::

    PASS  lock, design, bench, size, coverage, structure, placement, antenna,
          crossings, equiv, grid, parasitics, slack (39 of 39), corners,
          macros, gatesim (20 of 20), exceptions, constrained, clocks (16 of
          16), sdc, mutants, power, rtl, routing, ir, lvs (11 of 11),
          drc (3 of 3), goals (3 of 3)
    OPEN  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst
          u_setpoint_store.u_read_clock_gate.u_cell/SCE 1.304 ns (at most 1.2),
          rebuffer19811/Y 1.294 ns (at most 1.2)
    FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row
          commutation_engine:record: remove the row
    SIGNOFF FAIL commutation_engine (not signed off): 28 passed; failed:
      record; open: electrical

DRC ran the kit's main rules. The command leaves the kit's extra rules out
above 10,000 cells (``[decks] extra_rules = false``, as at a release), and
density was not checked. Both decks treat the memories as black boxes.

Figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow, typical and fast corner
     - +0.164, +2.478, +3.212 ns
   * - hold slack, func, slow, typical and fast corner
     - +0.263, +0.183, +0.079 ns
   * - setup and hold slack in shift mode (40 ns), worst corner
     - +26.315 ns, +0.079 ns
   * - clock latency, skew, port skew (slow corner)
     - 2.401 ns, 0.692 ns, 0.374 ns
   * - static IR drop, worst rail
     - 1.90 mV (0.16%)
   * - power with the workload
     - 138.1 mW, 50.0 mW of it in the clock
   * - placed cells, cell area, utilization
     - 118,068, 1.954 mm2, 58.1%
   * - wire length, vias, router violations
     - 9.33 m, 854,396, 0
   * - mutants caught, lines and branches covered
     - 96.7% (29 of 30), 100% and 98.7%

The worst setup path at the slow corner is the core reset's recovery path,
from the synchronizer's third stage through the test bypass multiplexer and
16 repair buffers across the die to ``u_shared_term_unit.bank_read[15]``
(arrival 7.258 ns). Its length comes from the reset's fanout of about 13,000
flip-flops, distributed by the repair's buffer chains. The worst hold path is
at the fast corner, on an input port register. The pending row for the record
check was wrong to keep, since ``--record`` writes runs/signoff.csv; the row
is removed. The three transition misses are the test-enable net of a clock
gate behind a sg13g2_inv_1 over 1.2 mm, which the flow's estimates on the
global routes read below the limit. The fix, a weak-driver rule and a second
design-rule pass on the new buffers' own global routes, is in route-11 to
route-13.
