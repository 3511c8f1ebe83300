Integration
===========

The coil commutation engine is delivered as one hard block,
``commutation_engine``, with a rectangular outline of about 1.6:1 (the
measured outline is in the LEF view). Its two wide valid/ready ports face the
coil-drive link on the south edge, and the update strobe, the register ring,
the clocks, the resets and the test pins enter on the west edge. It comes in
four revisions (section Revisions), all with the same outline, pins and
supply pins. Port behaviour is specified in Interface and the implementation
in Plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - func
     - shift
     - source
   * - ``clk``
     - 125 MHz (8 ns)
     - 25 MHz (40 ns)
     - the chip's core clock, shared by the coil-drive link and the motion
       processor's side of the mover port
   * - ``ring_clk``
     - 20 MHz (50 ns) at most, 9 MHz at least
     - 25 MHz (40 ns)
     - the register ring's clock

``update_strobe`` and both wide ports are synchronous to ``clk``. The block
assumes 3.6 ns of the cycle outside it on the mover port, because that path
crosses the link's spine, and 3.2 ns on the strobe and the set-point port
(Plan, section Port budgets). The chip must meet those figures at the block's
pins.

``ring_clk`` is treated as asynchronous to ``clk`` and may come from any source
that keeps it between 9 and 20 MHz; the lower limit lets the ring side take an
answer before the core can replace it after a core reset, and keeps the core
from performing an access that the ring side refuses while it sees the core in
reset (Interface, section Crossing). If the chip derives it by division, the
divided clock itself is brought to the pin, and the ring's other nodes are
clocked by the same clock. The ring ports assume 20 ns of the ring cycle
outside the block.

In shift mode both clock pins carry the test clock.

The insertion delay of each clock inside the block is given by the Liberty
views as the clock-tree arcs of its pin (min_clock_tree_path and
max_clock_tree_path), and reports/func_CORNER_clocks.rpt lists the earliest and
the latest arrival with the pins that set them. The earliest arrival of ``clk``
is at the SRAM clock pins, which the tree clocks ahead of the registers (Plan,
section SRAM timing). The port figures above count from the mean arrival of the
clock at the block's registers, which the delivered constraints give as the
reference pin of each port delay. The chip's own registers on these ports are
therefore best clocked at about that latency after the block's clock pin. The
arcs of the Liberty views are measured from the clock pin, so timing with them
accounts for the latency.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - minimum length
     - shared with
   * - ``rst_n``
     - 4 cycles of ``clk``, with ``clk`` running
     - the coil-drive link, which must take the same reset
   * - ``ring_rst_n``
     - 3 cycles of ``ring_clk``, with both clocks running
     - the ring's other nodes, as the chip chooses

Both resets may be asserted and released at any time, since the block
synchronizes them itself. A core reset ends a frame on the set-point port
without ``setpoint_last``. The coil-drive link must therefore be reset by the
same ``rst_n`` and drop its partial frame, so that the first beat after the
reset is beat 0 of a frame. The motion processor should send a marker packet
after a core reset, since the mover port discards beats up to the first
``mover_last``. Interface, section Resets, gives the full behaviour.

In shift mode the chip holds both resets inactive and drives ``test_mode``
to 1, which bypasses the block's reset synchronizers. The reset capture also
needs the chip to assert both resets between load and unload, with
``test_mode`` at 1 and both clocks stopped, and to release them at least one
shift period before the first unload edge (runs, record faults-03).

Pins
----

Signal pins are on Metal2 along the south edge and on Metal3 along the west
edge. Exact positions are in the LEF view. Within each bus, bit 0 comes first
in the order of the tables below.

.. list-table:: South edge, from west to east
   :header-rows: 1

   * - pins
     - direction
     - width
   * - ``mover_valid``
     - in
     - 1
   * - ``mover_ready``
     - out
     - 1
   * - ``mover_last``
     - in
     - 1
   * - ``mover_data``
     - in
     - 64
   * - ``setpoint_valid``
     - out
     - 1
   * - ``setpoint_ready``
     - in
     - 1
   * - ``setpoint_last``
     - out
     - 1
   * - ``setpoint_data``
     - out
     - 256

This is the coil-drive link's order, which was fixed first because the link
owns the channel along this edge. The mover port pins stand 4.80 um apart
below the block's south-west region. The set-point port pins stand 6.24 um
apart, centred on the block, below the set-point store.

.. list-table:: West edge, from north to south
   :header-rows: 1

   * - pins
     - direction
     - width
   * - ``clk``
     - in
     - 1
   * - ``rst_n``
     - in
     - 1
   * - ``update_strobe``
     - in
     - 1
   * - ``ring_clk``
     - in
     - 1
   * - ``ring_rst_n``
     - in
     - 1
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
   * - ``scan_in``
     - in
     - 17
   * - ``scan_out``
     - out
     - 17

The west pins stand 4.62 um apart on Metal3 in the lowest 306 um of the edge, because
the field-table macros stand against the rest of it. In functional mode
``scan_en`` and ``test_mode`` are tied to 0 and ``scan_in`` may be left at 0.
Chains 0 to 15 shift on ``clk`` and chain 16 on ``ring_clk``.

Register ring
-------------

Ring packets are addressed by hop count, so the block has no identifier. The
chip decides where the block stands on the ring. A packet for the block leaves
the host with a hop count equal to the number of nodes between the host and
the block, so the first node after the host is reached with 0. Each node
forwards a packet only after it has taken all 7 bytes, so every node on the
loop adds at least 7 cycles of ``ring_clk`` to a packet's round trip. The host
must keep one packet on the ring at a time (Interface, section Register ring).

Power
-----

The block's supply pins, VDD and VSS, are its vertical TopMetal1 stripes.
TopMetal2 is left free over the whole block, so the chip's grid can run on
TopMetal2 and connect to the TopMetal1 pins with vias along their length. The
SRAM array supply is joined to VDD inside the block.

The specification allows 3% static IR drop per rail in total, and the drops of
the block and of the chip add. The block's share is measured from its
TopMetal1 pins to the cells and macros, and the figure of each routed pass is
in runs/. The chip must keep its own drop, from its supply pads to the block's
TopMetal1 pins, within 3% less the block's figure, so that the two together
stay within 3%. In release-04 the block's worst rail dropped 4.20 mV (0.35%)
in the base and metal-fix revisions and 4.19 mV in the two extended-life
revisions, which leaves the chip 2.65%. Sign-off's locked limits give the
block the whole 3%, so the split is for the chip to keep.

Layout checks
-------------

Each revision's GDS, with the memories' layouts merged in, passed sign-off's
LVS and its DRC with the kit's main rules in release-04. The memories are
black boxes to both decks. The router's and sign-off's antenna checks pass,
and the kit's antenna deck made strict (``make antenna-strict``, in which a
diode that only a higher metal joins earns no credit) found no marker on any
revision (runs antenna-01, release-02 and release-03). A release run of a
block of this size leaves out the kit's extra DRC rules. Run on each GDS on
its own, they found no marker on any of the four revisions of release 1.2
(run release-03). In release 1.3 the base and metal-fix layouts are release
1.2's, and on the two remade extended-life layouts the extra rules also found
no marker (run release-04).

The block carries no metal fill, and its density has not been checked. Fill
and the density rules are left to the chip: the kit's fill script fills
inside a seal ring, that is on the chip, and the kit's density rules count
each layer's coverage over the whole chip and in local windows. The chip's
fill has to treat the block's GDS as its own layout and fill the free area of
each layer inside the block's outline, so that the windows there meet the
rules too.

Hand-off views
--------------

``make handoff`` builds the views of the four revisions and places them
under build/handoff, in base/, extended_life/, metal_fix/ and
extended_life_metal_fix/. Every view is
made from the revision's routed database, and the parasitics are those that
sign-off extracted from it, so ``make signoff`` (or ``make release``) comes
first. ``make handoff-base``, ``handoff-extended_life``,
``handoff-metal_fix`` and ``handoff-extended_life_metal_fix`` build one
revision. The folders are make variables (HANDOFF_BASE_DIR, HANDOFF_ECO_DIR,
HANDOFF_METAL_FIX_DIR, HANDOFF_EXTENDED_METAL_FIX_DIR, HANDOFF_SIGNOFF_DIR and
HANDOFF_DIR), so the same recipe serves any copy of
the databases. The recipe takes the DEF that the revision's sign-off
configuration names and that sign-off read, and stops if either differs.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - commutation_engine.gds
     - the flow's merged layout with the SRAM macros
   * - LEF
     - commutation_engine.lef
     - outline, pins with their antenna data, supply pins, and obstructions
       over the whole outline on Metal1 to TopMetal1
   * - Liberty
     - commutation_engine_slow.lib, commutation_engine_typ.lib,
       commutation_engine_fast.lib
     - timing model of the functional mode at each corner
   * - netlist
     - commutation_engine.v
     - routed netlist with the scan chains, without fill cells
   * - SPEF
     - commutation_engine_slow.spef, commutation_engine_typ.spef,
       commutation_engine_fast.spef
     - sign-off's extracted parasitics at each corner
   * - SDC
     - commutation_engine_func.sdc, commutation_engine_shift.sdc
     - constraints of each mode as the timer read them, with the port delays
       resolved
   * - timing reports
     - reports/MODE_CORNER_setup.rpt, reports/MODE_CORNER_hold.rpt,
       reports/MODE_CORNER_clocks.rpt
     - worst slack, total negative slack and the ten worst paths of each path
       group, and clock latency and skew, for each mode and corner
   * - manifest
     - manifest.sha256
     - SHA-256 checksum of every other file, verified by
       ``sha256sum --check manifest.sha256`` in the folder

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - memories
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

The SPEF of each corner is the file that sign-off extracted from the same
routed layout and timed that corner with. Before copying it, ``make handoff``
compares the SHA-256 checksum of the revision's DEF with the one that
sign-off's report lists for the layout that it read, and stops if they differ,
so that views are never made from parasitics of another layout. The timing
reports of the hand-off are therefore timed on sign-off's parasitics, with the
committed constraints of the revision.

Each Liberty view is written in a session that holds only its own corner, so
that no other corner's delays enter it. The memories are read from the flow's
run-time copies of their Liberty, which give the output load limit in
picofarads. The views are timed with the constraints of the functional mode,
less set_driving_cell, because a driving cell on a clock pin would be counted
into every arc. That mode holds ``scan_en`` and ``test_mode`` at 0, so the
views have no arcs for them, and shift mode is timed on the netlist with the
SPEF and the shift constraints. The setup and hold arcs include the block's 5%
derate for on-chip variation, while the clock-to-output and clock-tree arcs
carry none. The chip may derate the block's delay arcs as it derates its own
cells, but not its check arcs. The exceptions between ``clk`` and ``ring_clk``
lie inside the block and are left out of the views, which can only make them
tighter.

The outline, pins and obstructions of the revisions' LEF views are the
same, so the chip's floorplan does not depend on the revision. Only the pins'
antenna figures can differ, where the ECO has rerouted a port's net or added a
cell on it. The timing views and the netlist differ, and the chip is timed with
the views of the revision that it builds.

``make handoff`` passes a revision only when its manifest verifies and the
views of each corner pass these checks in OpenSTA:

- the Liberty view marks ``clk`` and ``ring_clk`` as clocks, and every other
  pin but ``scan_en`` and ``test_mode`` is timed against one of them,
- the LEF holds every port of the netlist with a shape, VDD and VSS, and
  obstructions on Metal1 to Metal5,
- every driver with a load has parasitics in the SPEF,
- both SDCs read on the netlist without a warning.

Build targets
-------------

Every result goes to build/, which is never committed. A stage is redone only
when the content of its inputs changes. Python must import pytest. Where the
first ``python3`` on the path cannot, make is given one that can, as in ``make
release PYTHON=/usr/bin/python3``, and .ci/run installs Debian's python3-pytest
and does so itself. The test generation links the SAT solver of Debian's
libcadical-dev, which .ci/run installs when its header is missing.

``make ci`` runs RTL lint, the testbench with its mutants and coverage under
``signoff run --only lock,design,bench,mutants,coverage``, the model's unit
tests and the 16-lane testbench, the proofs of the two surviving mutants, the
four-state check after reset, the tests of both ECOs' checks, of the
rule-spacing check, of the fault simulator, the test generation and the
reset capture, the hand-off's and the strict antenna check's scripts on bad
inputs, synthesis,
the flow to GDS, the scan flush through all 17 chains, ``signoff run
--early`` on the placed DEF, the floorplan check, and equivalence of the
flow's last netlist with the RTL. It
then makes the extended-life revision by its ECO, with its own checks and the
equivalence of its netlist. For the metal-fix revision it builds the patched
sources, runs the testbench, which must pass on the patched RTL and fail on
the base RTL, the four-state check and synthesis, makes the metal-only ECO
with its checks, proves the routed netlist equal to the patched RTL and runs
the scan flush through it. The extended-life metal-fix revision gets its ECO,
checks, proof and scan flush. Every step runs even after a failure, and the
run closes with a line ``N passed, N failed``.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``synth``, ``place``, ``cts``, ``route``, ``final``
     - the flow up to each stage
   * - ``run-figures``
     - slack, hold margins and transition counts of the routed design at each
       corner, on the flow's extraction at nominal RC
   * - ``run-figures-signoff``
     - the same figures on sign-off's parasitics
   * - ``layout-images``, ``routed-image``
     - the layout pictures in runs/
   * - ``equivalence-flow``
     - equivalence of the flow's last netlist with the RTL
   * - ``antenna-strict``
     - the kit's antenna deck without its diode credit, on the GDS of each
       revision, about an hour each. ``antenna-strict-base``,
       ``-extended``, ``-metal-fix`` and ``-extended-metal-fix`` run a single
       revision.
   * - ``drc-extra-rules``
     - the kit's extra DRC rules on each revision's GDS, one run after another
       with 3 jobs, each about 100 minutes and up to about 25 GB, so the
       machine must be free of other large runs
   * - ``handoff``
     - the hand-off views of the four revisions from sign-off's parasitics
       (section Hand-off views)
   * - ``preflight``
     - looks for every command, Python with pytest, the flow, the kit, the
       four configurations and the targets that a rebuild needs, so that a
       missing one stops it at once
   * - ``signoff``
     - ``preflight``, then a rebuild of the design from a clean checkout, the
       project's own checks, the three ECOs and the whole sign-off of the four
       revisions
   * - ``release``
     - the same as ``signoff``, with the release bars
   * - ``metal-fix-source``, ``metal-fix-bench``, ``metal-fix-bench-base``
     - the patched copy of the sources, the patched testbench on the patched
       RTL, and its new run on the base RTL, which must fail on REFUSED_SEEN
   * - ``metal-fix-xcheck``, ``metal-fix-synth``, ``metal-fix-equivalence``,
       ``metal-fix-eco``, ``metal-fix-checks``,
       ``metal-fix-equivalence-eco``, ``metal-fix-scan-flush``
     - the other steps of the metal-fix revision
   * - ``extended-metal-fix-eco``, ``extended-metal-fix-checks``,
       ``extended-metal-fix-equivalence-eco``,
       ``extended-metal-fix-scan-flush``
     - the steps of the extended-life metal-fix revision
   * - ``rule-spacing``
     - checks that no other net comes nearer to a wire of the clock tree's
       non-default rule than the rule's spacing, on the extended-life
       revision's DEF or the one in ``RULE_SPACING_DEF`` (against
       ``RULE_SPACING_START`` if given). It fails on release 1.2's
       extended-life revisions and passes on release 1.3's. ``eco-checks``
       and ``metal-fix-checks`` run the same check.
   * - ``fault-coverage``
     - simulates the routed base's stuck-at pin faults in full-scan capture
       with 1,048,576 random patterns, then generates and confirms a test
       for each fault left or shows it untestable, and then does the same
       for the flip-flop resets and their trees in a reset capture, in about
       5 minutes. It detects 95.70% of the faults outside the unused spares
       (records faults-01 to faults-03).
   * - ``spare-register-trial``
     - the spare-register trial on a copy of the base, about 4 minutes (record
       spare-register-01), which is not a revision and not in CI

flow/gds_compare.py compares two GDS files with their dates left out, since
each build writes its own.

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - rtl/
     - SystemVerilog RTL, one module per file
   * - tb/
     - the self-checking top-level testbench, the four-state check after
       reset and the scan flush bench
   * - model/
     - the reference model in Python, which writes tests/cases/
   * - tests/
     - generated test cases and the lane-count test
   * - constraints/
     - SDC for the functional and shift modes
   * - flow/
     - OpenROAD-flow-scripts configuration and hooks: floorplan, pins, grid,
       scan, placement, clock tree, pictures and the floorplan check
   * - tools/
     - synthesis, equivalence and simulation recipes for the tools in use
   * - eco/
     - the ECO scripts, patches and checks of the extended-life and metal-fix
       revisions and of the spare-register trial
   * - handoff/
     - the recipes and checks of the hand-off views
   * - signoff/
     - the sign-off configuration of each revision, the specification's
       locked limits, and under extra_rules/ each revision's configuration
       with the kit's extra DRC rules
   * - runs/
     - the runs table, run records and layout pictures

Revisions
---------

The standard revision is the block as built by the flow. The extended-life
revision is made from the standard revision's routed database by a timing ECO,
for a hold uncertainty of 60 ps at both corners and a core-net transition limit
of 0.8 ns. The ECO adds, resizes or moves a few cells. It changes neither the
RTL, nor the macros, pins, grid or clock tree, whose wiring it holds as it is
in the standard revision, and its netlist is proved equivalent to the frozen
RTL. The metal-fix revisions add STATUS bit 4 (Interface, section Registers)
by connecting spare cells, one on the standard revision and one on the
extended-life revision, with only Metal1 to Metal4 and Via1 to Via3 changed
against the revision that they start from. Their netlists are proved
equivalent to the patched RTL. Each revision is signed off against its own
limits, the extended-life metal-fix revision against the extended-life
limits, and the results of each are in runs/. The folder of each ECO revision
also holds the scripts that made it, and the timing views and reports of the
two extended-life revisions come from the extended-life constraints.
