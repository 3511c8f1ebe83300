extended-metal-fix-01: extended-life metal-fix revision on extended-life 1.1
============================================================================

``make extended-metal-fix-eco`` takes a copy of the extended-life revision's
routed database of release 1.1 (record eco-02, routed DEF be53edfe...) and
makes STATUS bit 4, REFUSED_SEEN (Interface, section Registers), from spare
gates alone, with the metal-fix revision's RTL patch and scripts. The
revision is held to the extended-life limits: every new or rerouted net within
0.8 ns of transition at sign-off's slow corner, hold with 60 ps of
uncertainty at both corners, and setup clean. No cell is added, removed,
resized or moved against the extended-life revision, fill and decoupling
cells included, and only Metal1 to Metal4 and Via1 to Via3 change.

The start is the extended-life revision of release 1.1, whose ECO routing did
not yet hold the clock nets. The revision of release 1.2 differs from it only
in that routing, so the run must be repeated on it once ``make eco`` has built
it. Every choice below is made by the script from the database, and nothing
names a net or a spare of this start.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - emf-01a
     - the metal-fix revision's patch unchanged on the extended-life database
       (no reach limit)
     - two new nets over 0.8 ns, ``make metal-fix-checks`` fails
   * - emf-01b
     - ``make extended-metal-fix-eco`` (reach 130 um), its checks, the
       equivalence proof and the scan flush
     - no misses, the checks of that commit pass (the clock-wiring
       comparison came later), EQUIVALENT, SCAN FLUSH PASS
   * - emf-part
     - ``signoff run signoff/commutation_engine_extended_metal_fix.toml --only
       frozen,slack,electrical,antenna,parasitics -j 4``
     - SIGNOFF PARTIAL, 5 checks passed
   * - emf
     - the whole sign-off run, ``-j 4``
     - stopped after 18 minutes, its process killed by the kernel for want of
       memory while other jobs ran; 19 checks had passed
   * - emf-rec
     - ``signoff run ... --only function,logic,layout,timing,project --record
       -j 4``, every check but drc and lvs
     - SIGNOFF PARTIAL, 28 checks passed, rows of runs/signoff.csv written
   * - emf-decks
     - ``signoff run ... --only decks -j 2``
     - lvs passed 11 of 11 items; drc had not finished when this record was
       written
   * - mf-repeat
     - ``make metal-fix-eco`` on base 1.1 after these changes
     - routed DEF d5c2fd76..., as release 1.1 built it
   * - emf-02
     - the ECO, its checks, the proof and the scan flush on the extended-life
       revision of release 1.2 (record eco-03)
     - no misses, all checks pass, the clock-wiring comparison included,
       EQUIVALENT, SCAN FLUSH PASS
   * - rec-emf
     - ``signoff run ... --only function,logic,layout,timing,project --record
       -j 5`` on emf-02
     - SIGNOFF PARTIAL, 28 checks passed, rows of runs/signoff.csv renewed

Cause
-----

The metal-fix patch groups the sixteen REFUSED bits in fours on the four free
nor4 spares nearest to them. Two of those stand in the island
spare_register_bank_1, beside the counters, and two in
spare_register_bank_0, about 180 um away, and all four outputs went to the OR
in spare_register_bank_1. In run emf-01a the ECO's last session, timed with
the extended-life constraints, lists::

    spare_register_bank_1_nand4_1/B: transition 0.8862 ns over 0.8000 ns
    spare_register_bank_0_nor4_1/Y: transition 0.8861 ns over 0.8000 ns
    spare_register_bank_1_nand4_1/A: transition 0.8784 ns over 0.8000 ns
    spare_register_bank_0_nor4_0/Y: transition 0.8783 ns over 0.8000 ns
    metal_fix_refused_low_0: new net, transition 0.8784 ns over 0.8000 ns
    metal_fix_refused_low_1: new net, transition 0.8862 ns over 0.8000 ns

These are the nets of 173.4 and 167.9 um that a nor4 of strength 1 drives,
beyond the 130 um that such a gate reaches within 0.8 ns (Design review,
row M6). Setup and hold were met. On base 1.1 the same net reached 0.909 ns
against the base's 1.2 ns (record metal-fix-01).

Fix
---

With ``METAL_FIX_REACH`` set, a group gate farther than the reach from the
nor4 nearest to the bits no longer drives the OR itself. The groups of its
island are joined there by a nand2, the island's buffer carries the join to
the OR's island, and an inverter there gives it back the sense of a group.
The OR then takes three inputs, on a nand3. ``make extended-metal-fix-eco``
sets the reach to 130 um. Without it the patch is the metal-fix revision's,
and run mf-repeat gave the metal-fix revision's routed DEF again, bit for bit.

The spares of run emf-01b, each the free spare of its kind nearest to the
middle of its inputs unless said otherwise:

.. list-table::
   :header-rows: 1

   * - new net
     - spare cell
     - inputs
     - distance from the middle of its inputs
     - why this spare
   * - metal_fix_refused_low_0
     - spare_register_bank_0_nor4_0
     - REFUSED bits 1 to 4 (``counter[17]`` to ``counter[20]``)
     - 170.3 um
     - among the four free nor4 nearest to the bits; the two nearest stand in
       spare_register_bank_1, the next two in this island
   * - metal_fix_refused_low_1
     - spare_register_bank_0_nor4_1
     - REFUSED bits 0, 9, 10, 11
     - 205.1 um
     - as above
   * - metal_fix_refused_low_2
     - spare_register_bank_1_nor4_0
     - REFUSED bits 5, 8, 12, 15
     - 57.8 um
     - nearest free nor4 to the bits
   * - metal_fix_refused_low_3
     - spare_register_bank_1_nor4_1
     - REFUSED bits 6, 7, 13, 14
     - 88.6 um
     - as above, and the nor4 that the reach is measured from
   * - metal_fix_refused_far_0
     - spare_register_bank_0_nand2_0
     - metal_fix_refused_low_0 and metal_fix_refused_low_1
     - 9.1 um
     - joins that island's two groups where they are, so that no nor4 drives
       the long net
   * - metal_fix_refused_far_repeated_0
     - spare_register_bank_0_buf_0
     - the join
     - 7.1 um
     - the island's buffer (sg13g2_buf_2), the repeater for the 185 um to the
       OR's island
   * - metal_fix_refused_far_low_0
     - spare_register_bank_1_inv_1
     - the repeated join
     - 183.1 um
     - the free inverter nearest to the OR's island, not to its input, so
       that the long net is the buffer's
   * - metal_fix_refused_seen
     - spare_register_bank_1_nand3_0
     - the two near groups and the inverted join
     - 3.2 um
     - nearest free nand3
   * - metal_fix_status_refused_read_n
     - spare_register_bank_1_nand4_1
     - start, read without error, address of STATUS, REFUSED_SEEN
     - 69.2 um
     - nearest free nand4
   * - metal_fix_ack_rdata_4_next
     - spare_register_bank_1_mux2_0
     - the old next state, selected while the net above is 1
     - 42.5 um
     - nearest free mux2

Nets and transitions
--------------------

Routed length and worst transition of each new net, at the slow corner on the
ECO's own extraction with the capacitance 12% above nominal, as sign-off's slow
corner takes it (run emf-01b,
metal_fix_nets.txt), against the limit of 0.8 ns:

.. list-table::
   :header-rows: 1

   * - new net
     - length
     - transition
   * - metal_fix_refused_low_0
     - 12.4 um
     - 0.265 ns
   * - metal_fix_refused_low_1
     - 6.8 um
     - 0.244 ns
   * - metal_fix_refused_low_2
     - 9.1 um
     - 0.225 ns
   * - metal_fix_refused_low_3
     - 4.7 um
     - 0.220 ns
   * - metal_fix_refused_far_0
     - 5.7 um
     - 0.096 ns
   * - metal_fix_refused_far_repeated_0
     - 184.9 um
     - 0.101 ns
   * - metal_fix_refused_far_low_0
     - 11.1 um
     - 0.053 ns
   * - metal_fix_refused_seen
     - 18.7 um
     - 0.182 ns
   * - metal_fix_status_refused_read_n
     - 3.0 um
     - 0.220 ns
   * - metal_fix_ack_rdata_4_next
     - 84.7 um
     - 0.099 ns

The 27 rerouted nets are the 16 REFUSED bits (86 to 249 um, 0.212 to 0.419
ns), the start, qualifier, address and old next-state nets (91 to 198 um,
0.264 to 0.508 ns, the worst ``_037559_`` of the nor3 that drives the start
at 138.8 um) and seven tie nets of the two islands. The flip-flops drive the
REFUSED bits to the far island within 0.42 ns, so those nets need no
repeater.

.. list-table::
   :header-rows: 1

   * - figure (ECO's last session, extended-life constraints)
     - emf-01a, no reach limit
     - emf-01b, reach 130 um
   * - spares used
     - 7
     - 10
   * - changed nets (new)
     - 32 (7)
     - 37 (10)
   * - worst transition, new nets
     - 0.886 ns
     - 0.265 ns
   * - worst transition, rerouted nets
     - 0.560 ns
     - 0.508 ns
   * - pins over 0.8 ns
     - 4
     - 0
   * - setup slack, func, slow
     - +0.7379 ns (through the patch +3.1504)
     - +0.7379 ns (through the patch +3.1598)
   * - hold slack, func, slow
     - +0.2532 ns (through the patch +0.9226)
     - +0.2532 ns (through the patch +0.9235)
   * - hold slack, func, fast
     - +0.0556 ns (through the patch +0.3215)
     - +0.0557 ns (through the patch +0.3196)
   * - misses
     - 6 (the lines above)
     - 0

The last session of emf-01b, with hold uncertainty 0.06 ns and the 0.8 ns
limit (eco/constraints.patch)::

    func_slow: setup 0.7379 hold 0.2532, through the patch setup 3.1598 hold 0.9235
    func_fast: setup 3.2950 hold 0.0557, through the patch setup 6.1883 hold 0.3196
    shift_slow: setup 26.6151 hold 0.2532, through the patch setup 35.1598 hold 0.9234
    shift_fast: setup 28.4950 hold 0.0557, through the patch setup 38.1883 hold 0.3196
    0 pins over the transition limit, 0 over the load limit, worst transition
      on the new nets 0.265 ns, on the rerouted nets 0.508 ns
    0 antenna violations
    0 router violations

The whole layout's worst hold at the fast corner, +0.0557 ns, is the path
from the port ``mover_last`` to ``u_mover_port.beat_last``, as in the
extended-life revision, and crosses no new or rerouted net. Through the
change it is +0.3196 ns.

The revision's own checks
-------------------------

``make extended-metal-fix-checks`` (run emf-01b) runs the metal-fix checks
against the extended-life DEF::

    cells: pass, 427884 cells in the start, fill included: 0 added, 0 removed,
      0 resized, 0 moved or otherwise placed
    connections: pass, 11 instances changed 41 connections, 10 of them spares
      (...), 1 other instances (u_register_bank.ack_rdata\[4\]$_DFFE_PP_)
    wiring: pass, 37 nets gained or lost pins (10 new), 27 nets rerouted;
      0 rerouted nets with the same pins
    masks: pass, layers changed: Metal1 (30 shapes lost, 38 gained), Metal2
      (237 shapes lost, 310 gained), Metal3 (180 shapes lost, 327 gained),
      Metal4 (20 shapes lost, 50 gained), Via1 (30 shapes lost, 38 gained),
      Via2 (73 shapes lost, 108 gained), Via3 (13 shapes lost, 31 gained);
      no shapes at all on TopVia2, TopMetal2 in the start
    metal-fix-checks: no misses in timing, transition, load, router or antennas

and the extended-life ECO's targets against the base 1.1 DEF, for both
changes together::

    touched: pass, 136 of 120044 instances (0.11%): 109 added, 27 resized,
      3 moved, 0 removed, target under 3.0%
    hold_area: pass, 0 hold buffers of 0.0 um2 in 1995659 um2 of cells (0.000%)
    moves: pass, largest move 5.0 sites (load_slew40586), 3 cells moved,
      0 to another row
    grid: pass, 2 special nets, 129928 shapes and vias unchanged

The touched count is the extended-life ECO's alone, since the check counts
added, removed, resized and moved cells. The metal fix rewires 11 more
instances, 147 of 120,044 together (0.12%). The spare check of those targets
is left out here, since this revision uses spares by design, and every other
check that eco/check_revision.py holds runs. In run emf-01a the same
``make metal-fix-checks`` failed on the misses above.

Function, equivalence and scan
------------------------------

The equivalence checker proved the revision's routed netlist equal to the
patched RTL (``make extended-metal-fix-equivalence-eco``, EQUIVALENT after
114 s). The scan flush passed on the routed netlist: 17 chains (16 of 865 or
866 flip-flops and one of 124), 898 bits compared on each, 0 wrong, and the
24 memories never enabled in shift. ``make metal-fix-xcheck`` passed on the
patched RTL, which both revisions share (2,419 core and 387 ring samples
after reset, 0 unknown).

Sign-off
--------

The partial run emf-part (``--only frozen,slack,electrical,antenna,parasitics
-j 4``, 5 min 47 s) passed all five checks under the extended-life limits.
Its frozen check passed 12 of 12 items against the extended-life revision's
DEF: base_layers, ports, pins, pin_order, outline and clock_tree unchanged,
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged, with
cells_added, cells_removed, cells_resized and cells_moved all 0 and
nets_rerouted 37. Slack passed 39 of 39 items, electrical 19 of 19, antenna
1 of 1 and parasitics 3 of 3.

The whole run emf stopped after 18 minutes, when the kernel killed its
process for want of memory while other jobs used the machine; lock, design,
size, structure, bench, placement, crossings, electrical, slack, corners,
antenna, coverage, grid, constrained, clocks, exceptions, sdc, frozen and
power had passed. Run emf-rec then ran every check but drc and lvs with
``--record`` (38 min 42 s): 28 passed, among them bench (16 of 16), gatesim
(24 of 24), mutants, equiv, rtl (7 of 7, 1,888 of 48,430 compare points on
random cycles), routing (0 opens, 0 shorts, 0 violations), ir and goals,
and rebuilt, levels, faults and record had nothing to judge. It wrote the
revision's 17 rows of runs/signoff.csv. In run emf-decks lvs passed 11 of
11 items in 25 minutes, with the kit's memories as black boxes, and drc was
still running 37 minutes in when the run was stopped.

.. list-table::
   :header-rows: 1

   * - figure
     - extended-life 1.1 (record eco-02 and runs/signoff.csv)
     - this revision (emf-part unless named)
   * - setup slack, func, slow / typical / fast
     - +0.739 / +2.614 / +3.295 ns
     - +0.739 / +2.614 / +3.295 ns
   * - hold slack with 60 ps, func, slow / typical / fast
     - +0.252 / +0.142 / +0.057 ns
     - +0.252 / +0.142 / +0.056 ns
   * - setup slack at the slow corner and hold slack at the fast corner, shift
     - +26.613 ns, +0.057 ns
     - +26.613 ns, +0.056 ns
   * - worst transition, slow corner (limit 0.8 ns)
     - 0.7725 ns
     - 0.7725 ns (rebuffer20362/A, not a net of the change)
   * - wire length, vias (emf-rec)
     - 9.560 m
     - 9.562 m, 880,605
   * - power with the workload (emf-rec)
     - 140.00 mW
     - 140.00 mW
   * - synthesized cells
     - 91,250
     - 91,208 (the patched RTL)

The fast corner's hold slack is 0.7 ps below the extended-life revision's
(+0.0564 against +0.0572 ns in runs/signoff.csv). Through the change it is
+0.32 ns in the ECO's last session.

The metal-fix revision
----------------------

After these changes, ``make metal-fix-eco
METAL_FIX_BASE_DIR=.../commutation_engine/base`` on base 1.1 (run mf-repeat)
chose the same seven spares and gave a routed DEF whose SHA-256 is
d5c2fd76c14514baf061c409fc68dcb92b8dd662cce2c25c17dbdc165f0f9534, the
release's. Its last session now also reports the worst rerouted net, 0.563 ns
on ``_037559_``, against the base's 1.2 ns.

On the extended-life revision of release 1.2
--------------------------------------------

Run emf-02 repeated ``make extended-metal-fix-eco extended-metal-fix-checks
extended-metal-fix-equivalence-eco extended-metal-fix-scan-flush`` on the
extended-life revision that holds the clock nets (record eco-03, routed DEF
16f9df42...), with the make variables at their defaults. The script chose the
same ten spares as in emf-01b, and the revision's routed DEF is b820ee14...,
the same in the working build and in CI's. Its last session::

    func_slow: setup 0.7394 hold 0.2436, through the patch setup 3.1379 hold 0.9229
    func_fast: setup 3.2917 hold 0.0528, through the patch setup 6.1814 hold 0.3184
    shift_slow: setup 26.6118 hold 0.2437, through the patch setup 35.1379 hold 0.9228
    shift_fast: setup 28.4917 hold 0.0528, through the patch setup 38.1814 hold 0.3184
    0 pins over the transition limit, 0 over the load limit, worst transition
      on the new nets 0.265 ns, on the rerouted nets 0.507 ns
    0 antenna violations
    0 router violations

The metal-fix checks passed against the extended-life DEF with the same
counts as in emf-01b but for Metal2 (309 shapes gained) and Metal3 (325), and
the extended-life ECO's checks passed against the base, the clock-wiring
comparison included::

    touched: pass, 136 of 120044 instances (0.11%): 109 added, 27 resized, 3 moved, 0 removed
    clock_wiring: pass, 5454 clock nets, 154164 shapes and 24901 pins unchanged

The equivalence checker proved the routed netlist equal to the patched RTL
(EQUIVALENT, 73 s), and the scan flush passed, 17 chains with 0 wrong bits.
The partial sign-off run rec-emf (every check but drc and lvs, with
``--record``) passed its 28 checks and renewed the revision's rows of
runs/signoff.csv: setup slack +0.741 ns at the slow corner, hold slack with
60 ps +0.053 ns at the fast corner, 140.17 mW and 9.562 m of wire. The
release run's verdict on the revision is in record release-03.

Times
-----

On 4 threads: the ECO 97 s and the GDS merge about 15 s (1 min 54 s for
``make extended-metal-fix-eco``), the checks 1 min 34 s, synthesis of the
patched RTL and the equivalence proof 2 min 11 s, the scan flush 5 s,
mf-repeat 1 min 53 s. Sign-off: emf-part 5 min 47 s, emf-rec 38 min 42 s.

Not run
-------

- Sign-off's drc check has no result yet on this revision (run emf-decks),
  so no whole sign-off run of the revision has finished.
- The patched testbench outside sign-off and its refused_seen run on the
  base RTL were not run again, since the RTL and testbench patches are the
  metal-fix revision's (record metal-fix-01). Sign-off's bench and gatesim
  checks ran the patched testbench on the RTL and on the netlists in
  emf-rec.
- The strict antenna deck was not run on this revision's GDS.
- The runs above start from the extended-life revision of release 1.1. The
  section below repeats them on the revision of release 1.2.
- The comparison of clock wiring with the base was added to
  eco/check_revision.py after runs emf-01a and emf-01b. On their start it
  fails on the three clock nets that release 1.1's ECO moved (record eco-03).
- No hand-off views were written for this revision.
