Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. Rows 1 to 12 are the faults found
then. Rows 13 to 17 come from a second review of the reset and ring rules, and
their decisions are now in Interface. Testbench runs are named by their
``+test=`` argument, and layout runs by their records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 34 14

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Update N+1 arrives during walk N and moves mover 5 across a tile
       boundary. With one footprint set, walk N gives the new tiles pairs from
       the old record and drops the tiles that the mover left.
     - high
     - Two footprint and valid sets that swap with the record halves.
     - ``+test=workload``, ``+test=rules``
   * - 2
     - Mover 9 is sent in updates 1 and 2 but not in 3. Walk 3 still finds
       its record from update 1 in the half that it reads and drives its
       coils.
     - high
     - Every strobe clears the valid bits of the half that the port writes
       next.
     - ``+test=rules``
   * - 3
     - The next update's first header comes with the strobe, a packet pauses
       for 300 cycles, or a packet never ends. Deferring the swap to a packet
       boundary mixes two updates, adds the pause to the latency or stops the
       engine.
     - high
     - The swap is immediate, a beat in the strobe's cycle or later belongs
       to the next update, and an open record is discarded to ``mover_last``.
     - ``+test=rules``
   * - 4
     - A store macro in the upper row faces north, so its outputs are at
       least 383 um from read registers south of the block, with about
       0.8 mm of wire on a 0.064 pF output.
     - high
     - Both store rows face one channel that holds the read and write
       registers at the pins.
     - runs place-01 and place-02: the read registers are fenced into the
       channel in front of their macro
   * - 5
     - With s = 4i + j an 8-lane tile fills half of every 64-bit word, and
       with the byte masks tied high the next tile of the beat overwrites it.
     - medium
     - s = i + 4j, and the 8-lane walk takes the lower and upper half of each
       block in turn. The store holds the lower half's set points and writes
       the whole block with the upper half.
     - every testbench run at 8 lanes, and tests/tb_lanes.sh 16, which checks
       the same frames at 16 lanes
   * - 6
     - Enable is cleared during a walk and a table load follows while the walk
       still reads every bank, or enable is set during a load and a walk
       starts on a half-written table.
     - high
     - A load is decided at its header and taken only while disabled with no
       walk running, and strobes are refused while a load is open.
     - ``+test=table``, ``+test=rules``
   * - 7
     - The ring side is reset after the core has caught its request and
       clears address and data, so the core writes 0 to address 0. Or the
       core is reset alone after a write and repeats it on release.
     - high
     - Address, data and direction in flip-flops without reset, a caught
       request completes once, and a request pending when the core leaves
       reset is answered with an error.
     - ``+test=core_reset``, ``+test=ring_reset``, ``+test=resets``,
       ``+test=crossing``
   * - 8
     - The core is reset alone after beat 2 of a record, and on release the
       port takes beat 3 as a header, which can read as a table load.
     - high
     - After a core reset the port discards beats up to and including the
       first ``mover_last``, and every header is checked whole.
     - ``+test=core_reset``
   * - 9
     - A 0 shifted through a reset synchronizer clears its domain in mid-load,
       and scan flip-flops on the SRAM enables read and write at random during
       shift.
     - high
     - ``test_mode`` bypasses the synchronizers, and A_MEN is held low while
       ``scan_en`` is 1.
     - ``make scan-flush``: all 17 chains flushed on the placed and the routed
       netlist with every A_MEN low throughout
   * - 10
     - About 3,000 gather nets sit between 0.8 and 1.2 ns of transition, and
       SRAM input hold closes within a few picoseconds. The extended-life ECO
       would touch 2,200 to 4,900 instances against its limit of about 3,200.
     - high
     - The base repair margins keep both counts well under 3% of the
       instances, and every base run records them.
     - runs route-02 and route-10: 163 nets above 0.8 ns and 2 hold
       endpoints within 20 ps in route-02, 21 and 0 in route-10, against
       about 3,600 instances allowed
   * - 11
     - SRAM hold was taken from the 8 ps clock-slew row and is about 0.2 to
       0.3 ns short at the real slews. The read budget left out the register
       setup and the clock derate, and the tree builder ignores pin latencies.
     - medium
     - Budgets from the 0.2 to 0.35 ns rows. The macro clock pins are taken
       early from a higher level of the tree with at most 0.2 ns of slew, in
       a window of 1.05 to 1.45 ns that covers the inputs' hold without delay
       cells, and a delay cell never drives a macro pin.
     - runs route-02, route-05 and route-10: 12 of 24 macros within the first
       window of 0.6 to 0.8 ns and 3,969 hold buffers in route-02; 20 of 24
       within 1.05 to 1.45 ns, all 24 within 0.98 to 1.46 ns and 2,399 hold
       cells in route-10
   * - 12
     - The core was sized from the cell area before the clock tree, which
       gives about 61% once the tree and repair add 15 to 20%.
     - medium
     - Utilization is measured on the routed design, and the outline is set
       at RTL freeze from the first routed pass.
     - run route-01: 57.0% routed
   * - 13
     - An asynchronous core reset lands between clock edges and changes an
       SRAM address or enable while the macro is enabled, which can corrupt
       a table word.
     - high
     - The core reset is synchronized in assertion too, SRAM enables are held
       low one cycle before the rest of the core resets, and every SRAM pin
       comes from a flip-flop without reset.
     - ``+test=core_reset``, which resends an update after a reset during a
       walk and checks the exact frame, with resets of the minimum 4 cycles
   * - 14
     - A core reset in mid-frame leaves the coil-drive link counting beats of
       the cut frame, so every later frame is misaligned.
     - high
     - None in the block. The specification has the link take the same
       ``rst_n`` and drop its partial frame (Interface, section Resets, and
       Integration, section Resets).
     - ``+test=core_reset``
   * - 15
     - A refused strobe left the collected records valid, so a later walk
       could use records sent before it.
     - high
     - Every strobe ends the collected update and clears the write set, and a
       record header clears its mover's valid bit.
     - ``+test=rules``
   * - 16
     - With the engine disabled, a strobe and a table load could both be
       accepted, and the walk read a table that was being written.
     - high
     - A strobe needs ENABLE.
     - ``+test=table``, ``+test=rules``
   * - 17
     - A ring reset in mid-packet leaves the node counting bytes of the cut
       packet, so the packet boundary is lost for the packets after it.
     - high
     - ``ring_in_valid`` low ends a packet, packets are exactly 7 bytes and
       other lengths are dropped, and after reset the node ignores input until
       ``ring_in_valid`` has been low.
     - ``+test=ring_reset``

Reset tests
-----------

The requirements ask for each reset alone in mid-traffic, an access in the
first cycle after each reset ends, both resets at their minimum lengths alone
and together, a random start state, and a reset in each cycle of a transfer
between the clocks. The minimum lengths are those of Interface, section Resets:
4 cycles of ``clk`` for ``rst_n`` and 3 cycles of ``ring_clk`` for
``ring_rst_n``. Every reset that the runs below apply has exactly that length,
except where a longer one is named.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - requirement
     - run
     - how
   * - core reset alone in mid-traffic
     - ``+test=core_reset``, ``+test=resets``
     - ``core_reset`` resets the core inside a table load (5 cycles), a walk,
       a frame on the set-point port and a record, and checks the exact frame
       of the update that is sent again afterwards. ``resets`` places it at a
       random time while an update and register reads run.
   * - ring reset alone in mid-traffic
     - ``+test=ring_reset``, ``+test=resets``
     - ``ring_reset`` resets the ring in each ring cycle of a write and of a
       read and while a packet arrives, and checks that a cut packet is never
       performed and that a caught one lands once. ``resets`` places it at a
       random time during mover and register traffic.
   * - an access in the first cycle after the core reset ends
     - ``+test=core_reset``, ``+test=resets``, ``+test=random_start``
     - A marker is offered before ``mover_ready`` rises and must be taken at
       the first edge at which it is high. In ``random_start`` an update strobe
       comes with it, and REFUSED must then read 1.
   * - an access in the first cycle after the ring reset ends
     - ``+test=ring_reset``, ``+test=random_start``
     - A read whose first byte is sampled at the first edge that the node may
       take, 3 ring cycles after ``ring_rst_n`` rises, must be answered.
   * - both resets at their minimum lengths, alone and together
     - ``+test=resets``
     - Twelve trials in mid-traffic, four of each reset alone and four of both
       with up to 200 ns between them, then both together in each ring cycle
       of a register write. CONTROL must read 0 after both.
   * - random start state
     - ``+test=random_start``
     - The design starts from random values in every flip-flop and memory,
       runs unreset for a few cycles, and then takes both resets together.
       Every register must read its reset value, and two updates must give
       their exact frames after the table is loaded.
   * - a reset in each cycle of the register crossing
     - ``+test=crossing``, ``+test=ring_reset``, ``+test=core_reset``
     - ``crossing`` starts a reset in each of 94 ``clk`` cycles from the last
       byte of a request to past the end of its answer, with the two clocks
       in the same phase every time: the core reset in a write and in a read,
       the ring reset in a write, and both in a write. Each access must be
       answered once, or at most once when the ring is reset, with the data
       that Interface gives, and a refused write must not have been performed.
       ``ring_reset`` adds the ring reset in each ring cycle of an access, and
       ``core_reset`` sweeps the core reset across the request in 3.1 ns steps
       and checks that a pending request is answered with an error.

The sign-off testbench runs in Verilator, where ``random_start`` takes its
random values from the run's ``+verilator+rand+reset+2`` argument. The same
run also passes in the simulator with a two-state random start of the design,
for seeds 1 to 16.

A reset that is low from time 0 gives the simulator no falling edge. A
flip-flop with an asynchronous reset on a gated clock that is stopped then
keeps its random start value, which the silicon does not, because there the
reset acts on its level. In the simulator with a random two-state start, the
workload run failed this way for seeds 7 and 13. The set-point store's write
pipeline, clocked only during a walk, kept the pending tiles of its start
state, and the first frame came out wrong. ``random_start`` therefore holds both resets high for a few cycles
before it applies them.

Surviving mutants
-----------------

Two mutants of the sign-off draw change no output of the block, so no
testbench run can catch them. ``make mutant-proofs`` applies each as a patch to
a copy of the RTL, builds a sequential miter against the unchanged copy, and
proves it with ABC's sequential equivalence prover (``dprove``, without
retiming). Both sides start from zeros, as in the sign-off's own mutant
proofs. The core reset reaches every flip-flop on a clock edge, as given in
Interface, section Resets. Each proof also runs a related mutant that must end
in a counterexample. A time-out, an undecided proof or a tool error fails the
target, which CI runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - outputs compared
     - reason no output changes
     - bad input
   * - ``u_mover_port.state[2]`` stuck at 0
     - every output of ``mover_port`` at 8 lanes
     - DISCARD is the only state with bit 2 set. Without the bit it becomes
       FLUSH, which the state machine handles like DISCARD up to the last
       beat.
     - state[1] stuck at 0, counterexample in frame 4
   * - ``u_setpoint_store.read_memory`` without reset
     - store and streamer together, with clock gates as enables and
       ``scan_en`` held at 0. The set-point macros are cut out, with their
       read data free and their pins compared. The compared outputs are
       ``walk_done``, ``frame_busy``, the read request, grant and row, and the
       set-point port.
     - ``read_memory`` follows ``read_address``, which is in reset, so it is
       0 after the first clock edge of any reset. The data that it loads
       during a reset are never marked valid.
     - ``read_memory`` reset to 1, counterexample in frame 3

On the frozen RTL the four proofs take 18 s with two jobs. The second proof
holds only with ``scan_en`` at 0: with it free, the prover finds a difference
after 524 cycles, in scan mode, where Interface defines nothing at the ports.
The proofs do not cover a random start state, 16 lanes or the whole block;
that the store's read data feed only the streamer is read from the top level,
not proved.

Metal-fix revision
------------------

The metal-fix revision adds REFUSED_SEEN as bit 4 of STATUS (Interface,
section Registers). The bit is decoded from the REFUSED counter and reads 1
exactly while REFUSED is not 0, so no register is added. The revision is to be
made on the routed base by a metal-only ECO, which connects spare gates already
in the layout with Metal1 to Metal4, moves, adds and removes no cell, and
leaves Metal5, TopVia1 and TopMetal1 as they are. The spares stand in islands
of the kit's cells (inverters, NAND2 to NAND4, NOR2 to NOR4, AOI21, OAI21,
MUX2, a buffer, one sg13g2_sdfrbp_1 scan flip-flop, and a tie-high and a
tie-low cell that tie every spare input). The islands make up about 1% of the
instances and are spread so that every point of the standard-cell area lies
within about 150 um of one, with more beside the register bank, the ports and
the tile scheduler. The gates are dont_touch. The spare flip-flops take the
core clock tree, their reset is tied high and their data low, and they are
stitched into the chains by location.

The change and this first version of the spare-cell plan were reviewed before
the RTL patch was written, from Interface (sections Update strobe, Register
ring, Registers, Crossing and Resets), the plan and the description of the
change. Cell positions come from the routed base (route-13), and drive figures
from the kit's slow Liberty. The following cases hold without a fault. A
clearing write performed in the cycle of a refusal leaves REFUSED at 1, so bit
4 stays 1 by the counters' rule. A clearing write one cycle later clears both,
and only a read performed in between shows the refusal. A write to REFUSED
while it is 0 changes nothing. At 65,535 the counter stops and bit 4 stays 1
until the next clear. A ring reset leaves REFUSED and bit 4 as they are, and a
clearing write that it cuts is performed at most once, so firmware reads
REFUSED again. A core reset clears both, and because ENABLE is 0 after it, the
first strobe that the core counts afterwards is refused and sets bit 4, as
``random_start`` expects (section Reset tests). A spare flip-flop stitched into
a chain is shifted and captured like any other, so none is left off a chain.
In route-13 the register bank's counters, the held request address and
``ack_rdata[4]`` lie within about 270 x 120 um in the south-west region, so the
change itself is short once islands stand beside it. The rows below are the
faults and the unclear points. When they were written, nothing in the column
"covered by" had been run.

Rows M17 to M21 come from a later review of two changes: the extended-life
ECO, which now holds the clock nets and the islands' ties as special wiring
while it routes, with the check that compares the clock wiring with the base,
and the extended-life metal-fix revision. That review worked cases through
the scripts and their checks, the extended-life revisions of release 1.1 and
of the ECO with the nets held, and the extended-life metal-fix revision made
on release 1.1's extended-life revision as a stand-in start.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 34 14

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The fix connects spare gates already in the layout, but the signed-off
       base (route-13, Release 1.0 on commit c99a532) holds no spare cell.
       A metal-only change cannot be made on the layout that was released.
     - high
     - The base flow places the islands after global placement, and the base
       flow, its sign-off, the extended-life ECO and the release are run again.
       The metal-fix revision starts from that rebuilt base, and the figures
       that quote route-13 and release-01 are replaced by the new runs'.
     - a rebuilt base with its sign-off, equivalence proof and ``make
       release``, to be run
   * - M2
     - At 1% of 118,189 instances, about 1,180 cells make about 84 islands of
       the 14 listed cells. A greedy cover of route-13's placed logic on a
       10 um grid needs about 176 islands to bring every cell within 150 um
       in a straight line, and about 256 when the distance is taken along
       Metal1 to Metal4 around the macros, which block those layers. The
       121 um pair channels and the strips below the bank groups cost most.
       These counts are estimates.
     - medium
     - Reach is measured as routed distance on Metal1 to Metal4, and each
       pair channel and each region between macros gets its own islands.
       Either an island shrinks to about 5 cells at 1%, or the budget becomes
       about 2,500 to 3,600 cells (2.1 to 3.0%) and 33,000 to 48,000 um2,
       which raises utilization from 58.3% by 0.4 to 0.5 points.
     - the rebuilt base's placement (island count, longest routed distance to
       an island, utilization), to be run
   * - M3
     - The 11 gates of an island have 29 inputs, and the flip-flop's data and
       reset pins add 2. Shared between one tie-high and one tie-low net, one
       of the two nets drives at least 16 pins, against the fanout limit of 8
       that sign-off's electrical check holds on IHP.
     - medium
     - At most 8 inputs on a tie net, so four or five tie cells an island,
       placed beside the gates that they tie.
     - sign-off electrical on the rebuilt base, to be run
   * - M4
     - REFUSED not 0 is a 16-input OR, four NOR4 and a NAND4. STATUS was
       constant 0 at bit 4, so no decoded STATUS read can be counted on in
       the flat netlist, and the decode is built again from the held address
       and direction (``u_ring_node.req_addr``, ``req_write``): two NOR4 and
       a NAND4 that also takes address bit 3 and the OR. Joining the result
       into the data of ``ack_rdata[4]`` takes an inverter and a NAND2. That
       is 10 gates, six of them NOR4, where an island holds one NOR4, so the
       change draws on six islands, or on three or four with 12 to 14 gates
       when NOR2 and NOR3 share the inputs.
     - medium
     - The islands beside the register bank are sized from this change and
       from a change that needs a register (M9). Within 100 um of the
       counters they hold at least six NOR4, three NAND4, two NAND2, two
       AOI21 and four inverters.
     - the metal-fix ECO's list of the spares that it used, with their
       distances, to be run
   * - M5
     - ``ack_rdata`` is a register with an enable. It is loaded only in the
       cycle in which the core performs an access and is held while the
       acknowledge is up (Plan, section Crossings). If the term for bit 4 is
       joined after the enable's mux, at the D pin, bit 4 follows REFUSED
       while the answer is held, since the address stays at 0x08 until the
       request falls. A refusal or a clear while the ring side takes the
       answer then changes it under the ring side. Sign-off's crossing check
       does not judge data stability.
     - high
     - The term is joined into the data input of the enable's mux, so that it
       is taken only in the cycle of the access. The equivalence proof
       against the patched RTL rejects the other place.
     - equivalence of the metal-fix netlist with the patched RTL, and
       ``+test=refused_seen`` with a refusal and a clear while a STATUS answer
       is held, to be run
   * - M6
     - At the slow corner a NOR4 of strength 1 reaches 1.2 ns of output
       transition at about 0.044 pF, about 225 um of Metal3 at the flow's
       0.18 fF/um, and 0.8 ns at about 0.028 pF, about 137 um. From an island
       300 um away (0.058 pF) its output rises in about 1.5 ns. Two such legs
       on a path cost about 2 ns, more than twice the block's worst setup
       slack of +0.760 ns (signoff-04). A fix on a lane or scheduler path
       therefore cannot use far islands, although this change's path from
       the counter to ``ack_rdata`` has room.
     - medium
     - A stacked gate drives at most about 200 um, or 130 um in a revision
       held to 0.8 ns, and a longer leg takes the island's buffer. The
       metal-fix revision gets its own sign-off configuration with the base's
       limits.
     - sign-off slack and electrical on the metal-fix revision (runs, records
       metal-fix-01 and release-02)
   * - M7
     - Metal5 may not change, so no new wire can jump up to break a long run
       on a lower layer, and the islands hold no antenna diode. A new net of
       a few hundred microns on Metal2 or Metal3 into a spare gate's input
       has no repair under the metal-only rule.
     - medium
     - Each island holds one or two sg13g2_antennanp, unconnected until a
       fix needs one, and the metal fix's routes keep each lower-layer run
       short.
     - sign-off antenna and ``make antenna-strict-metal-fix`` on the metal-fix
       GDS (release-02); the diodes in the islands, to be done
   * - M8
     - The change names the metals that change and those that stay, but not
       the vias. Via4 joins Metal4 to the Metal5 stripes and signal wires, so
       a changed Via4 changes a mask above the fix. The chip fills the block
       (Integration, section Layout checks), and a refill of Metal5 would
       change that mask as well.
     - medium
     - The masks that may change are Metal1, Via1, Metal2, Via2, Metal3, Via3
       and Metal4. Every other mask is held, Cont, Via4 and the fill on Metal5
       and above included. The revision's sign-off configuration holds
       ``base_layers`` and the layers Via4, Metal5, TopVia1 and TopMetal1 in
       its frozen table, and Integration asks the chip to refill only Metal1
       to Metal4.
     - sign-off frozen check of the metal-fix revision (metal-fix-01,
       release-02)
   * - M9
     - A change that needs a register uses an island's flip-flop. Its reset
       pin is tied high, so a register that the core reset must clear needs
       a wire from a leaf of the core reset tree, whose recovery path was the
       worst setup path of signoff-03. Its clock comes from whichever leaf the
       tree gave it, and at the slow corner the leaves spread over 0.687 ns
       (signoff-04). A spare flip-flop beside registers on a gated branch can
       then miss hold against them, and no hold cell can be added. A register
       that holds its value also needs the island's only MUX2 or AOI21.
     - medium
     - Each spare flip-flop takes the clock branch of the nearest registers,
       each island keeps an inverter pair for hold, and the reset tree's
       leaves near the register bank keep room for one more load. Scan needs
       nothing more, since the flip-flop is already in its chain.
     - a trial ECO on the rebuilt base that makes REFUSED_SEEN a register set
       by a refusal and cleared by a write to REFUSED, with sign-off slack and
       the scan flush, to be run
   * - M10
     - Every spare flip-flop is clocked by ``clk``. A fix in the ring node
       that needs a register would move one to ``ring_clk`` and leave it in a
       core chain, and no chain may cross a domain (Plan, section Scan and
       clock gating).
     - low
     - Two spare flip-flops on ``ring_clk`` beside the ring node, stitched
       into chain 16.
     - the scan flush on the rebuilt base, to be run
   * - M11
     - An unused spare gate has tied inputs and no load, so none of its
       stuck-at faults can be detected. With the flip-flop's tied data and
       reset and the tie cells, that is about 90 faults an island and 16,000
       to 23,000 for 176 to 256 islands. The block has no fault count, so the
       loss shows nowhere.
     - low
     - A fault count of the block lists the spares' faults as tied and
       untestable. A spare that a fix uses becomes testable through the scan
       flip-flops around it.
     - ``make spare-faults`` on the rebuilt base, a count of the faults on
       the spares' pins; ``make fault-coverage``, the fault simulation of
       the block (runs, record faults-01), test generation on the faults
       that it leaves (runs, record faults-02) and a reset capture for the
       flip-flop resets (runs, record faults-03)
   * - M12
     - Update strobe says that a strobe that fails a condition is refused and
       counted, and ENABLE is 0 in reset. A strobe while the core is in reset
       is neither accepted nor counted, because every counter is held clear,
       and the specification says neither that nor at which edge after
       ``rst_n`` rises a strobe is first counted. ``random_start`` expects a
       strobe at the first edge at which ``mover_ready`` is high to be
       counted. Firmware that polls bit 4 cannot tell a strobe lost in reset
       from none.
     - medium
     - Update strobe gives the last edge after ``rst_n`` rises at which a
       strobe is ignored without a count, taken from the RTL, and says that
       the next one is refused for ENABLE = 0 and counted, so bit 4 reads 1
       from the edge after its cycle.
     - ``+test=refused_seen`` with a strobe at each edge from the first at
       which ``rst_n`` is seen low to the fifth at which it is seen high
       (``make metal-fix-bench``)
   * - M13
     - Register ring says only that a read returns the register's value. The
       answer is loaded in the cycle in which the core performs the access,
       which the ring side cannot see. A strobe at the pin in cycle c is
       counted at the edge that ends cycle c + 1, so a read performed in
       c + 1 or earlier returns bit 4 as 0 and one performed in c + 2 or later
       returns 1. Firmware that looks for a refusal soon after a strobe has no
       rule to wait by.
     - low
     - Register ring says that a read returns the register's value in the
       cycle in which the core performs it, and Registers gives c + 2 as the
       first such cycle that shows a refusal of a strobe at the pin in cycle
       c.
     - ``+test=refused_seen`` with a STATUS read performed in each cycle from
       c - 1 to c + 3, to be run
   * - M14
     - STATUS and REFUSED are two accesses some microseconds apart. Bit 4 at
       0 and then REFUSED above 0 follows from a refusal between them. Bit 4
       at 1 and then REFUSED at 0 follows only from a clearing write or a core
       reset between them, and with one host on the ring the write can only
       be the host's own. The specification says neither, and firmware can
       take such a pair for a fault.
     - low
     - Registers says that the two registers are read in different cycles,
       names the pairs that can occur and their causes, and gives ENABLE read
       as 0, where firmware had set it, as the sign of a core reset between
       the reads.
     - ``+test=refused_seen`` with a refusal and a core reset between the two
       reads, to be run
   * - M15
     - The base and extended-life revisions read bit 4 as 0, which in the
       metal-fix revision means that no strobe was refused. INFO holds only
       the lane and mover counts, so firmware cannot tell which revision it
       runs on, and firmware that polls bit 4 misses every refusal on the
       other two.
     - medium
     - INFO bit 16 reads 1 in the metal-fix revision, for about four more
       spare gates that share the address decode of M4. Otherwise Registers
       tells firmware to read REFUSED, which every revision has, wherever it
       cannot learn the revision from the chip.
     - ``+test=refused_seen`` reads INFO, and a base run reads STATUS bit 4
       and INFO bit 16 as 0 after a refusal, to be run
   * - M16
     - The fix is made on the base only, so the extended-life revision has no
       REFUSED_SEEN, and Interface does not say whether a part with both is
       planned. On the extended-life database the same fix would be a second
       ECO after the timing ECO, held to 0.8 ns and 60 ps, where a stacked
       gate of strength 1 drives at most about 137 um.
     - medium
     - The plan names the revisions that are delivered. A part with both
       changes, if one is planned, gets its metal ECO on the extended-life
       database, with that revision's limits and a sign-off configuration of
       its own.
     - the Plan's list of revisions (section Revisions); the later part's ECO
       and sign-off, to be run
   * - M17
     - While the extended-life ECO routes, every clock net is special wiring,
       which carries no non-default rule. 89 clock nets, the roots, trunks and
       SRAM clock taps among them, were built with CTS_NDR_0, which asks
       0.56 um of spacing on Metal2 and Metal4 and 0.44 um on Metal3 and
       Metal5. The router then keeps only the layer's 0.21 um from them. In
       the revision that the ECO now builds (routed DEF 16f9df42...), read
       against the base's DEF, 38 new wire pieces of 21 signal nets run 0.215
       to 0.22 um from 19 of those clock nets over about 2.3 mm, 533 um of it
       beside ``memory_clock_tap_836911``. The base and release 1.1's
       revision have none. The clock wiring itself is unchanged, so the
       clock-wiring check passes, and sign-off's routing check reads only the
       technology rules. The metal-fix routing holds every net in the same
       way.
     - medium
     - While a net with a non-default rule is held, each of its wires outside
       the tapers at its pins is also covered by a routing obstruction as
       wide as the rule's spacing requires, and the obstructions are removed
       with the special wiring. The revision checks gain a check that fails
       when another net's wire lies nearer to such a wire than its rule
       allows.
     - two attempts in the ECO (runs, record eco-03): blockages around the
       wires left 1,242 shorts with the held nets' own wires, and the grown
       shapes as the held nets' own special wires left 16 violations with
       their vias and the supply straps; neither is in the revision. A third
       (runs, record eco-05) leaves the 89 nets with the rule unheld, as
       ordinary nets that carry it, and holds the rest: the spacing check
       passes on both extended-life revisions and runs in ``make
       eco-checks`` and ``make metal-fix-checks`` (outcome below)
   * - M18
     - A held clock wire takes the only free track beside a new buffer's pin.
       The router may not move it, so it leaves a short or a spacing
       violation, and the ECO lists the count among its misses, as it lists a
       clock net whose wiring changed. ``make eco`` only prints the misses
       and ``make eco-checks`` does not read them, so CI passes, and the
       extended-life metal-fix revision is then built on that layout. Only
       sign-off's routing check, which runs outside CI, would find the
       violation.
     - medium
     - ``make eco-checks`` fails when the ECO's list of misses is missing or
       not empty, as ``make metal-fix-checks`` does for the metal-fix ECO.
     - ``make eco-checks``, seen to fail on an ECO folder whose record
       lists 1,242 router violations (runs, record eco-03)
   * - M19
     - The nets are held only after the incremental global route has ended
       its session. That step reroutes the nets around its congestion and
       takes off parts of their wires, 108 nets in the first round on base
       1.1. A clock net among them would be held as the part that is left,
       and the router would leave it open. One that lost all of its wire
       would not be held at all and would be routed again. Either way the
       ECO can only list the net as a miss at its end. In both runs on base
       1.1 no clock net was among the 108.
     - low
     - The nets are held before the incremental global route ends its
       session, so that it skips them and takes nothing off their wiring.
     - ``make eco`` with the hold moved, which must leave 0 of 5,454 clock
       nets changed and pass ``make eco-checks``; run as a trial (runs,
       record eco-04), and in the ECO since record eco-05
   * - M20
     - The ECO now also holds the islands' ties, but no check looks at their
       wiring, since the spare check compares pins only. In release 1.1's
       extended-life revision the router had rerouted the ties
       ``spare_grid_010_low_0`` and ``spare_grid_065_low_1``, and the spare
       check passed.
     - low
     - The spare check also compares the wiring of every net of spares alone
       with the start, shape for shape, as the clock-wiring check does.
     - a test case with one tie wire moved, and the check on release 1.1's
       extended-life revision, which must fail on those two ties, to be run
   * - M21
     - A group's NOR4 is joined in its own island only when it stands more
       than the reach of 130 um from the NOR4 nearest the bits. The net that
       the reach should bound runs to the OR, whose spare is chosen later as
       the free one nearest to the middle of its inputs, and the gates after
       the OR have no reach at all. spare_register_bank_1 holds one NAND3.
       If it is taken, the OR of three inputs goes to another island, and
       the two near groups' NOR4 drive the whole way. Nets of 168 and 173 um
       from such a NOR4 read 0.878 and 0.886 ns in run emf-01a. The kit's
       slow NOR4 of strength 1 reaches 0.8 ns at about 0.028 pF, which leaves
       about 25 fF of wire beside the OR's input. That is about 125 um at
       the flow's 0.18 fF/um with the slow corner's 12%, or about 150 um at
       the 0.165 fF/um of the nets of emf-01a, so 130 um in a straight line
       leaves no room for a detour.
     - low
     - The OR's spare is chosen first. Every stacked gate of the patch whose
       farthest load lies beyond the reach, the OR included, is carried by
       its island's buffer, and the reach is about 110 um in a straight
       line.
     - a trial of the ECO on the extended-life revision with the NAND3 of
       spare_register_bank_1 taken, which must end without a miss (runs,
       record extended-metal-fix-02)

Outcome of the rows. M1: base 1.1 carries the islands, and the metal fix is
made on it (runs, record metal-fix-01). M2: reach is taken in a straight
line, as the requirements state it, and base 1.1 has 171 islands of 1,970
cells (1.6%) with every row point within 150 um (runs, record spares-01). M3:
every tie cell drives at most 8 inputs (Plan, section Spare cells and
decoupling). M4: the fix took seven spares of the two register-bank islands,
which hold two NOR4 and two NAND4 each. M5: the term is taken only in the
cycle of the access, and the equivalence checker proved the revision's
routed netlist equal to the patched RTL (metal-fix-01). M6: the new gates
stand 43 to 205 um from the middle of their inputs, the worst new net reaches
0.909 ns, and sign-off's slack (39 of 39) and electrical (19 of 19) checks
pass on the revision (metal-fix-01, release-02). M7: sign-off's antenna
check and the router's find no violation on the revision, and the strict
antenna deck's result is in release-02; the islands still hold no antenna
diode, so a longer fix has no repair, and the row stays open. M8: Via4 joins
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 in the revision's frozen
layers, and sign-off's frozen check passes 12 of 12 items with only Metal1
to Metal4 and Via1 to Via3 changed (metal-fix-01). M11: ``make
spare-faults`` counts the stuck-at faults on cell pins of the routed
netlist; the unused spares hold 9,836 of 799,984 (1.23%), which no test can
reach, and the spare flip-flops' 1,392 on their chain pins stay testable.
``make fault-coverage`` then simulated the same 799,984 faults in
full-scan capture with 1,048,576 random patterns, memory outputs unknown
(runs, record faults-01): 599,425 are detected by the capture patterns and
136,943 on the clock tree and the scan path are credited to the scan flush,
93.19% of the 790,148 outside the unused spares. Test generation with a SAT
solver then took the faults left, under the same capture model (runs, record
faults-02). Its 2,201 patterns, confirmed by the simulator, detect 18,653
more, which gives 95.55%. It shows 10,706 untestable in one capture because
memory outputs are unknown or memory inputs are not observed, and 10,225
redundant under the capture model, and it aborts none. A reset capture
then asserts both resets between load and unload with the clocks stopped
(runs, record faults-03). Its 64 patterns detect all 747 resets that come
from a port and 368 faults on the two reset trees, which gives 95.70%. The
other 13,043 of the 13,790 resets stuck inactive are tied high, on flip-flops
without a reset, and the reset capture shows them redundant, as it does
their 4,523 ties and 16 other faults. M12 to M14: Interface, section Registers, now
gives the cycle at which a read sees a refusal, the first counted strobe
after a core reset and the pairs that a STATUS and a REFUSED read can show;
``+test=refused_seen`` covers reads and clearing writes stepped one cycle at
a time around a refusal and core resets around it, and a strobe at each edge
of a minimum core reset, from the first that sees ``rst_n`` low to the fifth
that sees it high. Its first version read "counted from the edge at which
``mover_ready`` first rises" as the first edge at which ``mover_ready`` is
seen high and failed at the fourth edge that sees ``rst_n`` high, where the
RTL counts the strobe as that edge raises ``mover_ready``. As the row's fix
says, the edge is taken from the RTL: Interface, section Registers, now
names the fourth edge, and the run passes with 2 of the 9 edges counted. M15: INFO is unchanged, and Interface tells firmware that must run on
every revision to read REFUSED. M9: a trial ECO on a copy of base 1.1 (runs, record spare-register-01)
made REFUSED_SEEN a register from the spare flip-flop
spare_register_bank_1_sdfrbpq_1 and four gates of its island, with no MUX2
or AOI21, since the next state is a refusal or the register held without a
clear. Its reset comes from the core reset leaf net28540 (6 of 8 loads), and
its ungated clock leaf is the one that the tree gave it. At the fast corner
its clock lies within -0.013 to +0.044 ns of the registers that it reads and
feeds, and hold is +0.212 ns or more with no hold cell; at the slow corner
setup is +3.796 ns and recovery +4.728 ns. Sign-off's frozen, slack, clocks
and electrical checks pass on it, the equivalence checker proved it equal to
its patched RTL, and the scan flush kept the flip-flop in its chain. The trial
is not delivered, and the base still keeps no spare load on its reset leaves
(11 of the 20 near the register bank drive 8), so that part of the row's fix
stays open. M16: the part with both changes is the fourth revision of release
1.2, the extended-life metal-fix revision. The metal-fix ECO makes it on a
copy of the extended-life revision's routed database with a reach of 130 um,
and it has a sign-off configuration of its own with the extended-life limits,
whose frozen check starts from the extended-life revision. On release 1.1's
extended-life revision as a stand-in start the patch without a reach left two
new nets at 0.878 and 0.886 ns (run emf-01a). Made again on the extended-life
revision of release 1.2, whose routing holds the clock nets, its worst new net
reaches 0.265 ns and its worst rerouted net 0.507 ns against 0.8 ns, hold
with 60 ps of uncertainty is +0.053 ns at the fast corner, the clock-wiring
comparison with the base passes, and the release run signs it off (runs,
records extended-metal-fix-01 and release-03). M18: ``make eco-checks`` now
fails on the ECO's misses. M17: ``make rule-spacing`` runs the spacing check
that the row asks for (eco/check_rule_spacing.py, with tests that fail on a
wire and on a via of another net nearer than the rule's spacing). On
release 1.2's extended-life revision (16f9df42...) it fails: 39 wire pieces
and 52 vias of 21 nets stand 0.210 to 0.550 um from 20 of the 89 nets with
the rule, over 2,290 um of parallel run, and none of these pairs is in the
base. 38 of the wire pieces face a clock wire at 0.215 or 0.220 um, beside
19 clock nets, 533 um of it beside ``memory_clock_tap_836911``, as the row
states. The extended-life metal-fix revision has the same shapes and adds
none. The base, the metal-fix revision and release 1.1's extended-life
revision pass. A third attempt keeps the 89 nets with the rule out of the
held set, as ordinary nets that carry the rule while the changes route, so
that the router keeps the rule's spacing from them; the other clock nets
and the ties stay held, and each clock net is still compared with the base
shape for shape. The remade extended-life revision (routed DEF 64875994...)
has 0 of 5,454 clock nets changed and no shape nearer than the rule's
spacing, and so has the extended-life metal-fix revision made on it (runs,
records eco-05 and extended-metal-fix-03). ``make eco-checks`` and ``make
metal-fix-checks`` run the spacing check. M20: eco/check_revision.py has a check
``spare_wiring``, which ``make eco-checks`` runs, and which compares every
net of spares alone with the start shape for shape. Run with ``make
eco-checks`` in the working build on release 1.2's extended-life DEF
(16f9df42..., the same as release-03's), it passes with 550 nets and 10,489
shapes unchanged. On release 1.1's extended-life DEF (be53edfe...) it fails
on the two ties of the row, ``spare_grid_010_low_0`` (14 shapes only in the
start, 11 only in the revision) and ``spare_grid_065_low_1`` (1 and 3), while
the spare check passes there. Its tests fail on a tie wire moved, a tie via
added and a tie net missing. The extended-life metal-fix revision leaves it
out against the base, as it leaves out the spare check, since it uses
spares; its metal-fix wiring check against the extended-life revision fails
on any net rerouted with unchanged pins. M7, M9 (the reset leaves) and M10
are open. M19: a trial with the
hold moved ahead of the end of the global router's session (runs, record
eco-04) left 0 of 5,454 clock nets changed and no miss, and passed ``make
eco-checks``. The ECO holds the nets there since record eco-05, whose run
made the same change with the rule's nets unheld. M21: with the NAND3 taken, the scripts of release 1.2
put the OR in spare_register_bank_0 and left new nets of 170 and 188 um at
0.907 and 0.999 ns, and ``make extended-metal-fix-checks`` failed (runs,
record extended-metal-fix-02). The ECO now chooses the OR's spare first,
measures the reach of 110 um from it, and carries every nand or nor of the
patch with a load beyond the reach by a buffer. On the same case the OR takes
spare_register_bank_0_nand3_0, the groups of spare_register_bank_1 are joined
and carried to it, the worst new net reads 0.241 ns, and the checks, the
equivalence proof and the scan flush pass. On the revision as it is, the
changed ECO gives release 1.2's extended-life metal-fix layout bit for bit,
and the metal-fix revision on the base is unchanged. No sign-off run was
made on the trial.
