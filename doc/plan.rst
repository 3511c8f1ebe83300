Plan
====

The coil commutation engine is one flat block, ``commutation_engine``, in IHP
SG13G2 at 125 MHz. It contains 24 SRAM macros (sixteen field-table banks, four
set-point buffers and four record buffers) and about 100,000 standard cells.
The block is built with 8 coil lanes (LANES = 8). The RTL also builds with 16.
The first synthesis gave 150,811 cells at 16 lanes and 83,646 at 8 (the lane
products dominate, about 8,400 cells a lane), so 8 lanes come nearest to
100,000 cells as placed. The synthesis script keeps every register for the
sign-off's RTL comparison, which gives 166,561 and 91,184 cells; with scan, ties and repair the placed design holds
about 111,000 (runs, record place-02). Everything visible at the ports and in the
registers is specified in Interface, and this document specifies how it is
built.

Function
--------

On every accepted update strobe the engine walks the 64 x 64 coil array tile by
tile and writes one signed 16-bit set point for each coil into a frame buffer,
from which the frame is streamed on the set-point port. A coil's set point is
the sum, over every valid mover whose footprint holds the coil, of the mover's
six weighting terms applied to the coil's force and torque per unit current,
scaled, rounded and saturated. The field table gives force and local torque
per unit current at the coil's offset modulo one magnet period, and the lever
arm of the offset adds the torque about the mover's centre. The exact
arithmetic is in Interface, section Set-point arithmetic, and the table
indexing in Interface, section Mover positions, footprints and the field table.

The coefficients are linear in the coil's offset. Within a tile, lane (i, j)
sees the offset (rx0 + 16 i, ry0 + 16 j), where (rx0, ry0) is the offset of the
tile's first coil. The shared-term unit therefore forms the four coefficients
at the tile's first coil and the steps 16 mx, 16 my and 16 mz once per pair,
and each lane adds 0 to 3 steps in each axis. The datapath widths follow from
the ranges of the terms.

.. list-table::
   :header-rows: 1

   * - quantity
     - signed bits
     - reason
   * - offset of a tile's first coil
     - 8
     - -111 to 63, up to three coils before the footprint
   * - offset rx, ry of a coil inside the footprint
     - 7
     - -63 to 63
   * - table terms, weighting terms
     - 16
     - Interface
   * - coefficients cfx, cfy, cfz, ct
     - 24
     - at most 2^19 + 2 x 2^15 x 63, under 2^23
   * - one product
     - 40
     - 24 x 16
   * - pair contribution p
     - 42
     - sum of four products
   * - coil sum A
     - 48
     - up to 32 movers
   * - set point
     - 16
     - A x 2^-19, rounded half up, saturated

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - mover port
     - ``mover_port``
     - port registers, header checks, record and table-load writes, footprint
       capture, discard after faults and after reset
   * - record buffer
     - ``record_buffer``
     - two halves of 32 records, each two 64x64 macros wide (128 bits)
   * - tile scheduler
     - ``tile_scheduler``
     - two footprint and valid sets that swap with the record halves, overlap
       masks, one slot per cycle
   * - shared-term unit
     - ``shared_term_unit``
     - tile offsets, table phase, bank addresses, rotation amounts, lane masks,
       base coefficients and steps
   * - field table
     - ``field_table``
     - sixteen banks with address and read registers at their pins
   * - rotation
     - ``rotation``
     - two registered stages of 4:1 selection of 64-bit entries
   * - coil lane
     - ``coil_lane`` (LANES copies)
     - lane coefficients, four products, sum over the tile's movers, rounding
       and saturation
   * - set-point store
     - ``setpoint_store``
     - two frames in four 512x64 macros, writes before reads
   * - streamer
     - ``setpoint_streamer``
     - reads finished frames, output queue, set-point port registers
   * - ring node
     - ``ring_node``
     - ring packets in the ``ring_clk`` domain, ring side of the crossing
   * - register bank
     - ``register_bank``
     - control, status and counters in the core domain, core side of the
       crossing
   * - wrappers
     - ``sram_512x64``, ``sram_64x64``, ``clock_gate``, ``synchronizer``,
       ``reset_synchronizer``
     - kit macros and cells

The top level, ``commutation_engine``, only connects these units.

Pipeline
--------

A walk visits the blocks in the order b = 0 to 255. At 16 lanes a tile is a
whole 4 x 4 block. At 8 lanes a tile is 4 x 2 coils, and the walk takes rows 0
and 1 of a block, then rows 2 and 3. For each tile the scheduler issues one
slot for every valid mover that overlaps the tile, in ascending mover index,
or one empty slot when none does. One slot is issued in every cycle, and the
walk never stalls.

The pick of the next slot closes in one cycle. The scheduler holds the overlap
mask of the current tile and clears the bit of each mover as it is issued. The
mask of the following tile is computed in every cycle, ahead of need, because
consecutive tiles can each hold a single pair. A mask bit compares the tile's
coil range with the mover's footprint range in x and in y. The port captures
that range (first and last coil in each axis, six bits each) from the record's
first payload beat into the footprint set of the half being written.

A slot picked in cycle p moves through the stages below. Each row names the
cycle in which the stage works, and its result is registered at the edge that
ends that cycle. For an SRAM row, that is the cycle in which the address is at
the macro pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - unit
     - work
   * - p
     - pick
     - ``tile_scheduler``
     - mover and tile of the slot, mask of the following tile
   * - p + 1
     - record address
     - ``record_buffer``
     - read address of the record's first word at the macro pins
   * - p + 2
     - record SRAM
     - ``record_buffer``
     - read of both macros of the half
   * - p + 3
     - record register
     - ``record_buffer``
     - 128-bit word caught at the pins
   * - p + 4 to p + 6
     - shared terms
     - ``shared_term_unit``
     - tile offsets, phase, bank addresses and orientations, rotation amounts,
       lane masks, base coefficients and steps
   * - p + 7
     - bank address
     - ``field_table``
     - address and enables distributed to the pins of each bank
   * - p + 8
     - bank SRAM
     - ``field_table``
     - one read in each bank that a lane needs
   * - p + 9
     - bank register
     - ``field_table``
     - entries caught at the pins
   * - p + 10
     - rotation, first stage
     - ``rotation``
     - selection in y, inside each bank group
   * - p + 11
     - rotation, second stage
     - ``rotation``
     - selection in x, across the groups
   * - p + 12
     - lane coefficient
     - ``coil_lane``
     - lane coefficients from base and steps, footprint mask
   * - p + 13, p + 14
     - multiply
     - ``coil_lane``
     - four 24 x 16 products
   * - p + 15
     - sum
     - ``coil_lane``
     - contribution p of the pair
   * - p + 16
     - accumulate
     - ``coil_lane``
     - sum over the tile's movers, restarted at the tile's first slot
   * - p + 17
     - round
     - ``coil_lane``
     - scaling, rounding and saturation after the tile's last slot
   * - p + 18
     - store write register
     - ``setpoint_store``
     - set points, address {frame, b} and enables at the pins
   * - p + 19
     - write
     - ``setpoint_store``
     - macro write

An empty slot clears every lane mask, so its tile is written with zeros.

The strobe is at the pin in cycle c and is registered at the edge that ends
it. The engine accepts it in cycle c + 1, and in the same cycle swaps the
record halves and the footprint sets and clears the valid bits of the new
write half. The first pick is in cycle c + 2. The last of S slots is then
picked in cycle c + S + 1 and written in cycle c + S + 20, so LATENCY reads
S + 20 (Interface, section Walk).

The port's record writes must be complete before the walk reads them. A record
whose last beat is transferred in cycle c - 1 belongs to the walk, so the port
sets its valid bit by the end of cycle c + 1 for the first pick, and completes
its last macro write by the end of cycle c + 3, before the first record read
in cycle c + 4.

Each bank serves exactly one lane per pair, so the rotation only permutes
whole entries. Lane (i, j) reads bank 4 ((i + x0[5:4]) mod 4) +
((j + y0[5:4]) mod 4), where x0 and y0 are the table indices of the tile's
first coil, and each bank gets the orientation of the lane that reads it. The
first rotation stage selects among the four banks with the same x[5:4], which
stand in one bank group, and the second selects across x[5:4].

The store writes one 64-bit word into each buffer that the tile covers, so a
16-lane tile writes all four buffers and an 8-lane tile writes two. The
streamer reads the other frame from the same macros. A store write always
takes the macro, and the streamer's read waits for a free cycle (Interface,
section Set-point port).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - words x bits
     - use
   * - ``u_table_bank[0..15]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - field table, one bank each
   * - ``u_setpoint_buffer[0..3]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - two frames of 256 beats, 64 bits of each beat per buffer
   * - ``u_record_buffer[0..3]``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 64 x 64
     - buffers 0 and 1 are record half 0, buffers 2 and 3 are half 1

.. list-table:: Address maps
   :header-rows: 1

   * - memory
     - address
     - word
   * - table bank 4 x[5:4] + y[5:4]
     - {o, x[3:0], y[3:0]}
     - fx in bits 15:0, fy 31:16, fz 47:32, tz 63:48
   * - set-point buffer k
     - {frame, b}
     - set point s = 4k + i in bits 16i+15:16i, for i = 0 to 3
   * - record buffer 0 or 2
     - {m, w}
     - payload beat 1 (w = 0) or beat 3 (w = 1) of mover m
   * - record buffer 1 or 3
     - {m, w}
     - payload beat 2 (w = 0) or beat 4 (w = 1) of mover m

A record beat writes one macro of its half, so no byte mask is needed. The
walk reads address {m, 0} from both macros of the half at once, which gives
the 128-bit word with the position and all six weighting terms.

The wrappers ``sram_512x64`` and ``sram_64x64`` hold the connections that
never change. A_DLY is tied to 1 as the datasheet recommends, every A_BM bit is
tied to 1, and A_BIST_EN and the other BIST inputs are tied to 0. A_MEN is the
requested enable gated low while ``scan_en`` is 1 and while the core reset
holds the memories quiet (see Clocks, resets and modes). Every macro input is
driven by a flip-flop without reset inside the wrapper, which keeps the macro
inputs still between clock edges. A_DOUT of a 512x64 macro goes straight into
a register at the pins. The shorter 64x64 read leaves room for the half select
of the record buffer before its register.

Sizes and margins
-----------------

Walk length
~~~~~~~~~~~

A footprint holds at most 8 coils in each axis, which meet at most 3 blocks.
At 16 lanes a mover therefore overlaps at most 9 of the 256 tiles. At 8 lanes
its 8 rows meet at most 5 of the row pairs, so it overlaps at most 15 of the
512 tiles. A walk issues one slot per overlapping pair and one per empty tile,
so S is largest when all 32 movers overlap the same tiles:

- 16 lanes: S = 32 x 9 + (256 - 9) = 535
- 8 lanes: S = 32 x 15 + (512 - 15) = 977

A mover at px = py = 72 is a worked case. Its footprint holds the coils for
which 16 cx lies from 9 to 135, that is cx = 1 to 8, in blocks 0, 1 and 2, and
in the row pairs 0 to 4. The testbench's worst case places all 32 movers
between 65 and 79 in both axes, which covers the same coils. No placement gives
more slots, since S is at most the number of tiles plus 9 (or 15) for every
mover beyond the first.

Latency
~~~~~~~

With LATENCY = S + 20, the worst update takes 555 cycles against the
specification's 700 at 16 lanes, a margin of 145 cycles. At 8 lanes it takes
997 cycles against 1,400, a margin of 403. The bound holds only if no slot is
lost, which the testbench measures as slots per cycle (1.0 required).

SRAM timing
~~~~~~~~~~~

The figures below were read from the kit's Liberty for the 512x64 and 64x64
macros (slow 1.08 V 125 C and fast 1.32 V -55 C) and for sg13g2_sdfrbpq_1
(slow 1.08 V 125 C, fast 1.32 V -40 C). The kit has no cell library at -55 C,
so the fast corner pairs the two nearest views. The macro tables are indexed
by clock slew in rows (0.008, 0.029, 0.062, 0.107, 0.192, 0.350 and 0.595 ns)
and by data slew or load in columns.

The read path of a 512x64 macro is the longest in the block. The period less
the setup uncertainty leaves 7.76 ns.

.. list-table:: 512x64 read at the slow corner
   :header-rows: 1

   * - term
     - ns
     - source
   * - clock to A_DOUT
     - 6.73
     - A_DOUT cell_rise, row 0.595 ns, column 0.064 pF (the table maximum)
   * - with 5% derate
     - 7.07
     -
   * - register setup
     - 0.33
     - sg13g2_sdfrbpq_1 D setup_rising, first entry (0.019 ns slews), 0.32
       rise and 0.34 fall
   * - clock derate
     - about 0.15
     - 5% of about 3 ns of clock path that the two ends do not share
       (estimate)
   * - total
     - 7.55
     - against 7.76

This leaves 0.21 ns before the SRAM clock is moved, and 1.26 to 1.66 ns once
it arrives 1.05 to 1.45 ns ahead of the read registers. With the planned clock slew
of at most 0.2 ns and a register at the pins (under 0.01 pF), the table gives
6.50 ns, so the budget holds some margin of its own. The DOUT slew at that load
is about 0.08 ns, which raises the register setup to about 0.36 ns. No logic is
allowed between A_DOUT and its register. The 64x64 read reaches at most 5.46 ns
(row 0.595 ns, column 0.064 pF), or 5.74 ns with derate, and is not critical.

Input hold is the other side. At the slow corner A_ADDR needs 1.02 ns at
0.192 ns clock slew and 1.16 ns at 0.350 ns (hold_rising rise_constraint,
first column, 0.008 ns data slew, which is the largest). A_DIN needs 1.11 and
1.14 ns in the same rows and columns. A_MEN, A_WEN and A_REN need 0.53 to
0.72 ns. At the fast corner the same rows give 0.43 and 0.51 ns for A_ADDR and
0.43 and 0.45 ns for A_DIN. The budget keeps the fast table's last row, 0.64 ns
(A_ADDR) and 0.48 ns (A_DIN), as the bound until the tree's fast slews are
known. The input constraint tables of the 64x64 macro are the same as those of
the 512x64.

The clock pins of all 24 macros are therefore driven from a higher level of
the tree than the registers at their pins, so that they arrive 1.05 to 1.45 ns
earlier at the slow corner (1.2 ns aimed for), with at most 0.2 ns of slew. A
register at the pins launches that much after the macro's edge and adds its
own clock-to-output of 0.27 to 0.39 ns (CLK to Q cell_rise, first row, 0.001
to 0.023 pF). Against 1.16 ns of hold and 0.04 ns of uncertainty, the lower
end of the window leaves 0.12 ns, which covers most of the 0.15 ns that hold
repair keeps in hand, so few delay cells are needed at the slow corner. At the fast corner the tree is 0.41 to 0.48 times as long as at the
slow one (signoff-02, all 24 macros), so the lead is at least 0.43 ns there,
and with about 0.12 ns of clock-to-output it covers the 0.48 ns of hold and
0.04 ns of uncertainty. The macro inputs keep more than 4 ns of setup slack
after the earlier clock.

The first plan asked for 0.6 to 0.8 ns and left up to 0.33 ns to delay cells.
The routed passes showed that hold repair then put about 2,000 hold cells at
the macro inputs, some of them as the last stage before a pin, where their slow
edges broke the macros' own transition limits (signoff-02: 39 inputs at the
typical corner). The window was raised to take hold at the macro inputs on the
clock and not on delay cells.

The tree builder ignores pin latencies, so the lead is built by hand. Each
macro clock pin is taken off the net before the tree is built. Afterwards it
is driven by a buffer in its pin fence, fed over a long wire from a second
buffer beside the trunk cell whose arrival gives the lead. The trunk cells
that are early enough lie near the die's centre, so these wires run up to
2 mm. The choice is timed again after each pick, since every tap slows the
trunk that it hangs on, until all 24 macros lie in the window.

Port budgets
~~~~~~~~~~~~

Every input of the core domain goes straight into a register at the pin, and
every output leaves from one. The one exception is ``setpoint_ready``, which
must steer the load enable of the set-point output register in the cycle of
the transfer. ``mover_ready`` comes from a register, and only the core reset
lowers it (Interface, section Resets).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - inside
   * - ``mover_valid``, ``mover_last``, ``mover_data``, ``mover_ready``
     - ``clk``
     - 3.6 ns
     - 4.16 ns
   * - ``update_strobe``, ``setpoint_ready``
     - ``clk``
     - 3.2 ns
     - 4.56 ns
   * - ``setpoint_valid``, ``setpoint_last``, ``setpoint_data``
     - ``clk``
     - 3.2 ns
     - 4.56 ns
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - ``ring_clk``
     - 20 ns
     - 29.76 ns

The inside figure is the period less the outside delay and the setup
uncertainty. The outside delays count from the mean clock arrival at the
block's registers, so the insertion delay of the tree does not enter the
budget, and the port registers are kept near that mean by the tree. The mover
port registers stand in the south-west region and the set-point registers in
the I/O channel, next to their pins. With a minimum outside delay of 0, the
hold check at an input register sees only that register's offset from the
mean.

Channel widths
~~~~~~~~~~~~~~

All 348 signal pins of a 512x64 macro lie on one long edge, on Metal2, along
784.48 um. Of these, 141 switch (64 A_DIN, 64 A_DOUT, 9 A_ADDR and 4 control
and clock pins) and 207 are tied. Each edge faces 1,634 Metal2 tracks at the
0.48 um pitch, so the pins take about a fifth of them, and Metal4 adds as many
again. The channel width is set by the wires that run along the channel to its
open end, on the horizontal layers Metal3 and Metal5 at the kit's 0.42 um
pitch.

A pair channel of the field table carries 128 registered read bits, the 64-bit
table-load bus that both banks register at their pins, 18 address bits,
6 enables and a few clock, reset and scan wires, about 222 in all. Long wires are allowed 40 to 45% of the horizontal
tracks at the channel mouth, because the rest serve the registers' own
connections, the tie cells of the unused pins and the Metal5 stripes. That
gives

    222 x 0.42 um / (2 x 0.45) = 104 um  to  222 x 0.42 um / (2 x 0.40) = 117 um

so the pair channels are planned at 100 to 120 um. The 280 registers of a
channel need about 18,000 um2, a strip of about 23 um along 784 um, so the
wires and not the cells set the width.

The record and store channels open at both ends and, in the middle, onto a
corridor between the two macro columns. A record half carries 128 read bits,
64 write bits and about 20 address and enable bits, about 210 wires. A store
half carries 128 write bits, 128 read bits and its controls, about 290. If all
of a half's wires left by one opening, the same rule would give about 100 um
for a record channel and about 135 to 150 um for the store. Split between the
corridor and the outer end, for example write data through the corridor and
read data through the outer end, each opening carries about half, and 75 um
(record) and 110 um (store) serve. These widths are estimates from the pin
counts and are checked against the congestion map of the first global
route.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - 20 macros of 784.48 x 191.34 um
     - 3.002 mm2
   * - 4 macros of 784.48 x 64.36 um
     - 0.202 mm2
   * - standard cells, synthesized at 8 lanes
     - 1.416 mm2
   * - scan flip-flops in place of plain ones (13,673 x 3.84 x 3.78 um)
     - 0.198 mm2
   * - clock tree and repair, about +20%
     - 0.32 mm2
   * - total
     - 5.15 mm2

At the specification's 58% utilization the core is 8.88 mm2. At 1.6:1 that
gives 3768.00 x 2354.94 um (7,850 sites by 623 rows), inside a die of
3788.16 x 2377.62 um (9.007 mm2) that leaves 10 um for the pins. The plan's
first estimate, 3.84 x 2.40 mm, assumed 1.8 mm2 of cells at 16 lanes.
Utilization is the routed design's standard-cell area, without fill, decap
and tap cells, plus the macro area, over the core area. The placed design
stands at 56.1% and 57.9% after the first clock tree (runs, record place-02).
The first routed pass (runs, record route-01) gives 1.856 mm2 of standard
cells and 3.204 mm2 of macros, 5.060 mm2 in all, or 57.0% of the core. At 58%
the core would be 8.72 mm2, 3736 x 2335 um at 1.6:1, which is 1.7% smaller
than the present one. The outline is frozen at the present core of
3768.00 x 2354.94 um (8,873,414 um2) and die of 3788.16 x 2377.62 um
(9,006,805 um2), because the later passes of the clock tree and repair add
cells (1.949 mm2 in route-02, 58.1%) and leave no room for a smaller core.

The RTL froze at commit 02e1333, together with the outline. From there an RTL
change needs a cause from a report, a review finding or a failing test, which
its commit message and the run record after it name. The extended-life
revision is proved equivalent to this frozen RTL.

Floorplan
---------

The core is 3768.00 x 2354.94 um, long edge horizontal. Macros are placed in R0, MX,
MY or R180 only, each with a halo for the grid straps that reach it. A macro
in R0 has its pins on its south edge, so the upper macro of a facing pair is
in R0 and the lower one in MX.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west bank group
     - banks 0 to 7 against the west core edge, from the north edge down, as
       four facing pairs (0 and 1, 2 and 3, and so on) with 121 um
       channels that open toward the centre, read registers in the channels
   * - east bank group
     - banks 8 to 15 in the same way against the east edge
   * - north centre
     - record buffers as two facing pairs side by side, one pair per half
   * - centre
     - scheduler and shared-term unit below the record buffers, the second
       rotation stage in the middle, the lanes above the store
   * - south centre
     - set-point buffers as a 2 x 2 block, both rows facing one channel that
       holds the read and write registers
   * - south edge
     - I/O channel with the output queue and the set-point port registers
   * - south-west
     - mover port, ring node and register bank, below the west group

Four pairs with their channels take about 2.05 mm of the 2.35 mm height, which
leaves 306 um below each group. The channels were widened from 110 to 121 um,
the top of the planned range, after the first global route (runs, record
place-02). The first rotation stage sits at the
open end of its group's channels. The macros block Metal1 to Metal4, and Metal5
runs horizontally, so no signal crosses a macro row in the vertical direction.
The record and store channels are therefore entered and left at their outer
ends and through a corridor, kept free of logic, between the two centre
columns.

Both wide ports sit on the south edge in the coil-drive link's order, the mover
port to the west below the mover port logic and the set-point port below the
store. The west edge carries the clocks, resets, strobe, ring and test pins,
all below the west group, because the banks stand against that edge. The order
is in Integration, section Pins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``clk``
     - 8 ns
     - 40 ns
     - core
   * - ``ring_clk``
     - 50 ns
     - 40 ns
     - ring node and the ring side of the crossing

The two clocks are asynchronous. Setup uncertainty is 240 ps and hold
uncertainty 40 ps in both modes. Core nets are held to 1.2 ns of transition.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1

The core reset goes through a ``reset_synchronizer`` in both assertion and
release. Two cycles after ``rst_n`` falls, its first output holds every SRAM
enable low, and one cycle later its second output resets the rest of the core.
The wrappers register the held enable, so the macros see it from the edge at
which the rest of the core enters reset, and every change that the reset
causes reaches them disabled. Because assertion is synchronous and the macro
inputs come from flip-flops without reset, no macro input changes between
clock edges while its enable is high. Release passes through the same
synchronizer, and the ports stay closed until 3 cycles after ``rst_n`` rises
(Interface, section Resets).

The ring reset is asserted asynchronously and released through a
``reset_synchronizer`` in the ``ring_clk`` domain. What each reset clears and
keeps, and its minimum length, are in Interface, section Resets.

In ``test_mode`` both synchronizers are bypassed, and each domain's flip-flops
are reset straight from its pin, which the tester holds inactive during shift.
A shifted value can then never reach a reset net.

Crossings
---------

The only paths between the two domains are the register access handshake, its
held buses and the core-active status.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - form
   * - request
     - ``ring_clk``
     - ``clk``
     - level, through a ``synchronizer``
   * - address, write data, direction
     - ``ring_clk``
     - ``clk``
     - held in flip-flops without reset while the request is up
   * - acknowledge
     - ``clk``
     - ``ring_clk``
     - level, through a ``synchronizer``
   * - read data, error
     - ``clk``
     - ``ring_clk``
     - held while the acknowledge is up
   * - core active
     - ``clk``
     - ``ring_clk``
     - level, through a ``synchronizer``

The handshake is four-phase. The ring side raises the request, the core
performs the access once and raises the acknowledge, the ring side takes the
result and lowers the request, and the core then lowers the acknowledge. The
rules for resets during a transfer are in Interface, section Crossing.

Every crossing path is bounded to one period of its destination clock (8 ns
into the core, 50 ns into the ring domain), without clock latency and without
a hold check. A held bus is sampled only after its control has passed two
synchronizer stages, so it has settled by then whatever its hold. No other
path between the clocks is allowed, and none is cut.

Power grid
----------

Standard-cell rails are on Metal1, stripes run horizontally on Metal5 and
vertically on TopMetal1, and the block's supply pins are the TopMetal1
stripes. Each macro has its VDD!, VDDARRAY! and VSS! pins as vertical Metal4
bars, which a macro grid of Metal5 stripes crosses. VDD! and VDDARRAY! both
connect to VDD. Signals use Metal1 to Metal5 only, and TopMetal2 is left to the
chip. The stripe pitches are set by the grid script, and the static IR drop is
measured on each routed pass (runs/) against 3% per rail.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop (sg13g2_sdfrbpq), swapped in after the
floorplan. Flip-flops without a functional reset have the reset pin tied
inactive. After the first global placement the flip-flops are stitched by
location into 16 balanced chains in ``clk`` and 1 in ``ring_clk``, on
``scan_in[15:0]`` and ``scan_in[16]``. No chain crosses a domain, and no chain
ends on a synchronizer's first stage, since that stage's captured value
depends on the other domain. ``scan_en`` drives its own buffer tree. Chain
lengths are in the runs record.

Clock gates are sg13g2_slgcp_1 behind ``clock_gate``, with their test enable
on ``scan_en``, so every gated clock runs during shift.

Spare cells and decoupling
--------------------------

The base revision carries spare cells for metal-only changes and decoupling
cells in its free sites. Both are placed by the flow, so every rebuild has them
in the same places, and neither changes the outline, pins, grid or floorplan.

Spare cells
~~~~~~~~~~~

Spare cells stand in islands of abutting cells, two or three rows high. Every
island holds one scan flip-flop of the design's own type and the gates that a
late change to control or register logic needs. The islands beside the control
units and the ports add wide gates and a second flip-flop, and those beside the
register bank and the ring node a second set of wide gates for status decodes.
Every gate input and the flip-flop's D are tied low and its RESET_B high, at
most 8 loads a tie cell, as the kit's fanout limit asks.

.. list-table::
   :header-rows: 1

   * - island
     - placed
     - cells
   * - grid
     - on a hexagonal lattice over the cell area, and where coverage needs one
     - sg13g2_sdfrbpq_1, sg13g2_mux2_1, sg13g2_a21oi_1, sg13g2_o21ai_1,
       sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1, sg13g2_buf_2, two
       sg13g2_tielo and one sg13g2_tiehi (11)
   * - control
     - two beside ``u_tile_scheduler``, one beside ``u_mover_port``, one above
       the mover port's pins and three above the set-point port's
     - a grid island's gates with a second sg13g2_sdfrbpq_1, sg13g2_nand4_1,
       sg13g2_nor4_1, sg13g2_nand3_1, sg13g2_nor3_1 and sg13g2_inv_1, four
       sg13g2_tielo and one sg13g2_tiehi (19)
   * - register
     - two beside ``u_register_bank`` and one beside ``u_ring_node``
     - a control island's with a second sg13g2_nand4_1 and sg13g2_nor4_1 and a
       fifth sg13g2_tielo (22)

A hexagonal lattice of pitch p covers the plane within p / sqrt(3), against
p / sqrt(2) for a square one. The pitch is 250 um, which covers within 144 um.
A lattice point that falls on a memory, its halo or a soft blockage moves to
the nearest free place within 130 um, or is dropped, and a point within 120 um
of an island already placed is dropped. The memories cut the cell area into
channels, so islands are then added where the cell area lies farthest from any
island, until every point of the rows outside the soft blockages is within
150 um of one. In the base revision that gives 10 control and register
islands, 147 on the lattice and 14 added, 171 in all with 1,970 cells
(1.6% of the 120,020 placed cells, 27,073 um2 or 1.4% of the cell area), and a
farthest point 149.7 um from an island (runs, record spares-01). The wiring
corridors and passages, which hold no logic, lie up to 198 um from one. The
lattice alone would need fewer cells, but the bank and store channels need
islands of their own, and the fanout limit asks for three ties or more in
every island.

The islands are made in the placement stage right after the first global
placement, before the scan chains are stitched. Their cells are placed on legal
sites, abutting, and fixed, so that later placement and repair leave them
where they are. An island that lies in a memory's pin fence joins that fence.
The gates, the ties and the tie nets are dont_touch, so repair never removes,
resizes or buffers them, and the tie sharing leaves the spares' own ties alone.
The flip-flops are not dont_touch, since the clock tree builder stops at a
dont_touch sink. Their clock pin is on ``clk`` ahead of the clock gates, so
the tree builder clocks them from a leaf of the ungated tree, and their scan
enable is on ``scan_en``. They are stitched into the 16 core chains by
location like every other flip-flop, which lengthens the chains to 865 and
866.

Every spare is named ``spare_ISLAND_KIND_N``, for example
``spare_register_bank_0_nand4_1``, where KIND is the cell's function without
its drive. The tie nets are ``spare_ISLAND_low_N`` and
``spare_ISLAND_high_N``. The placement stage writes the island list, with each
island's place, fence and tie nets and each cell's master, place, orientation
and connections, into the flow's reports as 3_spare_cells.txt. The floorplan
check holds the placed and the routed layout to that list: every spare
present, of the same master, fixed at the same place and orientation, with its
inputs on its own tie nets.

A change takes a spare by lifting its dont_touch, moving its inputs from the
tie nets to the change's nets and connecting its output. A spare flip-flop
already has its clock from the tree. For a register with a reset, its RESET_B
moves from the island's tie-high net to the net that resets the nearest core
register, which carries the core's synchronized reset after the test-mode
bypass. Its scan connections stay, so the chain and the scan test are
unchanged. A flip-flop that must run on a gated clock or on ``ring_clk`` is a
clock change instead, and one moved to ``ring_clk`` must also leave its core
chain.

Decoupling
~~~~~~~~~~

The workload's power is P = 138.6 mW at V = 1.2 V and f = 125 MHz (runs,
record release-01), so each cycle draws Q = P / (V f) = 0.924 nC. The clock
network, which is 36% of that power in sign-off's breakdown (50.4 of 139.9 mW
in spares-01), switches within a few hundred picoseconds of each rising edge,
faster than the package and the chip's supply can follow. The local
decoupling is taken to supply that share alone, 0.333 nC, while the logic's
charge spreads over the cycle and comes through the grid. The droop allowed
for it is 60 mV (5%), which with the specification's 3% of static drop keeps
the cells above the slow corner's 1.08 V and leaves 2% to the chip's supply.
That asks for C = 0.36 Q / 60 mV = 5.54 nF. The intrinsic capacitance of the
quiet logic is not counted, which is margin.

The decoupling cells are sg13g2_decap_8 and sg13g2_decap_4. An ngspice
small-signal measurement of the kit's SPICE netlist of each cell, with the
typical lv models at 1.2 V and 27 C, gives 35.5 fF and 17.9 fF. Their gate
area times the oxide capacitance of the lv model card (2.24 nm nMOS and
1.97 nm pMOS oxide) gives 47.9 fF and 24.0 fF, an upper bound that leaves out
the inversion layer and the gate depletion. The flow uses the measured values.

The cells go into the free sites in the routing stage, after global routing
and its repair and before detailed routing, since placed after routing they
break the kit's rule M1.b. The free stretches of every row whose middle lies
within 10 to 20 um of a clock buffer, inverter or gate, or of a memory, are
filled first and whole. The rest of the target is spread evenly over the
other stretches, so that each keeps free sites for antenna diodes and the
cells of a later change. Fill cells take what is left after detailed routing.
In the base revision the free sites would hold 8.77 nF, 3.51 nF of it beside
the clock tree and the memories, so the whole 5.54 nF is placed, as 144,383
sg13g2_decap_8 and 23,151 sg13g2_decap_4 cells. Their Liberty leakage at the
typical corner, 0.12 mW, is part of the power that sign-off reports.

Utilization
~~~~~~~~~~~

Utilization counts the spare cells, because they are standard cells, and
leaves out the decoupling cells with the fill.

.. list-table::
   :header-rows: 1

   * - layout
     - without spare cells
     - with spare cells
   * - placed
     - 56.24%
     - 56.54%
   * - routed
     - 58.26%
     - 58.57%

Extended-life revision
----------------------

The extended-life revision is a timing ECO on the base's routed database, to
hold uncertainty of 60 ps at both corners and a core-net transition limit of
0.8 ns. RTL, macros, pins, grid and clock tree stay frozen, under 3% of the
instances may be touched, hold buffers stay under 2% of the cell area, setup
stays clean at the slow corner, and the ECO netlist must be equivalent to the
frozen RTL.

The ECO has room only if the base leaves little to fix. Every base run records
two counts: the nets above 0.8 ns of transition, and the hold endpoints whose
slack is within 20 ps, at either corner. Each of these needs about one touched
instance. At about 107,000 instances, 3% is about 3,200, and the base flow's
repair margins are set so that the sum of the two counts stays below half of
that. The clock tree cannot change in the ECO, so it is built within 0.8 ns of
transition in the base. The counts are in the runs table from the first routed
pass.

Revisions
---------

Release 1.2 delivers four revisions of the block, each with a sign-off
configuration and hand-off views of its own:

- the base revision, built by the flow from the frozen RTL, with the spare
  cells and the decoupling;
- the extended-life revision, the timing ECO above on the base's routed
  database, under its own locked limits (hold uncertainty 0.06 ns, transition
  0.8 ns), whose routing holds every clock net and the spares' own nets as
  they are in the base;
- the metal-fix revision, a metal-only ECO on a copy of the base's routed
  database that connects spare cells to add STATUS bit 4, REFUSED_SEEN
  (Interface, section Registers), under the base's limits, with Metal1 to
  Metal4 and Via1 to Via3 the only masks that may change;
- the extended-life metal-fix revision, the same metal-only change made on a
  copy of the extended-life revision's routed database and held to that
  revision's limits. No stacked gate of the change drives a load more than
  110 um away in a straight line (Design review, rows M6, M16 and M21). The
  OR's spare is chosen first, groups of REFUSED beyond that reach from it are
  joined in their own island and carried by its buffer, and any other nand
  or nor of the change with a load beyond the reach is carried by the free
  buffer nearest to it.

The base and metal-fix revisions of release 1.2 are those of release 1.1, bit
for bit. A change that needs a register was tried on a copy of the base with
a spare flip-flop (Design review, row M9) and is not delivered.
