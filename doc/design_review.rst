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
