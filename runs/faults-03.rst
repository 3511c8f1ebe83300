faults-03: a reset capture for the flip-flop resets
===================================================

Record faults-02 left 13,790 flip-flop resets stuck at 1 (inactive) untested,
because the capture model holds ``rst_n`` and ``ring_rst_n`` at 1. For the same
reason it counted the reset trees' buffers stuck at 1 as redundant.

``make fault-coverage`` now follows the capture mode with a reset capture, a
second test mode. ``test_mode`` is 1, ``scan_en`` is 0 and both clocks stay
low. The state is loaded, then both resets are asserted and released, and the
state is unloaded. The tester applies, for each pattern:

1. a load of all 17 chains in shift mode, with both resets held inactive as in
   the capture mode;
2. ``scan_en`` to 0 and the pattern's values on the other inputs, with both
   clocks stopped low;
3. ``rst_n`` and ``ring_rst_n`` to 0, then a strobe of the output ports once
   the resets have settled;
4. both resets back to 1, with the clocks still low;
5. ``scan_en`` to 1 and an unload, whose first edge comes at least one shift
   period (40 ns) after the release, the bound that the shift constraints set
   on the resets.

No clock edge comes while a reset changes, so the pattern never releases an
asynchronous reset on a clock edge. The model (flow/fault_coverage.py) takes
each flip-flop's state with the resets asserted and settled, then again after
the release, since a clear that is still active or becomes active after the
release would change the state once more. It observes the output ports while
the resets are asserted and every flip-flop's state after the release. Memory
outputs are unknown, and the simulation is three-valued, as in the capture
mode.

The targets are the faults that the capture mode leaves on a flip-flop's reset
pin or on a cell in the fan-in of one. They get 64 random patterns of the
simulator, then test generation with the capture mode's generator and conflict
limit, and each generated pattern goes back through the simulator. A fault
counts as detected only when the simulator detects it in the reset model. A
generated pattern that the simulator does not confirm stops the run. The
report keeps every line of the capture mode as faults-02 gives it, and lists
the reset capture after it.

The run used commit 7e59dd0 on the routed base netlist of release 1.2 (the
same as faults-02's), with seed 1, 4 threads and a ``FAULTS_DIR`` of its own,
while another fault simulation ran on the machine. Under ``/usr/bin/time -v``
it took 5 min 11 s and 951 MB. The reset capture took 14 s of that, with the
building of its model. The front end holds both models, so its peak rose from
the 599 MB of faults-02 to 929 MB. The capture mode's figures and its 2,201
patterns are byte for byte those of faults-02. A trial run shortly before,
whose code lacked two lines of the report, gave the same figures. Lines from the
report::

    targets                                             18697
    detected by random patterns, simulated               1115
    detected by generated patterns, confirmed               0
    untestable with memory unknown                          0
    redundant under the reset model                     17582
    aborted at the conflict limit                           0
    flip-flop reset stuck-at-1                 13043
    tie output stuck-at-1                       4523
    reset capture patterns 64 (64 random, 0 generated), time 14 s with its model, peak memory fault simulator 29 MB, test generation 61 MB
    coverage with the reset capture (755021 + 1115) / 790148 = 95.70%
    coverage without the faults that either mode shows redundant (755021 + 1115) / (790148 - 22900) = 98.55%

Only 747 of the 13,971 flip-flops have a reset from a port. In test mode, 720
take ``rst_n`` through the core synchronizer's bypass multiplexer and its
buffer tree, 25 take ``ring_rst_n`` through the ring one's, and the ring
synchronizer's 2 take ``ring_rst_n`` directly. Every other flip-flop has its
reset pin tied high, so the other 13,043 of the 13,790 faults can never show a
difference in any test. The 4,523 tie outputs stuck at 1 among the targets are
the ties that hold those pins. The random patterns detect all 747 resets and
368 faults on the two trees, which faults-02 counted as redundant. The
generator proves the 17,582 left redundant and gives no pattern. Of these, 16
are neither a reset pin nor a tie. Eight are the ``test_mode`` buffers and
the multiplexers' selects stuck at 1, which both modes hold at 1. The other
eight are the multiplexers' synchronizer inputs (``A0``) and the buffer
between the ring synchronizer and its multiplexer. Those act only with ``test_mode`` at 0, so
neither test mode reaches them.

The report keeps the capture mode's table as faults-02 gives it. This table
combines the two modes.

.. list-table::
   :header-rows: 1

   * - class
     - faults-02
     - faults-03
   * - detected by the capture patterns, the chain flush and generated
       capture patterns
     - 755,021
     - 755,021
   * - detected by the reset capture
     - 0
     - 1,115
   * - untestable in one capture, memory unknown
     - 10,706
     - 10,706
   * - redundant under the capture model
     - 10,225
     - 5,318
   * - redundant under the reset model
     - 0
     - 17,582
   * - flip-flop resets stuck inactive, resets held
     - 13,790
     - 0
   * - not detected and not targeted (memory clocks, scan enables, a clock
       gate's test enable)
     - 406
     - 406
   * - coverage of the 790,148 faults outside the unused spares
     - 95.55%
     - 95.70%

The tests (flow/test_fault_reset.py, in ``make fault-coverage-test``) add
three chains to the simulator's small netlist. One has a flip-flop reset
through a buffer. Another has a flip-flop whose reset is ``rst_n`` or its
inverse by input ``a``, so that with ``a`` at 1 the release clears it. It is
unloaded through a flip-flop whose reset is tied high. Every fault of the reset
model is compared with an exhaustive reference of the pattern above. The tests
failed when the resets were not asserted in the model, when the state after
the release was replaced by the state with the resets asserted, and when the
generator's own detections were counted without the simulator. They also
check that the capture mode's lines of the report stay as they are, and that
a missing generator or an unknown reset port stops the run.

Not run or not checked: the resets asserted one at a time, and a pattern with
a clock pulse while a reset is asserted. The model has no delays, so only the
shift constraints' 40 ns bound on the resets covers the release. No reset
pattern ran in the simulator of the flow, and none on the routed netlist with
delays. The 64 patterns
are not compacted. The first mode still counts an unconfirmed pattern as its
own class (none in this run), where the reset capture stops.

The same command at commit 47ee5bf, with ``FAULT_NETLIST`` set to each ECO
revision's routed netlist in the working build (routed DEFs as release
1.3's) and a ``FAULTS_DIR`` of its own, took 4 min 25 s to 5 min 34 s and
952 MB each. The reset capture gave the base's figures on every revision:
18,697 targets, 1,115 detected by its 64 random patterns, none by generated
ones, 17,582 redundant and none aborted.

.. list-table::
   :header-rows: 1

   * - revision
     - detected, both modes
     - faults outside the unused spares
     - coverage with the reset capture
   * - extended-life
     - 756,564
     - 790,584
     - 95.70%
   * - metal-fix
     - 756,202
     - 790,216
     - 95.70%
   * - extended-life metal-fix
     - 756,642
     - 790,664
     - 95.70%
