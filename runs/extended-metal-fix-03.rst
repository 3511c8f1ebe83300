extended-metal-fix-03: the metal fix on the remade extended-life revision
=========================================================================

In run emf-04, ``make extended-metal-fix-checks`` made the extended-life
metal-fix revision on a copy of the extended-life revision of record eco-05
(routed DEF 64875994...), with the scripts of record extended-metal-fix-02 and
the reach of 110 um measured from the OR, and ran its checks, the spacing
check among them. ``make extended-metal-fix-equivalence-eco`` and ``make
extended-metal-fix-scan-flush`` followed in the same build.

The ECO made the ten choices of release 1.2. The OR of REFUSED took
spare_register_bank_1_nand3_0, 5.3 um from the group nearest the bits, and
spare_register_bank_0, beyond the reach, had its two groups joined there and
carried by its buffer::

    [INFO FLW-1050] the OR of REFUSED takes spare_register_bank_1_nand3_0, 5.3 um from spare_register_bank_1_nor4_1
    [INFO FLW-1048] spare_register_bank_0 lies beyond the reach of spare_register_bank_1_nand3_0, so refused_low_0, refused_low_1 are joined there
    [INFO FLW-1041] 37 changed nets, none with wires on Metal5 or above
    [INFO FLW-1023] 120479 nets held with 1911791 shapes, 37 nets to route
    [INFO FLW-1025] 0 router violations

Checks
------

::

    cells: pass, 427884 cells in the start, fill included: 0 added, 0 removed, 0 resized, 0 moved
    connections: pass, 11 instances changed 41 connections, 10 of them spares
    wiring: pass, 37 nets gained or lost pins (10 new), 27 nets rerouted; 0 rerouted nets with the same pins
    masks: pass, layers changed: Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
    rule spacing: pass, no shape of another net nearer than the rule's spacing to the 89 rule nets
    metal-fix-checks: no misses in timing, transition, load, router or antennas
    touched: pass, 136 of 120044 instances (0.11%): 109 added, 27 resized, 3 moved, 0 removed
    hold_area: pass, 0 hold buffers of 0.0 um2 in 1995659 um2 of cells (0.000%)
    clock_wiring: pass, 5454 clock nets, 154164 shapes and 24901 pins unchanged

With the timing ECO's 136 instances and the metal fix's 11 (ten spares and
one register input), the revision touches 147 of 120,044 instances against
the base (0.12%); the touched check counts only the first part, as before
(record extended-metal-fix-01). The masks that change against the
extended-life revision are Metal1 to Metal4 and Via1 to Via3. The
equivalence checker found the routed netlist's digest, with its patched
reference and settings, among the proofs already made, since the netlist is
release 1.2's; the scan flush passed, 17 chains and 0 wrong bits.

The metal-fix routing holds every net but its 37 as special wiring, the 89
nets with the clock tree's rule too, so it keeps only the layers' spacing
from them. On this start its nets keep the rule's spacing, and the spacing
check now in ``make metal-fix-checks`` would fail the revision if they did
not. The routing does not keep the rule by itself.

Figures
-------

From the ECO's last session, with the extended-life constraints (hold
uncertainty 60 ps):

.. list-table::
   :header-rows: 1

   * - figure
     - emf-03c (release 1.2)
     - emf-04
   * - spares used, changed nets (new)
     - 10, 37 (10)
     - 10, 37 (10)
   * - worst transition, new and rerouted nets
     - 0.265 and 0.507 ns
     - 0.265 and 0.507 ns
   * - setup slack, func, slow (through the patch)
     - +0.7394 (+3.1379) ns
     - +0.7394 (+3.1380) ns
   * - hold slack, func, fast (through the patch)
     - +0.0528 (+0.3184) ns
     - +0.0526 (+0.3193) ns
   * - router and antenna violations, misses
     - 0, 0, 0
     - 0, 0, 0
   * - rule spacing
     - fails, 91 shapes of 21 nets
     - passes
   * - routed DEF (SHA-256)
     - b820ee14...
     - e8d8b222...

The partial sign-off run rec-emf3 (``--only function,logic,layout,timing,project
--record``) passed its 28 checks, frozen 12 of 12 among them, and renewed the
revision's rows of runs/signoff.csv: setup +0.741 ns at the slow corner, hold
with 60 ps +0.260, +0.142 and +0.053 ns at the slow, typical and fast
corners, worst transition 0.738 ns against 0.8, 37 nets rerouted against the
extended-life revision and 140.14 mW with the workload. The release run is
record release-04.
