metal-fix-01: metal-fix revision on the base with spare islands
===============================================================

``make metal-fix-eco`` took a copy of the base's routed database with its
171 spare islands (base 1.1) and made STATUS bit 4, REFUSED_SEEN, from spare
gates alone. The register ``u_register_bank.ack_rdata[4]`` now takes 1 when
a read of STATUS starts without error while REFUSED is not 0, and its old
next state otherwise. The OR of the sixteen REFUSED bits, the qualifier and
the select take seven spares of the two islands beside the register bank.
No cell was added, removed, resized or moved, fill included. The ECO took
232 s on 4 threads, and the GDS merge 4 more minutes.

.. list-table::
   :header-rows: 1

   * - new net
     - spare cell
     - inputs
   * - metal_fix_refused_low_0
     - spare_register_bank_0_nor4_0
     - REFUSED bits 1 to 4
   * - metal_fix_refused_low_1
     - spare_register_bank_0_nor4_1
     - REFUSED bits 0, 9, 10, 11
   * - metal_fix_refused_low_2
     - spare_register_bank_1_nor4_0
     - REFUSED bits 5, 8, 12, 15
   * - metal_fix_refused_low_3
     - spare_register_bank_1_nor4_1
     - REFUSED bits 6, 7, 14 and the a21o of bits 12 and 13
   * - metal_fix_refused_seen
     - spare_register_bank_1_nand4_1
     - the four nets above
   * - metal_fix_status_refused_read_n
     - spare_register_bank_1_nand4_0
     - start, read without error, address of STATUS, REFUSED_SEEN
   * - metal_fix_ack_rdata_4_next
     - spare_register_bank_1_mux2_0
     - the old next state, selected while the net above is 1

The first attempt stopped before any edit, on the script's own guard:

::

    [ERROR FLW-1040] changed nets with wires on Metal5 or above: u_register_bank.counter\[29\]

REFUSED bit 13 (``counter[29]``) runs on Metal5 in base 1.1, so routing it
again would change that mask. The script now taps the a21o that ORs bit 13
with bit 12 in its place (``_002301_``, which equals bit 13 while bit 12 is 0),
so the OR of REFUSED is unchanged. No other changed net had wires on Metal5.

Each held net went into the routing session as a special net with its
shapes as special wires, and only the 32 changed nets were routed, on Metal2
to Metal4 (4,399 um of global route, 21 s of detailed routing, 0 router
violations). Their wiring was then taken into the patched DEF.

``make metal-fix-checks`` on the base 1.1 DEF and the revision's DEF:

::

    cells: pass, 427208 cells in the start, fill included: 0 added, 0 removed,
      0 resized, 0 moved or otherwise placed
    connections: pass, 8 instances changed 35 connections, 7 of them spares,
      1 other instances (u_register_bank.ack_rdata\[4\]$_DFFE_PP_)
    wiring: pass, 32 nets gained or lost pins (7 new), 25 nets rerouted;
      0 rerouted nets with the same pins
    masks: pass, layers changed: Metal1 (23 shapes lost, 28 gained), Metal2
      (202 lost, 262 gained), Metal3 (151 lost, 312 gained), Metal4 (6 lost,
      61 gained), Via1 (23 lost, 28 gained), Via2 (64 lost, 96 gained), Via3
      (4 lost, 36 gained); Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
      unchanged

The 25 rerouted nets are the 15 REFUSED bits and the a21o net that the patch
taps, the start, qualifier, address and old next-state nets, and the five
tie nets that lost pins. ``make metal-fix-checks-test`` runs 15 tests, in
which the check passes on a rewired spare and fails on a moved, added,
removed or resized cell, a held net rerouted, a changed net left unrouted, a
changed net taken off Metal5, a changed grid stripe or via, a logic cell's
output rewired, and on unreadable DEFs.

Sign-off's frozen check (h3-mf, ``--only frozen,timing,layout``) passes 11
of 11 items: base_layers, ports, pins, pin_order, outline and clock_tree
with 0 changes, and 0 changes on Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2, with cells_added, cells_removed, cells_resized and cells_moved
all 0 and nets_rerouted 32 (the 25 rerouted nets and the 7 new ones). Its
routing check passes 6 of 6 items: 0 violations of the router's checker, 0
of 120,241 signal nets open, 0 shorts and no net above Metal5. Placement,
antenna, grid, macros, IR drop and every timing check but slack and
electrical pass as well.

Timing of the same script on base 1.1 and on the revision, on extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.1
     - revision
   * - setup, func slow (ns)
     - +0.809
     - +0.809
   * - hold, func fast (ns)
     - -0.028
     - -0.028
   * - setup through the patch, func slow (ns)
     - no path
     - +2.664
   * - hold through the patch, func fast (ns)
     - no path
     - +0.351
   * - pins over 1.2 ns
     - 6
     - 6
   * - worst transition on the new nets (ns)
     - no net
     - 0.870

The revision misses only where base 1.1 already does, and sign-off (h3-mf,
setup +0.810 ns) finds the same. Hold misses by 0.028 ns at the fast corner
in both modes, from ``u_field_table.u_table_bank[6].u_sram.write_data_q[6]``
to the scan input of ``u_field_table.bank_data[386]``. Six pins are over
1.2 ns, the worst ``remap38172/A2`` at 1.28 ns and the others in the record
buffer and the set-point store, and one memory output of the record buffer
drives 67.9 fF against 64. A metal-only ECO adds no cell, so these are for
the base to close, and the ECO is then run again on the new base.

The equivalence of the revision's netlist with the patched RTL (sign-off's
``--only logic``) was not yet run. DRC and LVS were not run.
