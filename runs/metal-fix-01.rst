metal-fix-01: metal-fix revision on base 1.1
============================================

``make metal-fix-eco`` takes a copy of base 1.1's routed database (record
spares-01; routed DEF eea039fe...) and makes STATUS bit 4, REFUSED_SEEN
(Interface, section Registers), from spare gates alone. The register
``u_register_bank.ack_rdata[4]`` now takes 1 when a read of STATUS starts
without error while REFUSED is not 0, and its old next state otherwise. The
OR of the sixteen REFUSED bits, the qualifier and the select take seven
spares of the two islands beside the register bank. No cell is added,
removed, resized or moved, fill and decoupling cells included, and no spare
flip-flop is used.

The figures below are from the run on commit 2d55eb2, with the base rebuilt
from an empty build folder (its routed DEF again eea039fe...), and from the
partial sign-off run rec-mf on the same layouts. ``make release`` repeats the
same steps (record release-02).

The change
----------

.. list-table::
   :header-rows: 1

   * - new net
     - spare cell
     - inputs
     - distance from the middle of its inputs
   * - metal_fix_refused_low_0
     - spare_register_bank_0_nor4_0
     - REFUSED bits 1 to 4 (``counter[17]`` to ``counter[20]``)
     - 170.3 um
   * - metal_fix_refused_low_1
     - spare_register_bank_0_nor4_1
     - REFUSED bits 0, 9, 10, 11
     - 205.1 um
   * - metal_fix_refused_low_2
     - spare_register_bank_1_nor4_0
     - REFUSED bits 5, 8, 12, 15
     - 57.8 um
   * - metal_fix_refused_low_3
     - spare_register_bank_1_nor4_1
     - REFUSED bits 6, 7, 13, 14
     - 88.6 um
   * - metal_fix_refused_seen
     - spare_register_bank_1_nand4_1
     - the four nets above
     - 82.9 um
   * - metal_fix_status_refused_read_n
     - spare_register_bank_1_nand4_0
     - start, read without error, address of STATUS, REFUSED_SEEN
     - 80.5 um
   * - metal_fix_ack_rdata_4_next
     - spare_register_bank_1_mux2_0
     - the old next state, selected while the net above is 1
     - 43.1 um

A first version of the script, on an earlier build of base 1.1, stopped
before any edit on its own guard (``changed nets with wires on Metal5 or
above: u_register_bank.counter[29]``) and then tapped an a21o of bits 12 and
13 in place of bit 13. On the final base no changed net has wires on Metal5,
and the script takes bit 13 itself.

Each held net goes into the routing session as a special net with its shapes
as special wires (120,372 nets, 1,910,594 shapes), and only the 32 changed
nets are routed, on Metal2 to Metal4 (4,485 um of global route, 0 router
violations). Their wiring is then taken into the patched DEF. The ECO took
69 s, and the GDS merge about 20 s more.

The revision's own checks
-------------------------

``make metal-fix-checks`` on the base DEF and the revision's DEF::

    cells: pass, 427910 cells in the start, fill included: 0 added, 0 removed,
      0 resized, 0 moved or otherwise placed
    connections: pass, 8 instances changed 35 connections, 7 of them spares
      (spare_register_bank_0_nor4_0, spare_register_bank_0_nor4_1,
      spare_register_bank_1_mux2_0, spare_register_bank_1_nand4_0,
      spare_register_bank_1_nand4_1, spare_register_bank_1_nor4_0,
      spare_register_bank_1_nor4_1), 1 other instances
      (u_register_bank.ack_rdata\[4\]$_DFFE_PP_)
    wiring: pass, 32 nets gained or lost pins (7 new), 25 nets rerouted;
      0 rerouted nets with the same pins
    masks: pass, layers changed: Metal1 (24 shapes lost, 29 gained), Metal2
      (224 shapes lost, 274 gained), Metal3 (165 shapes lost, 316 gained),
      Metal4 (20 shapes lost, 60 gained), Via1 (24 shapes lost, 29 gained),
      Via2 (68 shapes lost, 96 gained), Via3 (13 shapes lost, 34 gained);
      no shapes at all on TopVia2, TopMetal2 in the start
    metal-fix-checks: no misses in timing, transition, load, router or antennas

The 25 rerouted nets are the 16 REFUSED bits, the start, qualifier, address
and old next-state nets, and the five tie nets that lost pins. The masks that
change are Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4; Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged. ``make
metal-fix-checks-test`` runs 15 tests, in which the check passes on a rewired
spare and fails on a moved, added, removed or resized cell, a held net
rerouted, a changed net left unrouted, a changed net taken off Metal5, a
changed grid stripe or via, a logic cell's output rewired, and on unreadable
DEFs.

The ECO's last session, on its own extraction::

    func_slow: setup 0.7389 hold 0.2826, through the patch setup 3.1384 hold 0.9562
    func_fast: setup 3.2874 hold 0.0709, through the patch setup 6.1818 hold 0.3461
    shift_slow: setup 26.5964 hold 0.2826, through the patch setup 35.1384 hold 0.9562
    shift_fast: setup 28.4874 hold 0.0709, through the patch setup 38.1818 hold 0.3461
    0 pins over the transition limit, 0 over the load limit, worst transition
      on the new nets 0.909 ns
    0 antenna violations
    0 router violations

Function, equivalence and scan
------------------------------

``make metal-fix-bench`` ran the patched testbench on the patched RTL: 0 of
its runs failed. ``make metal-fix-bench-base`` ran its new run
``+test=refused_seen`` on the base RTL, which fails as it must (17 errors,
the first ``STATUS reads 00000000: REFUSED_SEEN is 0, expected 1``).
``make metal-fix-xcheck`` passed on the patched RTL (2,419 core and 387
ring samples after reset, 0 unknown). The equivalence checker proved the
revision's routed netlist equal to the patched RTL (``make
metal-fix-equivalence NETLIST=build/metal_fix_eco/6_final.v``: EQUIVALENT).
The scan flush passed on the revision's routed netlist: 17 chains (16 of 865
or 866 flip-flops and one of 124), 898 bits compared on each, 0 wrong. The
change uses no spare flip-flop, so no chain changes; the seven spare gates
that it uses sit between scan flip-flops and become testable, and the unused
spares stay untestable as before (Design review, row M11).

Sign-off
--------

The partial run rec-mf (``--only function,logic,layout,timing,project
--record``, every check but drc and lvs) passed 28 checks and wrote the
revision's rows of runs/signoff.csv. Its frozen check passed 12 of 12 items:
base_layers, ports, pins, pin_order, outline and clock_tree with 0 changes,
and 0 changes on Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2,
with cells_added, cells_removed, cells_resized and cells_moved all 0 and
nets_rerouted 32. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.1 (rec-base)
     - metal-fix revision (rec-mf)
   * - setup slack, func, slow / typical / fast
     - +0.740 / +2.603 / +3.288 ns
     - +0.740 / +2.603 / +3.288 ns
   * - hold slack, func, slow / typical / fast
     - +0.282 / +0.181 / +0.072 ns
     - +0.282 / +0.180 / +0.071 ns
   * - worst transition, slow corner
     - 1.111 ns (limit 1.2)
     - 1.111 ns (limit 1.2)
   * - wire length, vias
     - 9.563 m, 879,648
     - 9.565 m, 879,702
   * - power with the workload
     - 139.89 mW
     - 139.89 mW
   * - synthesized cells
     - 91,250
     - 91,208 (the patched RTL, resynthesized for equiv and rtl)

The revision's whole sign-off run is part of release-02. The strict antenna
deck on the revision's GDS is run by ``make antenna-strict-metal-fix``
(Design review, row M7; result in release-02).
