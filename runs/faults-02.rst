faults-02: test generation for the faults that random patterns leave
====================================================================

Record faults-01 left 53,638 stuck-at faults of the routed base undetected
and unclassified. About 17,000 of them lie behind the tile scheduler's
``upcoming`` register, which random patterns almost never load, and the rest
were neither shown testable nor proved redundant.

``make fault-coverage`` now runs test generation after the random patterns.
flow/fault_atpg.cc takes every capture fault left, except the 13,790
flip-flop resets stuck inactive. For each cell, it builds one formula of the
fan-in of the cell's fan-out to the observed points (flip-flop captures and
output ports), with a good and a faulty copy. Every signal has two literals,
one for a known 1 and one for a known 0. A memory output sets both false, so
it stays unknown, and the gates follow the simulator's three-valued rules.
The solver is CaDiCaL from Debian's libcadical-dev. Each fault is one solve
under an assumption that switches it on, with a limit of 1,000,000
conflicts. Every pattern found goes back through the simulator
(flow/fault_sim.cc, option ``--pattern-file``), and only the faults that the
simulator detects are counted. A fault that no pattern detects and whose cone
reaches a memory output is solved again, with each memory output that a cell
reads taken as a free known value. It is counted redundant if it is still
untestable and its fan-out reaches no memory input. Every other untestable
fault is counted as untestable with memory unknown. No reset capture was
added, so the reset faults keep their class.

The run used the routed base netlist of release 1.2
(build/flow/results/.../base/6_final.v, the same as faults-01's), with
1,048,576 random patterns, seed 1, 4 threads and a ``FAULTS_DIR`` of its own.
Under ``/usr/bin/time -v`` it took 4 min 52 s and 599 MB. Test generation took
62 s and 399 MB of that, and the confirming simulation 1 s. Lines from the
report::

    detected by generated patterns, confirmed           18653   2.33%
    untestable in one capture, memory unknown           10706   1.34%
    redundant under the capture model                   10225   1.28%
    aborted at the conflict limit                           0   0.00%
    pattern not confirmed by simulation                     0   0.00%
    flip-flop reset stuck inactive, resets held         13790   1.72%
    coverage 755021 / (799984 - 9836) = 95.55%
    patterns 2201, time 62 s, peak memory 399 MB
    again with memory outputs known: solves 4712, testable 4710 untestable 2 aborted 0

.. list-table::
   :header-rows: 1

   * - class
     - faults-01
     - faults-02
   * - detected by the capture patterns
     - 599,425
     - 599,425
   * - detected by the chain flush
     - 136,943
     - 136,943
   * - detected by generated patterns, confirmed
     - 0
     - 18,653
   * - untestable in one capture, memory unknown
     - 0
     - 10,706
   * - redundant under the capture model
     - 0
     - 10,225
   * - aborted
     - 0
     - 0
   * - flip-flop resets stuck inactive, resets held
     - among the 53,638 below
     - 13,790
   * - not detected and not targeted (clock buffers that reach only
       memories, 192, and scan enables of flip-flops whose D is their scan
       input, 72)
     - among the 53,638 below
     - 264
   * - not detected, unclassified
     - 53,638
     - 0
   * - coverage of the 790,148 faults outside the unused spares
     - 93.19%
     - 95.55%

Of the 18,653 faults detected by generated patterns, the report's module
count puts 16,918 in the tile scheduler. Of the redundant faults, 9,489 are tie outputs stuck at
their own value. Another 489 are pins that a tie or a held test port
keeps at the stuck value in every pattern, most of them buffers of the reset
trees stuck at 1. The solver proved 245 more, and 2 reach no observed point. Of the
untestable faults, 5,996 reach memory inputs and no observed point. The
other 4,710 have a test once the memory outputs are known, 3,072 of them in
the field table, 782 in the set-point store and 856 in the record buffers.
Without the redundant faults, coverage is 96.81%. With a limit of 100,000
conflicts, 8 faults were aborted. At 1,000,000 conflicts, 1 of them was
detected and 7 were proved redundant, and the generator took about 3 s
longer.

The generator was run again on the same inputs at 2 threads. It gave the
same patterns and results byte for byte, in 80 s and 265 MB. The tests
(flow/test_fault_atpg.py, in ``make fault-coverage-test``) use the small
netlist of the simulator's tests with an eight-input AND added, which 16
random patterns miss. They compare every fault against an exhaustive
three-valued reference. They fail when a memory output is encoded as a free
value in place of unknown, when the confirmation's sense is flipped, when a
generated pattern counts without confirmation, when an aborted fault counts
as detected, when a missing generator is skipped and when the random fill
depends on the thread.

Not run or not checked: a reset capture, so the 13,790 reset faults stay
untested, and tests of more than one capture, which could reach faults
through the memories. No proof of an untestable answer is checked
independently. The only cross-check on the full netlist is that no generated
pattern detects a fault proved untestable. Redundant means redundant with
the test ports held, so a pin held by ``test_mode`` or a reset is counted
there. The memory-input and memory-output flags are taken over all faults of
a cell. This can put a fault among the untestable ones that would be
redundant on its own, but never the other way round. The 2,201 patterns are
not compacted.

ECO revisions
-------------

The same command, with ``FAULT_NETLIST`` set to each ECO revision's routed
netlist in the working build (routed DEFs as release 1.3's) and a
``FAULTS_DIR`` of its own, ran in 4 min 39 s to 4 min 55 s and 594 MB each:

.. list-table::
   :header-rows: 1

   * - revision
     - faults, on unused spares
     - detected (capture, flush, generated)
     - untestable with memory unknown, redundant
     - generated patterns
     - coverage
   * - extended-life
     - 800,420, 9,836
     - 599,645, 137,147, 18,657
     - 10,710, 10,225
     - 2,202
     - 95.56%
   * - metal-fix
     - 799,984, 9,768
     - 599,442, 136,943, 18,702
     - 10,706, 10,227
     - 2,221
     - 95.55%
   * - extended-life metal-fix
     - 800,420, 9,756
     - 599,662, 137,147, 18,718
     - 10,710, 10,227
     - 2,233
     - 95.56%

Each aborted no fault, left 13,790 flip-flop resets and 264 faults not
targeted, and confirmed every generated pattern.
