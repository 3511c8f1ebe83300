route-05: memory clocks through a tap buffer and a pin buffer
=============================================================

Each memory clock now leaves the trunk through a buffer beside the trunk cell,
which keeps the trunk's added load to one input, and reaches the pin through a
second buffer in the pin fence. The trunk cells that are early enough stand
near the die's centre, so the reach was raised to 2 mm. After the first pick
every memory is timed again and moved to another trunk cell until it lies in
the window (flow/post_cts.tcl). At the tree all 24 memories were in the
window after two rounds (1.02 to 1.29 ns).

The flow passed setup (+0.640 ns) and missed hold by 0.010 ns. A partial
sign-off run (``--only slack,electrical,clocks``, se05) showed that letting
the scan_en tree into repair had been wrong::

    fail slew/func/slow_1p08V_125C: 1869 pins over; worst
      u_field_table.bank_data[249]$_DFF_P_/SCE 3 ns (at most 1.2),
      fanout39959/A 2.999 ns (at most 1.2)
    fail hold/func/slow_1p08V_125C: -0.025055 ns (at least 0),
      mover_data[18] to u_mover_port.beat_data[18]$_DFF_P_/D;
      2 of 29416 endpoints miss

Both modes hold scan_en constant, so repair sees no transition on its nets. It
sized the leaf buffers down to sg13g2_buf_1 and rebuffered across fences: a
leaf in bank 11's fence drove loads in bank 3's, 2.3 mm away. The hold misses
are two input-port registers whose clock is 0.5 ns later than the mean
arrival that the port budget counts from. Hold repair had left them 0.1 ns,
and sign-off found 0.025 ns less than nothing.

Hold cells fell from 3,629 (2.01% of the cell area, signoff-02) to 1,707
(0.95%), and the memory inputs driven by delay cells from 1,483 delay cells in
all to 62 pins, 58 of them on banks 12 and 13, whose leads were the lowest
(0.96 and 0.99 ns).

For route-06 the tree is held from repair again, its nets too, and hold
repair keeps 0.15 ns in hand.
