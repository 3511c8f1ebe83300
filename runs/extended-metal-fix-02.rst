extended-metal-fix-02: the reach measured from the OR
=====================================================

Design review, row M21, found that the extended-life metal-fix ECO measured
its reach from the group gate nearest the bits, while the long nets run to the
OR, whose spare was chosen later as the free one nearest to the middle of its
inputs. spare_register_bank_1 holds one nand3. With it taken, the OR goes to
another island, and the two groups of spare_register_bank_1 drive the whole
way. These runs make that case, change the script as the row's fix says, and
repeat the case and the revision on the extended-life revision of release 1.2
(record eco-03, routed DEF 16f9df42...).

To take the nand3, a trial copy of eco/metal_fix_eco.tcl left the spares
named in an environment variable out of its list of free spares. That change
is not in the repository. The start itself was not changed, so every check
below compares with the extended-life DEF as it is.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - emf-03a
     - the scripts of release 1.2 (reach 130 um) with
       spare_register_bank_1_nand3_0 taken
     - two new nets over 0.8 ns, ``make extended-metal-fix-checks`` fails
   * - emf-03b
     - the fixed scripts (reach 110 um) with the same nand3 taken, the
       revision checks, the equivalence proof and the scan flush
     - no misses, all checks pass, EQUIVALENT, SCAN FLUSH PASS
   * - emf-03c
     - ``make extended-metal-fix-eco extended-metal-fix-checks`` with the fixed
       scripts on the start as it is
     - no misses, all checks pass, routed DEF b820ee14..., release-03's
   * - emf-03d
     - the fixed scripts with the nand3 of both register-bank islands taken
     - no misses, all checks pass; the OR is carried by a buffer
   * - mf-repeat-2
     - ``make metal-fix-eco metal-fix-checks`` on base 1.1 with the fixed
       scripts, no reach
     - routed DEF d5c2fd76..., release-03's, all checks pass

Cause
-----

In run emf-03a the script kept spare_register_bank_0's two groups in their
island, joined them there and carried the join to spare_register_bank_1 as
before. The OR of three inputs then took spare_register_bank_0_nand3_0,
173.8 um from the middle of its inputs, and the status gate and the mux
followed it to spare_register_bank_0. The groups of spare_register_bank_1
stood within 130 um of the gate that the reach was measured from, so no rule
stopped them from driving the OR. The join was carried to an inverter in
spare_register_bank_1, chosen beside that gate, which drove it 187 um back to
spare_register_bank_0. The ECO's last session lists::

    spare_register_bank_0_nand3_0/B: transition 0.9992 ns over 0.8000 ns
    spare_register_bank_1_nor4_1/Y: transition 0.9991 ns over 0.8000 ns
    spare_register_bank_0_nand3_0/A: transition 0.9074 ns over 0.8000 ns
    spare_register_bank_1_nor4_0/Y: transition 0.9073 ns over 0.8000 ns
    metal_fix_refused_low_2: new net, transition 0.9074 ns over 0.8000 ns
    metal_fix_refused_low_3: new net, transition 0.9992 ns over 0.8000 ns

The nets are 170.2 and 188.0 um long, somewhat longer than the 168 and
173 um that the row expected, and read 0.907 and 0.999 ns against its
estimate of about 0.88 ns. The metal-fix checks of cells, connections,
wiring and masks pass, and ``make extended-metal-fix-checks`` stops on the
two misses. The extended-life ECO's checks against the base, run by hand,
pass.

Fix
---

With ``METAL_FIX_REACH`` set, the OR's spare is now chosen first. The script
takes the free nand2, nand3 or nand4 nearest to the group gate nearest the
bits whose input count matches what it would then take: one input for each
group within the reach of it, and one for each island of groups beyond the
reach, with at most two groups in such an island. The far islands are joined
and carried by their buffers as before, and the inverter of a join is the
free one nearest to the OR. After every spare is chosen, each nand or nor of
the patch whose farthest load pin lies beyond the reach from its output pin
hands its loads to the free buf_2 nearest to it, and the script stops if that
buffer stands beyond the reach. ``make extended-metal-fix-eco`` now sets the
reach to 110 um, so that a route with a detour stays within the 125 to 150 um
that row M21 allows a nor4 of strength 1. Without ``METAL_FIX_REACH`` the
patch is unchanged.

In run emf-03b the nand3 of spare_register_bank_1 was taken, and the OR went
to spare_register_bank_0 with its groups beside it:

.. list-table::
   :header-rows: 1

   * - new net
     - spare cell
     - why this spare
   * - metal_fix_refused_low_0 and _1
     - spare_register_bank_0_nor4_0 and _1
     - the groups, as in release 1.2
   * - metal_fix_refused_low_2 and _3
     - spare_register_bank_1_nor4_0 and _1
     - as above
   * - metal_fix_refused_seen
     - spare_register_bank_0_nand3_0
     - the OR, chosen first, 169.1 um from the group nearest the bits. The
       nand4 and nand2 of spare_register_bank_1 would take three inputs
       there, and spare_register_bank_0_nand2_0 three as well.
   * - metal_fix_refused_far_0
     - spare_register_bank_1_nand2_0
     - joins the two groups of spare_register_bank_1, which lie beyond 110 um
       from the OR
   * - metal_fix_refused_far_repeated_0
     - spare_register_bank_1_buf_0
     - that island's buffer, which drives the 167.7 um to the OR's island
   * - metal_fix_refused_far_low_0
     - spare_register_bank_0_inv_1
     - the free inverter nearest to the OR
   * - metal_fix_status_refused_read_n
     - spare_register_bank_0_nand4_0
     - nearest free nand4 to the middle of its inputs (53.1 um)
   * - metal_fix_ack_rdata_4_next
     - spare_register_bank_0_mux2_0
     - nearest free mux2 (46.8 um)

No nand or nor of the patch had a load beyond the reach, so no buffer was
added after the choice. In run emf-03c the OR took
spare_register_bank_1_nand3_0, 5.3 um from the group nearest the bits, and
the script made the ten choices of release 1.2. Its routed DEF is release
1.2's extended-life metal-fix revision bit for bit, so no net and no spare
differs. Run emf-03d took the nand3 of both islands. The OR then went to
spare_grid_010_nand2_0, 197.9 um from the group nearest the bits, with both
register-bank islands joined and carried to it. Its loads, the status gate
and the mux in spare_register_bank_0, lie 173.7 um away, so
spare_grid_010_buf_0 carries the OR (``metal_fix_refused_seen_repeated``,
174.2 um, 0.126 ns).

Figures
-------

From the ECO's last session on its own extraction, the capacitance 12% above
nominal at the slow corner, with the extended-life constraints (hold
uncertainty 60 ps):

.. list-table::
   :header-rows: 1

   * - figure
     - emf-03a
     - emf-03b
     - emf-03c
     - emf-03d
   * - spares used
     - 10
     - 10
     - 10
     - 14
   * - changed nets (new)
     - 36 (10)
     - 38 (10)
     - 37 (10)
     - 44 (14)
   * - worst transition, new nets
     - 0.999 ns
     - 0.241 ns
     - 0.265 ns
     - 0.245 ns
   * - worst transition, rerouted nets
     - 0.586 ns
     - 0.585 ns
     - 0.507 ns
     - 0.604 ns
   * - setup slack, func, slow (through the patch)
     - +0.7394 (+3.0217) ns
     - +0.7394 (+3.0494) ns
     - +0.7394 (+3.1379) ns
     - +0.7394 (+3.0252) ns
   * - hold slack, func, fast (through the patch)
     - +0.0528 (+0.3980) ns
     - +0.0528 (+0.3508) ns
     - +0.0528 (+0.3184) ns
     - +0.0528 (+0.3930) ns
   * - router and antenna violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - misses
     - 6
     - 0
     - 0
     - 0
   * - routed DEF (SHA-256)
     - c5578c82...
     - eb89ddc5...
     - b820ee14...
     - 17614b78...

The worst rerouted net in emf-03a, emf-03b and emf-03d is ``_001814_``, the
qualifier, which a nor2 of the base drives for about 170 um to the status gate
in spare_register_bank_0. The reach does not cover gates of the base.

In every run the metal-fix checks against the extended-life DEF found no
cell added, removed, resized or moved and no rerouted net with the same pins,
and only Metal1 to Metal4 and Via1 to Via3 changed. The extended-life ECO's
checks against the base passed with 136 of 120,044 instances touched, no hold
buffer, the grid unchanged and the clock wiring unchanged (5,454 nets). Run
emf-03b::

    connections: pass, 11 instances changed 41 connections, 10 of them spares
    wiring: pass, 38 nets gained or lost pins (10 new), 28 nets rerouted;
      0 rerouted nets with the same pins
    masks: pass, layers changed: Metal1 (24 shapes lost, 32 gained), Metal2
      (211 shapes lost, 283 gained), Metal3 (163 shapes lost, 293 gained),
      Metal4 (20 shapes lost, 53 gained), Via1 (24 shapes lost, 32 gained),
      Via2 (65 shapes lost, 97 gained), Via3 (13 shapes lost, 34 gained)
    metal-fix-checks: no misses in timing, transition, load, router or antennas

The equivalence checker proved the routed netlist of emf-03b equal to the
patched RTL (EQUIVALENT, 95 s), and the scan flush passed on it, 17 chains
with 0 wrong bits.

Run mf-repeat-2 chose the seven spares of the metal-fix revision, and its
routed DEF is d5c2fd76c14514baf061c409fc68dcb92b8dd662cce2c25c17dbdc165f0f9534,
the release's.

The guard that stops the script on a far island of more than two groups,
which the OR's choice now rules out, was put back after these runs (commit
c853d54). With it, ``make extended-metal-fix-eco extended-metal-fix-checks
metal-fix-eco metal-fix-checks`` in a build of its own, from copies of
release-03's extended-life and base databases, again gave the routed DEFs
b820ee14... and d5c2fd76..., with every check passing, in 420 s.

Not run
-------

- No sign-off run was made on any of these layouts, and no hand-off views
  were written.
- The equivalence proof and the scan flush were run on emf-03b only. Run
  emf-03c gave release 1.2's DEF again, whose proof and flush are in record
  extended-metal-fix-01.
- The spacing check of row M17 was not run, since these runs start from the
  layout on which it fails.
- The inverter of a join is not a stacked gate, and the rule leaves it out.
  In emf-03d the second join's inverter stood in spare_register_bank_0, the
  nearest free one after spare_grid_010's only inverter, and drove 156 um
  (0.215 ns).
