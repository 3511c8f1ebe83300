signoff-04: the base revision signed off
========================================

A whole ``signoff run signoff/commutation_engine.toml -j 8 --record`` on a
clone of commit 24768d4 inside the project's usual place, with the design of
route-13 (run13) in its build folder, gave SIGNOFF PASS in 44 minutes. It
wrote runs/signoff.csv, which the record check of later runs compares.

::

    PASS  lock, design, bench (16 of 16), size, coverage, structure, placement,
          antenna, crossings, equiv, grid, parasitics, electrical (19 of 19),
          slack (39 of 39), corners, macros, gatesim (24 of 24), exceptions,
          constrained, clocks (16 of 16), sdc, mutants, power, routing, rtl,
          ir, lvs (11 of 11), drc (3 of 3), goals (3 of 3)
    N/A   levels, faults, frozen, rebuilt, record (written by this run)
    SIGNOFF PASS commutation_engine: 29 passed

DRC ran the kit's main rules. The command leaves the kit's extra rules out
above 10,000 cells (``[decks] extra_rules = false``, as at a release), and
density was not checked. Both decks treat the memories as black boxes. The
rtl check proved 46,543 of 48,430 compare points and rests the other 1,887
(the lanes' 128-bit products) on 20,000 random cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup slack, func
     - +0.760 ns
     - +2.636 ns
     - +3.286 ns
   * - hold slack, func
     - +0.275 ns
     - +0.166 ns
     - +0.060 ns
   * - setup and hold slack, shift (40 ns)
     - +26.646 ns, +0.303 ns
     - 
     - hold +0.060 ns

Worst paths (short excerpts of the sign-off reports):

::

    setup, func, slow corner
    Startpoint: u_lane[4].u_coil_lane.entry_q[60]$_DFF_P_
    Endpoint: u_lane[4].u_coil_lane.high_product[127]$_DFF_P_
        2.4672 ^ u_lane[4].u_coil_lane.entry_q[60]$_DFF_P_/CLK
        9.0669   data arrival time      (50 cells of the product's adder tree)
       -0.2400   clock uncertainty
       -0.3341   library setup time
        0.7600   slack (MET)

    hold, func, slow corner
    Startpoint: u_setpoint_store.u_setpoint_buffer[1].u_sram.write_data_q[30]$_DFF_P_
    Endpoint: u_setpoint_store.u_setpoint_buffer[1].u_sram.u_macro
        0.2750   slack (MET)

    setup, func, fast corner
    Startpoint: setpoint_ready (input port clocked by clk)
    Endpoint: u_setpoint_streamer.u_port_clock_gate.u_cell
        3.2864   slack (MET)

    hold, func, fast corner
    Startpoint: u_field_table.bank_data[448]$_DFF_P_
    Endpoint: u_field_table.u_table_bank[7].u_sram.write_data_q[23]$_DFF_P_
        0.0597   slack (MET)

The worst setup path is the high half of a lane's 64 x 64 product, from the
entry register through about 50 cells of the partial-product adder tree, and
it is the same in every lane. The clock tree gives both ends the same gated
branch (walk clock gate), so it gains nothing from skew. The worst hold path
is the scan connection from a read register to the next register in the same
pin fence, which the functional mode times too. The core reset's recovery
path, the worst in signoff-03, gained 2.3 ns from the upsized repeaters.

Other figures: clock latency 2.415 ns and skew 0.687 ns at the slow corner,
port skew 0.367 ns, clock slew at the registers 63 ps (typical), static IR
drop 1.89 mV (0.16%) on the worst rail, 138.6 mW with the workload (50.1 mW in
the clock), 118,165 placed cells with 1.971 mm2 of cell area (58.3%
utilization), 9.34 m of wire and 864,522 vias, no router violation. The
testbench reached 1.0 slots per cycle and at most 997 cycles from strobe to
the last set point at 8 lanes (498.5 scaled to 16); 96.7% of the mutants were
caught and 100% of lines and 98.7% of branches covered.

The project's own checks on the same build: the scan flush through all 17
chains of the routed netlist, the four-state check after reset, the floorplan
check and the equivalence proof of the final netlist pass (``make signoff`` runs them
before the command).
