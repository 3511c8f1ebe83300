spares-01: spare cells and decoupling in the base revision
==========================================================

The flow now makes 171 islands of spare cells after the first global
placement and places decoupling cells in the free sites before detailed
routing (Plan, section Spare cells and decoupling). The first trial of base
1.1 went to GDS with them and was judged by a sign-off run of the timing and
layout groups only.

::

    placement pass, macros pass, grid pass, routing pass, antenna pass
    power pass (140.7 mW), ir pass (0.36%)
    slack fail: hold/func/fast_1p32V_m40C -0.027801 ns,
      u_field_table.u_table_bank[6].u_sram.write_data_q[6]$_DFF_P_/Q to
      u_field_table.bank_data[386]$_DFF_P_/SCD; 1 of 29597 endpoints miss
    electrical fail: slew/func/slow_1p08V_125C 6 pins over; worst
      remap38172/A2 1.28 ns (at most 1.2); capacitance 1 pin over,
      u_record_buffer.u_record_buffer[3].u_sram.u_macro/A_DOUT[46] 67.86 fF
      (at most 64)

The second design-rule pass at global routing and the moves into the memory
fences took back some of the margin that the first hold repair left: the
flow's own estimate read -0.04 ns on that path, and sign-off -0.028 ns. The
transition and load misses were nets whose estimates at global routing read
below sign-off's slow corner, which takes the extracted capacitance 1.12
times (a register output estimated at 0.93 ns read 1.22 ns). A leaf clock
buffer for registers in two facing memory fences had also been legalized
250 um below bank 7, and its net ran round the bank. The fix, in the
global-route hook: such a leaf joins the fence that holds most of its
registers, repair aims 30% under each transition limit and 15% under each
load limit, and hold is repaired once more after the second pass, followed
by the design rules again.

.. list-table::
   :header-rows: 1

   * - figure
     - route-13 (release 1.0)
     - base 1.1
   * - setup, slow corner
     - +0.816 ns (flow), +0.760 ns (sign-off)
     - +0.745 ns (flow)
   * - hold, fast corner
     - +0.060 ns (sign-off)
     - +0.089 ns (flow); the trial's -0.028 ns at sign-off
   * - cells, fill and decap left out
     - 118,158
     - 120,014, of them 1,970 spares
   * - cell area
     - 1.971 mm2
     - 1.993 mm2
   * - utilization of the routed design, without and with spares
     - 58.3%
     - 58.41% and 58.72%
   * - decoupling
     - none
     - 5.54 nF, 144,401 sg13g2_decap_8 and 23,115 sg13g2_decap_4
   * - power, IR drop
     - 138.6 mW, 0.16% (sign-off)
     - 140.7 mW, 0.36% (trial, sign-off's power and ir checks)
   * - nets above 0.8 ns, slow corner
     - 8 (flow)
     - 11 (flow)

The flow figures of base 1.1 are ``make run-figures`` on commit 2c1b5a8. The
sign-off groups have not been run again on it, and no whole sign-off run has
judged base 1.1. The IR drop rose with the spares and the hold and repair
cells; the decoupling cells add only 0.12 mW of leakage and no static drop.
