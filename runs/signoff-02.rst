signoff-02: whole sign-off run after the first fixes
=====================================================

A whole ``signoff run signoff/commutation_engine.toml -j 10`` on the clean
clone in which CI had just rebuilt the design at commit babacf1 (route-03:
the record buffer with read registers at each macro's pins, tie and scan_en
nets with names of their own, the testbench's reset window counted from the
first edge). The lock check read N/A because the clone stood outside the
project's usual place.

::

    PASS  parasitics   3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  structure    6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    FAIL  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 121 pins over; worst
          u_field_table.bank_data[454]$_DFF_P_/SCE 2.125 ns (at most 1.2)
        fail slew/func/typ_1p20V_25C: 39 pins over; worst
          u_field_table.u_table_bank[11].u_sram.u_macro/A_DIN[63] 0.8506 ns (at most 0.476)

Static IR drop is 2.76 mV on VDD (0.23%) and 1.96 mV on VSS (0.16%), fed over
the 50 TopMetal1 pin shapes of each rail, against the specification's 3%.

DRC and LVS had not finished when this record was written, so this run gives
no verdict on them; signoff-01 found both clean on the design before these
changes, which moved only cells and their wires.

Every check that failed in signoff-01 for the net names, the record buffer's
output load, the testbench's reset window and the clock taps now passes. The
remaining slew failures have two causes. The scan_en tree's last level drives
the scan enables of the bank read registers from outside their pin fences,
and its nets are held from repair, so 2.1 ns transitions reach 121 pins. Hold
delay cells in front of bank 11's write data leave 0.85 ns transitions at the
typical corner against the macro's 0.476 ns. Both are open and listed in
signoff/pending.
