route-01: first routed pass
===========================

The design of grt-04 (place-03) was routed on Metal2 to Metal5 with 7 threads:
global route with timing repair at both corners, antenna repair, detailed
routing, fill cells without decap, then the final report on extracted
parasitics and the GDS merge. Detailed routing took under two minutes and
ended clean:

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Total wire length = 10021423 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS (extracted, slow corner)
     - +0.388 ns, 0
   * - hold WNS (extracted)
     - +0.078 ns
   * - router DRC violations, antenna violations
     - 0, 0 (3 diodes)
   * - wire length
     - 10.02 m (Metal2 1.70, Metal3 2.84, Metal4 2.46, Metal5 3.03)
   * - cells without fill, area
     - 116,572, 1.856 mm2
   * - utilization (cells and memories over the core)
     - 57.0%
   * - hold buffers
     - 2,693 (1,391 after the tree, 1,302 at global route)
   * - nets above 0.8 ns transition
     - 319
   * - hold endpoints within 20 ps, slow and fast corner
     - 0 and 0
   * - worst static IR drop, VDD and VSS
     - 7.2 mV and 8.5 mV (0.6% and 0.7%)
   * - slew violations, capacitance violations
     - 361, 13

The last two counts and the two extended-life counts were taken on the global
routes with placement estimates, the rest on the routed design.

Open
----

The 361 slew violations are mostly memory inputs (A_DIN, A_ADDR, limit
0.6 ns) of banks 14 and 15 and set-point buffer 2, up to 2.53 ns. Their
drivers are hold buffers and delay cells that timing repair added at global
route: legalization pushed them out of the pin fences to the rows below the
east group (``hold41841`` at (3559, 295) um drives A_DIN[44] of bank 14 at
y = 620 um), and their wires run round bank 15. The fences are only 28% full,
but they take no cell that is not a member.

The tree of this run is not the one of cts-02h: the pin fences were inclusive
from the tree on, which did not bring the leaf buffers into them (all 776
stayed outside) but changed the builder's clusters, with 1.41 ns of skew, a
latency of 2.74 to 4.15 ns, and only 6 of 24 memories within the planned 0.6 to
0.8 ns lead (0.32 to 1.69 ns).

Sign-off was not run on this database.
