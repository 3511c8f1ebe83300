cts-02: memory clocks from an upper level of the tree
=====================================================

The memories must be clocked 0.6 to 0.8 ns ahead of the registers at their pins,
with at most 0.2 ns of slew, so that the read path gains that time and most of
the memories' input hold is taken by the clock. The tree builder ignores pin
latencies, so the memories' clock pins are taken out of the net before the tree
is built (flow/pre_cts.tcl) and hung on it afterwards (flow/post_cts.tcl):

- The trunk of ``clk`` is followed from the port through buffers and
  inverters, up to the clock gates, and only cells that pass the clock
  uninverted are kept as taps.
- For each memory the mean clock arrival of the registers in its pin fence is
  taken as the leaf time, and the tap nearest to the leaf time less 0.7 ns and
  the assumed delay of the memory's own buffer (MEMORY_TAP_DELAY, 0.2 ns) is
  chosen, 100 um of distance counted as 20 ps, within 1 mm.
- A sg13g2_buf_16 of the memory's own stands in its pin fence, 10 um in front
  of the clock pin, so that the long wire is on its input and the edge at the
  pin stays sharp.
- A second pick uses the delay that each buffer and wire were seen to have.

The tree itself is built with CTS_CLUSTER_SIZE 8 (the kit's fanout limit) and
a skew limit of 0.15 ns, and the SDC is read again with ``::clock_tree_built``
set before timing repair at both corners, with margins of 0.05 ns for setup
and 0.1 ns for hold.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - latency (ns)
     - depth
     - memory lead (ns)
     - memory slew (ns)
     - hold buffers
   * - cts-01
     - stock tree, memories in it
     - up to 4.26
     - not recorded
     - none
     - not recorded
     - 2,047
   * - cts-02a
     - taps, buffer at the tap, 150 um buffer distance
     - 4.41 to 4.77
     - 35 to 52
     - 0.46 to 0.70
     - up to 0.53
     - 3,999
   * - cts-02c
     - buffer at the memory pin
     - 4.41 to 4.77
     - 35 to 52
     - 0.51 to 0.76
     - up to 0.05
     - 3,168
   * - cts-02d
     - no buffer distance
     - 2.40 to 2.63
     - 16 to 20
     - -0.11 to 1.16
     - up to 0.08
     - 2,045
   * - cts-02h
     - taps within 1 mm, second pick
     - 2.40 to 2.63
     - 16 to 20
     - 0.52 to 1.10, 19 of 24 within 0.6 to 0.8
     - up to 0.07
     - 1,774
   * - route-02
     - leaf buffers moved into the pin fences first
     - 2.45 to 2.65
     - 17 to 21
     - -0.07 to 2.26, 12 of 24 within 0.6 to 0.8
     - up to 0.11
     - 2,818

In cts-02a the memory buffer stood at its tap and drove a wire that ran round a
memory (0.15 pF on 99 um for record buffer 1), which gave up to 0.53 ns of
slew. With CTS_BUF_DISTANCE at 100 um (taken as 151 um) the tree builder strung
repeaters across the die behind every clock gate, 35 to 52 levels deep; without
it the tree has 16 to 20 levels and half the latency, and the hold buffers fell
by half.

Not done: the memories outside the band in cts-02h (bank 13 at 0.52 ns,
set-point buffer 2 at 0.53 ns, record buffer 3 at 0.58 ns, record buffers 1
and 2 at 0.93 and 1.10 ns) draw on trunk cells that are far apart in time near
them. A third pick that kept only improvements made the spread worse, because
each tap loads the trunk that the other memories and the leaves share. The
skew figure of ``report_clock_skew`` includes the memories' planned lead and is
not a measure of the register tree.

In route-02 the leaf clock buffers of the registers at the memory pins are
moved into their fences before the taps are picked (route-02 has the reasons).
The register tree is the same (0.20 ns of skew by the builder, registers
0.46 ns apart by the timer), but the leads spread again: bank 5 at -0.07 ns,
banks 6 and 7 at 2.10 and 2.26 ns, record buffer 1 at 1.20 ns. The likely
cause, not yet checked, is that near these memories the ungated trunk offers no
uninverted cell at the wanted time within reach, since a memory clock may not
be taken from behind a clock gate. A delay chain of the memory's own after an
early tap would remove that dependence.
