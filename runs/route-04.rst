route-04: scan_en leaves in the fences, pin cells at their pins
===============================================================

Three causes of the electrical failures of signoff-02 were changed in one run
(run04, on the RTL frozen at 02e1333):

- The scan_en tree's last level is built fence by fence. Each memory's pin
  fence gets leaf buffers of its own, placed among the registers that they
  feed, and the tree was let into repair after global placement.
- Cells that repair adds between a memory pin and its registers are moved to
  the middle of their pins before legalization. Repair had made them at the
  memory's origin, so the last hold buffers before the A_DIN pins at the far
  end of a memory stood at its near corner and drove 0.8 mm of wire. Bank 11's
  A_DIN[63] read 1.44 ns at the slow corner (limit 0.6 ns), behind a
  sg13g2_buf_1 at x = 2999 um for a pin at x = 3774 um.
- The memory clock lead was raised from 0.7 to 1.2 ns (Plan, section SRAM
  timing), and repair was given a slew margin of 20%.

The run routed with 0 DRC and 0 antenna violations and failed on setup::

    check_route: setup -0.645893 FAIL
    check_route: hold 0.0576435 pass
    setup violation count 128

All 128 endpoints were read registers (``u_field_table.bank_data[*]``). The
old tap search, which took the clock from a trunk cell up to 1 mm away over a
bare wire, could not reach an early enough cell for the wanted lead. It picked
late ones instead, and banks 12 and 13 were clocked 0.40 and 0.27 ns after
their registers, where the 6.5 ns read of the slow corner does not fit.

The tap search was rebuilt for route-05.

.. list-table::
   :header-rows: 1

   * - figure
     - route-03 (signoff-02)
     - route-04
   * - setup WNS (flow, extracted)
     - +0.718 ns
     - -0.646 ns, 128 endpoints
   * - hold WNS (flow, extracted)
     - +0.036 ns
     - +0.058 ns
   * - memories in the lead window
     - 12 of 24 (0.6 to 0.8 ns)
     - 11 of 24 (1.05 to 1.45 ns)
   * - router DRC, antenna
     - 0, 0
     - 0, 0
   * - global route overflow after repair
     - not recorded
     - 2,528 tracks on 1,470 gcell edges
   * - design area, utilization
     - not recorded
     - 5.147 mm2, 58%
