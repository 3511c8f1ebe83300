Interface
=========

The coil commutation engine computes one current set point for each of the
4,096 coils of a 64 x 64 array on every update. It takes one record for each of
up to 32 movers on the mover port, walks the array tile by tile, and streams the
finished frame of set points on the set-point port. Configuration and status
are reached over a register ring in a clock domain of its own.

This document gives everything that is visible at the ports and in the
registers. The implementation is described in the plan (Plan, sections Units
and Pipeline).

Ports
-----

All ports of the core domain are sampled and driven at the rising edge of
``clk``. Ring ports belong to ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 125 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``update_strobe``
     - in
     - 1
     - ``clk``
     - starts an update (Update strobe)
   * - ``mover_valid``, ``mover_ready``
     - in, out
     - 1, 1
     - ``clk``
     - mover port handshake
   * - ``mover_last``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``mover_data``
     - in
     - 64
     - ``clk``
     - packet beat
   * - ``setpoint_valid``, ``setpoint_ready``
     - out, in
     - 1, 1
     - ``clk``
     - set-point port handshake
   * - ``setpoint_last``
     - out
     - 1
     - ``clk``
     - last beat of a frame
   * - ``setpoint_data``
     - out
     - 256
     - ``clk``
     - sixteen set points
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, asynchronous to ``clk``; ``ring_clk`` runs at 20 MHz at
       most, and at 9 MHz at least (Crossing)
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     -
     - scan chains 0 to 15 (``clk``) and 16 (``ring_clk``)

In functional mode ``scan_en`` and ``test_mode`` are 0. The RTL ties
``scan_out`` to 0; the chains are stitched in the layout.

Both valid/ready ports follow the usual rule: a beat is transferred at a rising
edge of ``clk`` at which valid and ready are both 1. The sender must hold a beat
and its valid until it is transferred. The engine never lowers
``setpoint_valid`` without a transfer, except in reset.

Set points and frames
---------------------

Coil (cx, cy), with cx and cy from 0 to 63, belongs to block (bx, by) =
(cx div 4, cy div 4) and sits at (i, j) = (cx mod 4, cy mod 4) in it. Block b =
16 by + bx is beat b of a frame. Its set point s = i + 4 j is
``setpoint_data[16s+15:16s]``, a signed 16-bit value. A frame is 256 beats,
in the order b = 0 to 255, with ``setpoint_last`` on beat 255. The stream is the
same at 8 and at 16 coil lanes.

A coil that no valid mover covers gets the set point 0.

Mover positions, footprints and the field table
------------------------------------------------

Positions are in units of 1/16 of the coil pitch. Coil (cx, cy) stands at
(16 cx, 16 cy). For a mover at (px, py), the coil's offset is

    rx = 16 cx - px,  ry = 16 cy - py

and the coil lies in the mover's footprint when -63 <= rx <= 63 and
-63 <= ry <= 63. A footprint therefore holds at most 8 x 8 coils, and is cut at
the edges of the array.

The field table holds, for each orientation o and each sample (x, y) of one
magnet period, with x and y from 0 to 63, an entry of four signed 16-bit terms
(fx, fy, fz, tz): force and local torque per unit current. A coil reads the
entry with x = rx mod 64, y = ry mod 64 and o = (cx + cy) mod 2. The table has
8,192 entries. Entry number e = 4096 o + 64 x + y is the index that table loads
use. Its storage is bank (x div 16) * 4 + (y div 16), at the address
256 o + 16 (x mod 16) + (y mod 16). Table contents survive every reset.

Set-point arithmetic
--------------------

A mover record carries six signed 16-bit weighting terms: gx, gy and gz for
force, mx, my and mz for torque. The torque about the mover's centre adds the
lever arm (rx, ry) in the plane to the local torque, so that the contribution
of mover m to a coil in its footprint is exactly

    cfx = 16 gx - mz ry

    cfy = 16 gy + mz rx

    cfz = 16 gz + mx ry - my rx

    ct = 16 mz

    p = cfx fx + cfy fy + cfz fz + ct tz

in integers without loss. A coil's sum A is the sum of p over every valid
mover whose footprint holds it. The set point is

    s = clamp(floor((A + 2^18) / 2^19), -32768, 32767)

that is, A scaled by 2^-19, rounded half up and saturated. No intermediate
result can overflow: the coefficients fit 24 bits and A fits 48 bits.

Mover port
----------

Packets
~~~~~~~

A packet is a header beat and its payload beats, with ``mover_last`` on its
final beat. The header is checked as a whole.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - marker (kind 0)
     - record (kind 1)
     - table load (kind 2)
   * - 63:60
     - 0
     - 1
     - 2
   * - 29:16
     - reserved
     - reserved
     - count, 1 to 8192
   * - 12:0
     - reserved
     - bits 7:0 mover index, 0 to 31
     - first entry e
   * - length
     - header only
     - header and 4 beats
     - header and count beats

Every bit that the table does not give is reserved and must be 0; for a
record that includes bits 12:8. A header is discarded when its kind is not 0,
1 or 2, a reserved bit is set, a mover index is 32 or more, or a table load has
a count of 0 or runs past entry 8191. A discarded record header leaves every
valid bit as it was.

A record's payload is 256 bits.

.. list-table:: Record
   :header-rows: 1

   * - beat
     - bits 15:0
     - bits 31:16
     - bits 47:32
     - bits 63:48
   * - 1
     - px (bits 9:0; 15:10 reserved)
     - py (bits 9:0; 15:10 reserved)
     - gx
     - gy
   * - 2
     - gz
     - mx
     - my
     - mz
   * - 3, 4
     - record extension
     -
     -
     -

Beats 1 and 2 are the record's first 128-bit word, which holds all that the
walk uses. Beats 3 and 4 are its second word, stored with it and not used by
this revision. Reserved payload bits are ignored.

A table-load beat is one entry: fx in bits 15:0, fy in 31:16, fz in 47:32 and
tz in 63:48. Beat k of the payload writes entry e + k - 1.

A marker is a header alone. It does nothing, and serves to end the discard
that follows a core reset.

Record rules
~~~~~~~~~~~~

The engine holds two sets of records, 32 each. One is written by the port while
the walk reads the other. A record header for mover m clears m's valid bit in
the set being written. The record becomes valid when its fourth payload beat is
taken with ``mover_last``. A second record for the same mover in one update
replaces the first.

A packet is discarded from its header, or from the beat at which a fault is
seen, up to and including its ``mover_last``. Each discarded packet adds one to
DISCARDED. The faults are a bad header, a refused table load, a packet that
ends early (a record with fewer than 4 payload beats, a load with fewer than
count beats) or that goes on past its length without ``mover_last``, and a
record that is still open at an update strobe. A record that is discarded stays
invalid. Entries of a load that were written before the fault stay written;
the beat that carries an early ``mover_last`` is not written. A packet that
reaches its length without ``mover_last`` is counted once, and its further
beats are dropped up to ``mover_last``. A load's count-th beat is written even
without ``mover_last``.

Update strobe
~~~~~~~~~~~~~

``update_strobe`` is sampled at the edge at the end of cycle c and acted on in
cycle c + 1. Each cycle in which ``update_strobe`` is 1 is one strobe. The
strobe is accepted when, in cycle c + 1, all of these hold:

- CONTROL.ENABLE is 1;
- no walk is running: the previous walk's last set point was written in cycle
  c or earlier;
- the frame that the new walk will write is neither streaming nor waiting to
  stream;
- no table load is open.

Otherwise the strobe is refused and REFUSED counts it. Every strobe, accepted
or refused, ends the update that the port was collecting:

- A record packet that is open at the strobe (its header came before cycle c
  and its ``mover_last`` has not) is discarded.
- A beat transferred in cycle c, or later, belongs to the next update.
- Only an accepted strobe hands the collected set to the walk. The set that
  the port writes next has all its valid bits cleared, so the movers must be
  sent again after every strobe, refused or not.

An open table load is not cut by a strobe.

Walk
~~~~

An accepted strobe starts a walk over the set that was just collected. The
first walk after a core reset writes frame 0, and each later accepted walk the
other frame. The walk visits the blocks in the order b = 0 to 255. With 16
lanes a tile is a whole block. With 8 lanes it visits the block's rows j = 0
and 1, then rows 2 and 3, as two tiles. For each tile it issues one slot for
every valid mover whose footprint holds a coil of the tile, in ascending mover
index, or one empty slot when there is none. One slot is issued in every cycle.
A walk of S slots writes its last set point in cycle c + S + 20, where c is the
cycle in which the strobe was at the pin, and LATENCY then reads S + 20.

For example, 32 movers that all cover the same 3 x 3 blocks give
S = 32 x 9 + 247 = 535 and a latency of 555 cycles at 16 lanes. With 8 lanes
the same movers cover 15 tiles, S = 32 x 15 + 497 = 977 and the latency is
997 cycles.

The walk is never stalled. When its last set point is written, its frame waits
to stream, and streams as soon as the set-point port has finished the frame
before it: its first beat is offered (``setpoint_valid`` at 1) in the fifth
cycle after the later of the walk's last write and the last transfer of the
frame before it, if any.

Table loads
~~~~~~~~~~~

A table load is decided at its header, in the cycle after the header is at the
pin. It is taken when CONTROL.ENABLE is 0 and no walk is running; otherwise it
is discarded. A taken load writes one entry per beat. It is open, for the
strobe rule and STATUS bit 1, from the second cycle after its header through
the cycle after its ``mover_last``, or after its count-th beat if that beat has
no ``mover_last``.

Set-point port
--------------

The engine streams each finished frame once, in the order in which the walks
finished. ``setpoint_ready`` may stay low for any time; it stalls only the
stream, never the walk. A frame is busy from the cycle after its walk's last
write through the cycle in which its last beat is transferred. While a walk
writes set points, the stream may pause; the data are unaffected.

Register ring
-------------

Packets
~~~~~~~

The ring carries packets of exactly 7 bytes, one byte per ``ring_clk`` cycle
with ``ring_in_valid`` high throughout. ``ring_in_valid`` low ends a packet, so
packets are separated by at least one idle cycle.

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - hop count
   * - 1
     - command: bit 0 write (1) or read (0), bits 5:1 reserved (0),
       bit 6 error, bit 7 done
   * - 2
     - register address
   * - 3 to 6
     - data, least significant byte first

A node takes a whole packet, then sends one on ``ring_out_valid`` and
``ring_out_data``, 7 bytes in consecutive cycles:

- a packet with done set is sent on unchanged;
- a packet with done clear and a hop count other than 0 is sent on with the
  hop count less one;
- a packet with done clear and hop count 0 is for this node. The node performs
  the access and sends the packet on with done set, error set if the access
  failed, the read data (or, for a write, the data written) and the hop count
  unchanged.

A packet of any other length is dropped and not sent on. The node is busy from
the end of a packet that it takes to the cycle before the one in which its
seventh byte is on ``ring_out_data``; a packet whose first byte arrives while
it is busy is dropped whole. The ring's host has one packet on the ring at a
time. An answered packet carries error set to the access's outcome. A
successful read returns the register's value; a write, or any failed access,
returns the data as sent. The first byte of the answer to an access is sampled
7 ``ring_clk`` cycles after the request's last byte, and that of a forwarded
packet 3 cycles after it. An access with a reserved command bit set is
answered by the ring side 3 cycles after its last byte, and one that it refuses
because it sees the core in reset 3 to 7 cycles after it. When one core reset
meets the request, the answer can take up to 12 cycles. An access fails, and
does nothing, when a reserved command bit is set, the address is not in the
register map, a write goes to a read-only register, or the core is in reset or
leaves reset with the request pending.

Registers
~~~~~~~~~

Registers are 32 bits wide in the core domain. Counters are 16 bits, stop at
65,535, and are cleared by a write of any value.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - INFO
     - read
     - see contents
     - bits 7:0 coil lanes (8 or 16), bits 15:8 movers (32)
   * - 0x04
     - CONTROL
     - read, write
     - 0
     - bit 0 ENABLE
   * - 0x08
     - STATUS
     - read
     - 0
     - bit 0 walk running, from cycle c + 2 through the cycle of the walk's
       last write, c being the cycle of its strobe; bit 1 table load open
       (Table loads); bits 3:2 frame 0 and frame 1 busy (Set-point port)
   * - 0x08
     - STATUS, metal-fix and extended-life metal-fix revisions
     - read
     - 0
     - as above, and bit 4 REFUSED_SEEN (see below)
   * - 0x0C
     - UPDATES
     - read, write clears
     - 0
     - accepted strobes
   * - 0x10
     - REFUSED
     - read, write clears
     - 0
     - refused strobes
   * - 0x14
     - DISCARDED
     - read, write clears
     - 0
     - discarded mover packets
   * - 0x18
     - LATENCY
     - read
     - 0
     - cycles from strobe to last set point of the last walk, from the
       cycle after that walk's last write

Unused bits read as 0.

In the metal-fix and extended-life metal-fix revisions, STATUS bit 4,
REFUSED_SEEN, reads 1 once a strobe has been refused and until REFUSED is next
cleared, by a write or by the core reset, so that firmware can see a refusal
by polling STATUS alone. It reads 1 exactly when REFUSED is not 0: from the
first rising edge of ``clk`` after the cycle in which a strobe is refused,
which is the edge at which REFUSED counts it, until the edge that clears
REFUSED. A write to REFUSED in the cycle of a refusal leaves REFUSED at 1, by
the counters' rule, so REFUSED_SEEN stays 1. REFUSED stops at 65,535 and never
wraps to 0, so REFUSED_SEEN does not drop while refusals go on. Both revisions
have the same bit from the same RTL change. The base and extended-life
revisions read bit 4 as 0.

A read returns the register's value in the cycle in which the core performs the
access. UPDATES, REFUSED and DISCARDED count an event at the edge that ends
cycle c + 1, where c is the cycle of the strobe or beat that causes it (a cut
record at its strobe, a refused load at its header, a bad header or an early or
missing ``mover_last`` at that beat), so a read performed in cycle c + 2 or
later sees it, and one performed earlier does not. After a core reset, the
first strobe that is counted is one sampled at the fourth rising edge of
``clk`` at which ``rst_n`` is seen high. That edge raises ``mover_ready``,
which is first seen at 1 at the fifth. A strobe sampled at an earlier edge,
from edge 1 of the reset on, is lost with the reset and not counted. STATUS and
REFUSED are read by separate accesses, so a refusal between them can give
REFUSED_SEEN at 0 and then REFUSED above 0. REFUSED_SEEN at 1 followed by
REFUSED at 0 means that a clearing write or a core reset came between the two
reads. Firmware that must run on every revision reads REFUSED, which all
revisions have, since INFO does not tell the revisions apart.

Crossing
~~~~~~~~

An access crosses from the ring domain to the core by a four-phase request and
acknowledge. The request's address, data and direction are held while the
request is up. The ring side raises a request at the second rising edge of
``ring_clk`` after the one that samples its last byte, unless it sees the core
in reset or the acknowledge of an earlier request still up. The core performs
a request that it has caught exactly once, with its own address and data, even
if the ring side is reset meanwhile.

Edges of a core reset are counted as in section Resets, and H4 is the fourth
rising edge of ``clk`` at which ``rst_n`` is seen high. The ring side sees the
core in reset from the second rising edge of ``ring_clk`` after edge 3 to the
second after H4, so it may not see a reset that lasts less than one
``ring_clk`` cycle. A request is pending when the core leaves reset if it is up
at H4. The core answers a pending request with an error and does not perform
it, because its registers have already returned to their defaults. When the
ring side sees the core in reset, before or while it waits for the acknowledge,
it answers with an error itself. The core answers a request that was pending
when it left reset after 31 cycles, so that the ring side has taken any earlier
answer first. Two bounds set the lowest frequency of ``ring_clk``, 9 MHz
(section Ports). The ring side takes an answer at most two ``ring_clk`` cycles
after it first samples the acknowledge high, and after a core reset of the
shortest length the core can change the answer 36 cycles of ``clk`` (288 ns)
after edge 3, at which the acknowledge falls, at the earliest, which needs
``ring_clk`` above 6.94 MHz. The ring side's view of the reset lasts up to two
``ring_clk`` cycles after H4, and the core performs a request that its
synchronizer samples 29 cycles of ``clk`` (232 ns) after H4 or later, which
needs ``ring_clk`` above 8.62 MHz, so that a request that the ring side refuses
on that view never reaches the core.
An access that was performed just before a core reset may be answered either
way; the registers then hold their reset values. A counter that is cleared in
the cycle of an event reads 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 4 cycles of ``clk``, with ``clk`` running
     - both record sets, both frames, the walk, the stream, the port,
       every register and counter
     - SRAM contents, the ring node
   * - ``ring_rst_n``
     - 3 cycles of ``ring_clk``, with both clocks running
     - the ring node and its packet
     - every core register, a request that the core has caught

The core reset is synchronized to ``clk`` in both directions, so that no SRAM
sees a pin change between clock edges. Counting rising edges of ``clk``, with
edge 1 the first at which ``rst_n`` is seen low (at power-up, the first edge),
every SRAM enable is held low after edge 2, and the rest of the core is in
reset after edge 3. ``mover_ready`` and ``setpoint_valid`` are 0 at edge 4 and
at every later edge up to and including the third edge at which ``rst_n`` is
seen high. Before edge 4 they are undefined, and a beat transferred at edges 1
to 3 is lost with the reset. Outside reset ``mover_ready`` is 1, so the port
takes a beat in every cycle. After the core reset the mover port discards
every beat up to and including the first ``mover_last``, since it cannot know
whether a packet was open; it does not count them. A marker packet is the
usual way to end that discard.

A core reset ends the frame on the set-point port without ``setpoint_last``.
The coil-drive link must take the same ``rst_n`` and drop its partial frame, so
that the first beat after the reset is beat 0 of a frame.

The ring reset acts at once and is released through a synchronizer. After it,
the node ignores ``ring_in_valid`` until it has been low for one cycle, so the
first packet that can be taken has its first byte sampled at the fourth rising
edge of ``ring_clk`` at which ``ring_rst_n`` is seen high, or later, after
``ring_in_valid`` was sampled low at the third such edge or later. A packet cut
by the reset is dropped here, and a node downstream drops the truncated packet
for its wrong length. The ring side leaves reset waiting for the core's
acknowledge to fall.

In ``test_mode`` the reset synchronizers are bypassed, and each domain's
flip-flops are reset straight from its pin. While ``scan_en`` is 1 no SRAM is
enabled.
