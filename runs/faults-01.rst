faults-01: stuck-at fault simulation of the routed base
=======================================================

``make fault-coverage`` ran in the working build on the routed base netlist
of release 1.2 (build/flow/results/.../base/6_final.v, the netlist of routed
DEF eea039fe..., bit for bit release 1.1's), with 1,048,576 random patterns,
seed 1 and 4 threads. It took 3 min 45 s and 593 MB. A second run in another
build gave the same report but for its times, and the results were the same
at 1, 3 and 4 threads.

The simulator (flow/fault_sim.cc, with flow/fault_coverage.py as its front
end) lists the same 799,984 uncollapsed pin faults as ``make spare-faults``
and stops if the two counts differ. It simulates full-scan capture: test_mode
high, scan_en low, both resets inactive, both clocks pulsing once, the 94
other input bits free, every flip-flop's state loaded and its capture
observed, and every output port observed. Memory outputs are unknown, and
the simulation is three-valued, so a difference that meets an unknown is not
a detection. Faults that stop a clock or break a chain are credited to the
scan flush by rule, without simulation (``make scan-flush`` shifts both
values through all 17 chains).

.. list-table::
   :header-rows: 1

   * - class
     - faults
     - share
   * - detected by the capture patterns
     - 599,425
     - 74.93%
   * - detected by the chain flush (clock tree 49,630, scan path 69,396,
       scan enable 17,917)
     - 136,943
     - 17.12%
   * - on unused spares, untestable
     - 9,836
     - 1.23%
   * - not modelled (a clock gate's test enable, which acts only in shift)
     - 142
     - 0.02%
   * - not detected, unclassified
     - 53,638
     - 6.70%

Coverage is 736,368 of the 790,148 faults outside the unused spares, 93.19%.
It grows slowly with the pattern count, 89.79% after 64 patterns, 92.73%
after 65,536 and 93.19% after 1,048,576, so random patterns are near their
end here. The report's lines on the faults left::

    other (memory X, random-resistant or redundant)            24073
    flip-flop reset stuck inactive, resets held                13790
    tie output stuck at its own value                           9489
    no path to a flip-flop or output port                       6022
    clock buffer that reaches only memories                      192
    scan enable of a flip-flop whose D is its scan input          72

About 17,000 of them lie in the cone of the tile scheduler's ``upcoming``
register, which loads only when its 32-bit ``remaining`` count has at most
one bit set, a state that a random load gives 33 times in 2^32. Test
generation, weighted patterns or a test point would reach them. The reset
faults need a pattern that asserts the reset, which this model does not
apply. The 9,489 tie faults can never show a difference and stay in the
count; without them coverage would read about 94.3%.

The simulator's tests (``make fault-coverage-test``, in ``make test``) hold
it to an exhaustive three-valued reference on a small netlist with scan
flip-flops, a clock gate, a reset bypass, an unknown source, ties and a
redundant gate. They failed when the simulator's stuck-at sense was flipped
and when a difference meeting an unknown was counted, and they fail on an
unknown cell, an unparsed statement or function, a loop and a fault count
that disagrees.

Not run: test generation or a proof on the 53,638 faults left, so none of
them is shown redundant or testable; a reset capture; skew between the two
clocks in capture, which are taken to capture at once. The flush credit for
a flip-flop's scan enable stuck at its capture value is argued, not
simulated.

The same command, with ``FAULT_NETLIST`` set to each ECO revision's routed
netlist in the working build (routed DEFs as release-03's) and a
``FAULTS_DIR`` of its own, gave:

.. list-table::
   :header-rows: 1

   * - revision
     - faults
     - on unused spares
     - detected (capture, flush)
     - not detected
     - coverage
   * - extended-life
     - 800,420
     - 9,836
     - 599,645, 137,147
     - 53,646
     - 93.20%
   * - metal-fix
     - 799,984
     - 9,768
     - 599,442, 136,943
     - 53,689
     - 93.19%
   * - extended-life metal-fix
     - 800,420
     - 9,756
     - 599,662, 137,147
     - 53,709
     - 93.19%
