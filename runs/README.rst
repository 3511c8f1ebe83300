Runs
====

Each row is one run of the flow on the full design (8 lanes, 91,184 synthesized
cells, 24 memories). Slack is setup at the slow corner (1.08 V, 125 C), with
ideal clocks and wire estimates from placement up to the placement rows, with
the built tree after it, at the global routes on their parasitics, and on
extracted parasitics once routed. Hold is at the same corner, before any hold
repair for placement rows and after it for the others (the routed row covers
both corners). Overflow is the router's global route (tracks over capacity
summed over all gcell edges, and the share of the die above what detailed
routing can fill), of the placed design for placement rows and after the tree
and its repair for the others. DRC is the detailed router's violation count.
Cell area leaves out the memories and fill cells. The last two counts are the
extended-life room: nets above 0.8 ns of transition, and hold endpoints within
20 ps of their limit at either corner. Memory timing rests on the kit's Liberty
models, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - cells
     - nets over 0.8 ns
     - hold within 20 ps
     - record
   * - place-01a
     - placement
     - -3.50
     - -18.64
     - -0.69
     - not run
     - not run
     - 1.869
     - 123,428
     - not measured
     - not measured
     - `place-01 <place-01.rst>`__
   * - place-01b
     - placement
     - +0.31
     - 0
     - -0.70
     - not run
     - not run
     - 1.840
     - 119,648
     - not measured
     - not measured
     - `place-01 <place-01.rst>`__
   * - place-02a
     - placement
     - +0.55
     - 0
     - -0.71
     - 60,656 (4.9%)
     - not run
     - 1.772
     - 110,928
     - not measured
     - not measured
     - `place-02 <place-02.rst>`__
   * - place-02b
     - placement
     - +0.53
     - 0
     - -0.70
     - 45,977 (2.8%)
     - not run
     - 1.780
     - not recorded
     - not measured
     - not measured
     - `place-02 <place-02.rst>`__
   * - place-02c
     - placement
     - not timed
     - not timed
     - not timed
     - 67,467 (4.3%)
     - not run
     - not measured
     - not measured
     - not measured
     - not measured
     - `place-02 <place-02.rst>`__ (failed, reverted)
   * - place-02d
     - placement
     - +0.57
     - 0
     - -0.70
     - 44,277 (2.8%)
     - not run
     - 1.771
     - 110,835
     - not measured
     - not measured
     - `place-02 <place-02.rst>`__
   * - cts-01
     - clock tree
     - +0.87
     - 0
     - +0.15
     - not run
     - not run
     - 1.930
     - not recorded
     - not measured
     - not measured
     - `place-02 <place-02.rst>`__
   * - place-03a
     - placement
     - +0.57
     - 0
     - -0.69
     - 867 (0.0%)
     - not run
     - 1.772
     - 110,823
     - not measured
     - not measured
     - `place-03 <place-03.rst>`__
   * - cts-02h
     - clock tree
     - +0.80
     - 0
     - +0.10
     - 53,822 (3.7%), failed
     - not run
     - not recorded
     - not recorded
     - not measured
     - not measured
     - `cts-02 <cts-02.rst>`__
   * - grt-02
     - global route
     - +0.63
     - 0
     - +0.07
     - 10,861 (0.5%)
     - not run
     - not recorded
     - not recorded
     - not measured
     - not measured
     - `place-03 <place-03.rst>`__
   * - grt-03
     - global route
     - +0.18
     - 0
     - +0.10
     - 10,421 (0.5%)
     - not run
     - not recorded
     - not recorded
     - not measured
     - not measured
     - `place-03 <place-03.rst>`__ (reverted)
   * - route-01
     - routed
     - +0.39
     - 0
     - +0.08
     - 4,028 (0.1%)
     - 0
     - 1.856
     - 116,572
     - 319
     - 0
     - `route-01 <route-01.rst>`__

   * - route-02 (run07)
     - global route, failed
     - -0.38 after the tree
     - not reached
     - +0.10 after the tree
     - 14,323 (0.9%), GRT-0232
     - not run
     - not recorded
     - not recorded
     - not measured
     - not measured
     - `route-02 <route-02.rst>`__ (dropped)
   * - route-02 (run08)
     - global route, stopped
     - -0.29
     - -16.56
     - -0.27
     - 1,354 (0.0%)
     - not run
     - not recorded
     - not recorded
     - not measured
     - not measured
     - `route-02 <route-02.rst>`__ (dropped)
   * - route-02
     - routed
     - +0.07
     - 0
     - +0.01
     - 1,354 (0.0%)
     - 0
     - 1.949
     - 120,334
     - 163
     - 2
     - `route-02 <route-02.rst>`__

   * - signoff-01
     - whole sign-off run, commit e5c656e
     - +0.414 (sign-off)
     - 0
     - +0.070 (sign-off)
     - not run
     - 0
     - 1.856
     - not recorded
     - not measured
     - not measured
     - `signoff-01 <signoff-01.rst>`__

   * - route-03
     - routed in a clean clone by CI, commit babacf1 (record buffer with read
       registers at the pins)
     - +0.718
     - 0
     - +0.036
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not measured
     - not measured
     - CI log: 12 passed, 0 failed in 963 s

   * - signoff-02
     - whole sign-off run on route-03, commit babacf1
     - met (sign-off slack 39 of 39)
     - 0
     - met
     - not run
     - 0
     - not recorded
     - not recorded
     - not measured
     - not measured
     - `signoff-02 <signoff-02.rst>`__

   * - route-04 (run04)
     - routed, failed setup
     - -0.646
     - not recorded
     - +0.058
     - 2,528 tracks on 1,470 edges
     - 0
     - 1.943
     - 120,617
     - not measured
     - not measured
     - `route-04 <route-04.rst>`__

   * - route-05 (run05)
     - routed; partial sign-off se05 failed electrical and hold
     - +0.640
     - 0
     - -0.010 (sign-off -0.025)
     - 2,578 tracks on 1,457 edges
     - 0
     - 1.928
     - 119,115
     - not measured
     - not measured
     - `route-05 <route-05.rst>`__

   * - route-06 (run06)
     - routed, failed hold
     - +0.284
     - 0
     - -0.014
     - 967 tracks on 745 edges
     - 0
     - 1.953
     - 119,224
     - not measured
     - not measured
     - `route-06 <route-06.rst>`__

   * - route-07 (run07)
     - routed; partial sign-off se07 failed electrical
     - +0.527
     - 0
     - +0.039
     - 1,139 tracks on 877 edges
     - 0
     - 1.944
     - 117,759
     - 34 (slow), 0 (fast)
     - 0 and 0
     - `route-07 <route-07.rst>`__

   * - route-08 (run08)
     - routed, side run
     - +0.410
     - 0
     - +0.098
     - 1,144 tracks on 891 edges
     - 0
     - 1.955
     - 119,203
     - 36 (slow), 0 (fast)
     - 0 and 0
     - `route-08 <route-08.rst>`__

   * - route-09 (run09)
     - routed; partial sign-off se09 failed electrical
     - +0.424
     - 0
     - +0.098
     - 1,032 tracks on 814 edges
     - 0
     - 1.956
     - 119,233
     - 20 (slow), 0 (fast)
     - 0 and 0
     - `route-08 <route-08.rst>`__

   * - route-10 (run10)
     - routed, commit 0eb9764
     - +0.857
     - 0
     - +0.113
     - 670 tracks on 477 edges
     - 0
     - 1.954
     - 118,061
     - 21 (slow), 0 (fast)
     - 0 and 0
     - `route-08 <route-08.rst>`__, `signoff-03 <signoff-03.rst>`__

   * - signoff-03
     - whole sign-off run on route-10, commit 0eb9764
     - +0.164 (sign-off)
     - 0
     - +0.079 (sign-off)
     - 670 tracks on 477 edges
     - 0
     - 1.954
     - 118,068
     - 21 (slow), 0 (fast)
     - 0 and 0
     - `signoff-03 <signoff-03.rst>`__

   * - route-11 (run11)
     - routed; partial sign-off se11 failed electrical
     - +0.791
     - 0
     - +0.052
     - 670 tracks on 477 edges
     - 0
     - 1.969
     - 118,120
     - 18 (slow), 0 (fast)
     - 0 and 0
     - `route-08 <route-08.rst>`__

   * - route-12 (run12)
     - routed; partial sign-off se12 failed electrical
     - +0.801
     - 0
     - +0.054
     - 670 tracks on 477 edges
     - 0
     - 1.969
     - 118,117
     - 18 (slow), 0 (fast)
     - 0 and 0
     - `route-08 <route-08.rst>`__

   * - route-13 (run13)
     - routed, commit 24768d4
     - +0.816
     - 0
     - +0.067
     - 670 tracks on 477 edges
     - 0
     - 1.971
     - 118,158
     - 8 (slow), 0 (fast)
     - 0 and 0
     - `route-08 <route-08.rst>`__, `signoff-04 <signoff-04.rst>`__

   * - signoff-04
     - whole sign-off run on route-13, commit 24768d4: SIGNOFF PASS
     - +0.760 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 670 tracks on 477 edges
     - 0
     - 1.971
     - 118,165
     - 8 (slow), 0 (fast)
     - 0 and 0
     - `signoff-04 <signoff-04.rst>`__

   * - release-base
     - release run on route-13, commit 24768d4: SIGNOFF PASS
     - +0.760 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 670 tracks on 477 edges
     - 0
     - 1.971
     - 118,165
     - 8 (slow), 0 (fast)
     - 0 and 0
     - `release-base <release-base.rst>`__

   * - eco-01
     - extended-life ECO on route-13, commit 9e3a78c
     - +0.762
     - 0
     - +0.033 (60 ps)
     - not run (incremental)
     - 0
     - 1.975
     - 118,315
     - 0
     - 0 and 0
     - `eco-01 <eco-01.rst>`__

   * - signoff-e01
     - whole sign-off run of the extended-life revision, commit cd54737: SIGNOFF PASS
     - +0.764 (sign-off)
     - 0
     - +0.033 (sign-off, 60 ps)
     - not run (incremental)
     - 0
     - 1.975
     - 118,315
     - 0
     - 0 and 0
     - `signoff-e01 <signoff-e01.rst>`__

   * - release-01, base
     - make release on a clean clone of commit c99a532, flow to GDS: SIGNOFF PASS (release)
     - +0.760 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 670 tracks on 477 edges
     - 0
     - 1.971
     - 118,165
     - 8 (slow), 0 (fast)
     - 0 and 0
     - `release-01 <release-01.rst>`__

   * - release-01, extended-life
     - the same command, ECO and release run of the revision: SIGNOFF PASS (release)
     - +0.764 (sign-off)
     - 0
     - +0.033 (sign-off, 60 ps)
     - not run (incremental)
     - 0
     - 1.975
     - 118,315
     - 0
     - 0 and 0
     - `release-01 <release-01.rst>`__

   * - spares-01e, base 1.1
     - the flow with 171 spare islands and 5.54 nF of decoupling, to GDS; partial sign-off rec-base
     - +0.740 (sign-off)
     - 0
     - +0.072 (sign-off)
     - 5,216 tracks on 3,427 edges over the adjusted capacity, all with free tracks
     - 0
     - 1.993
     - 120,020
     - 11 (slow, nominal RC), 45 (slow, sign-off's RC), 0 (fast)
     - 0 and 0
     - `spares-01 <spares-01.rst>`__

   * - eco-02, extended-life on base 1.1
     - the timing ECO on spares-01e; partial sign-off rec-ext
     - +0.739 (sign-off)
     - 0
     - +0.057 (sign-off, 60 ps)
     - not run (incremental)
     - 0
     - 1.996
     - 120,129
     - 0
     - 0 and 0
     - `eco-02 <eco-02.rst>`__

   * - metal-fix-01, metal-fix on base 1.1
     - the metal-only ECO on spares-01e; partial sign-off rec-mf
     - +0.740 (sign-off)
     - 0
     - +0.071 (sign-off)
     - not run (32 nets routed alone)
     - 0
     - 1.993
     - 120,020
     - as spares-01e
     - 0 and 0
     - `metal-fix-01 <metal-fix-01.rst>`__

   * - release-02, base
     - make release on a clean clone of commit f5ced18, flow to GDS: SIGNOFF PASS (release)
     - +0.740 (sign-off)
     - 0
     - +0.072 (sign-off)
     - as spares-01e
     - 0
     - 1.993
     - 120,020
     - 11 (slow, nominal RC), 45 (slow, sign-off's RC), 0 (fast)
     - 0 and 0
     - `release-02 <release-02.rst>`__

   * - release-02, extended-life
     - the same command, ECO and release run of the revision: SIGNOFF PASS (release)
     - +0.739 (sign-off)
     - 0
     - +0.057 (sign-off, 60 ps)
     - not run (incremental)
     - 0
     - 1.996
     - 120,129
     - 0
     - 0 and 0
     - `release-02 <release-02.rst>`__

   * - release-02, metal-fix
     - the same command, metal-only ECO and release run of the revision: SIGNOFF PASS (release)
     - +0.740 (sign-off)
     - 0
     - +0.071 (sign-off)
     - not run (32 nets routed alone)
     - 0
     - 1.993
     - 120,020
     - as the base
     - 0 and 0
     - `release-02 <release-02.rst>`__

   * - spare-register-01, trial on base 1.1
     - the metal-only spare-register trial on spares-01e, no revision; partial sign-off commutation_engine_spare_register
     - +0.740 (sign-off)
     - 0
     - +0.072 (sign-off)
     - not run (17 nets routed alone)
     - 0
     - 1.993
     - 120,020
     - as spares-01e
     - not measured
     - `spare-register-01 <spare-register-01.rst>`__
   * - extended-metal-fix-01, extended-life metal-fix on extended-life 1.1
     - the metal-only ECO on eco-02's layout, reach 130 um; partial sign-off emf-part
     - +0.739 (sign-off)
     - 0
     - +0.056 (sign-off, 60 ps)
     - not run (37 nets routed alone)
     - 0
     - 1.996
     - 120,129
     - 0
     - 0 and 0
     - `extended-metal-fix-01 <extended-metal-fix-01.rst>`__
   * - eco-03, extended-life on base 1.1, clock nets held
     - the timing ECO on spares-01e with the clock nets held; partial sign-off rec-ext2
     - +0.741 (sign-off)
     - 0
     - +0.053 (sign-off, 60 ps)
     - not run (incremental)
     - 0
     - 1.996
     - 120,129
     - 0
     - not measured
     - `eco-03 <eco-03.rst>`__
   * - emf-02, extended-life metal-fix on eco-03
     - the metal-only ECO on eco-03's layout, reach 130 um (run emf-02); partial sign-off rec-emf
     - +0.741 (sign-off)
     - 0
     - +0.053 (sign-off, 60 ps)
     - not run (37 nets routed alone)
     - 0
     - 1.996
     - 120,129
     - 0
     - not measured
     - `extended-metal-fix-01 <extended-metal-fix-01.rst>`__

   * - release-03, base
     - make release on a clean clone of commit 346e1f3, flow to GDS: SIGNOFF PASS (release); routed DEF eea039fe..., release-02's
     - +0.740 (sign-off)
     - 0
     - +0.072 (sign-off)
     - not run (same DEF as release-02)
     - 0
     - 1.993
     - 120,020
     - as release-02
     - as release-02
     - `release-03 <release-03.rst>`__
   * - release-03, extended-life
     - the same command, ECO with the clock nets held and release run of the revision: SIGNOFF PASS (release)
     - +0.741 (sign-off)
     - 0
     - +0.053 (sign-off, 60 ps)
     - not run (incremental)
     - 0
     - 1.996
     - 120,129
     - 0
     - not measured
     - `release-03 <release-03.rst>`__
   * - release-03, metal-fix
     - the same command, metal-only ECO and release run of the revision: SIGNOFF PASS (release); routed DEF d5c2fd76..., release-02's
     - +0.740 (sign-off)
     - 0
     - +0.071 (sign-off)
     - not run (32 nets routed alone)
     - 0
     - 1.993
     - 120,020
     - as the base
     - as release-02
     - `release-03 <release-03.rst>`__
   * - release-03, extended-life metal-fix
     - the same command, metal-only ECO on the extended-life layout and release run of the revision: SIGNOFF PASS (release)
     - +0.741 (sign-off)
     - 0
     - +0.053 (sign-off, 60 ps)
     - not run (37 nets routed alone)
     - 0
     - 1.996
     - 120,129
     - 0
     - not measured
     - `release-03 <release-03.rst>`__

   * - eco-04, trial of the extended-life ECO with the nets held before global routing ends
     - the timing ECO on spares-01e with the hold moved; no sign-off, not in a release
     - +0.739 (ECO's own)
     - 0
     - +0.053 (ECO's own, 60 ps)
     - 129 before rip-up, on 72 nets
     - 0
     - 1.996
     - 120,129
     - 0
     - not measured
     - `eco-04 <eco-04.rst>`__
   * - emf-03b, trial of the extended-life metal-fix with a nand3 taken
     - the metal-only ECO on eco-03's layout with the fixed reach (110 um from the OR) and spare_register_bank_1_nand3_0 taken; no sign-off, not in a release
     - +0.739 (ECO's own)
     - 0
     - +0.053 (ECO's own, 60 ps)
     - not run (38 nets routed alone)
     - 0
     - 1.996
     - 120,129
     - 0
     - not measured
     - `extended-metal-fix-02 <extended-metal-fix-02.rst>`__
   * - emf-03c, extended-life metal-fix on eco-03 with the fixed reach
     - the metal-only ECO on eco-03's layout, reach 110 um from the OR; routed DEF b820ee14..., release-03's
     - +0.739 (ECO's own)
     - 0
     - +0.053 (ECO's own, 60 ps)
     - not run (37 nets routed alone)
     - 0
     - 1.996
     - 120,129
     - 0
     - not measured
     - `extended-metal-fix-02 <extended-metal-fix-02.rst>`__
   * - eco-05, extended-life revision with the tree's rule kept
     - the timing ECO on spares-01e with the 89 nets of the rule unheld and the hold before global routing ends; rec-ext3 (every check but drc and lvs); routed DEF 64875994...
     - +0.741 (sign-off)
     - 0
     - +0.054 (sign-off, 60 ps)
     - 129 before rip-up, on 72 nets
     - 0
     - 1.996
     - 120,129
     - 0
     - not measured
     - `eco-05 <eco-05.rst>`__
   * - emf-04, extended-life metal-fix on eco-05
     - the metal-only ECO on eco-05's layout, reach 110 um from the OR; rec-emf3 (every check but drc and lvs); routed DEF e8d8b222...
     - +0.741 (sign-off)
     - 0
     - +0.053 (sign-off, 60 ps)
     - not run (37 nets routed alone)
     - 0
     - 1.996
     - 120,129
     - 0
     - not measured
     - `extended-metal-fix-03 <extended-metal-fix-03.rst>`__
   * - release-04, base
     - make release on a clean clone of commit 000c4f6, flow to GDS: SIGNOFF PASS (release); routed DEF eea039fe..., release-03's
     - +0.740 (sign-off)
     - 0
     - +0.072 (sign-off)
     - not run (same DEF as release-02)
     - 0
     - 1.993
     - 120,020
     - as release-02
     - as release-02
     - `release-04 <release-04.rst>`__
   * - release-04, extended-life
     - the same command, ECO with the tree's rule kept and release run of the revision: SIGNOFF PASS (release); routed DEF 64875994..., eco-05's
     - +0.741 (sign-off)
     - 0
     - +0.054 (sign-off, 60 ps)
     - 129 before rip-up, on 72 nets
     - 0
     - 1.996
     - 120,129
     - 0
     - not measured
     - `release-04 <release-04.rst>`__
   * - release-04, metal-fix
     - the same command, metal-only ECO and release run of the revision: SIGNOFF PASS (release); routed DEF d5c2fd76..., release-03's
     - +0.740 (sign-off)
     - 0
     - +0.071 (sign-off)
     - not run (32 nets routed alone)
     - 0
     - 1.993
     - 120,020
     - as the base
     - as release-02
     - `release-04 <release-04.rst>`__
   * - release-04, extended-life metal-fix
     - the same command, metal-only ECO on the extended-life layout and release run of the revision: SIGNOFF PASS (release); routed DEF e8d8b222..., emf-04's
     - +0.741 (sign-off)
     - 0
     - +0.053 (sign-off, 60 ps)
     - not run (37 nets routed alone)
     - 0
     - 1.996
     - 120,129
     - 0
     - not measured
     - `release-04 <release-04.rst>`__

Base 1.1 was built five times while spares-01 was made (spares-01a to
spares-01e); the rows above are the last build, whose routed DEF every later
run reproduced (eea039fe...). A first make release, on commit fb5c30c, signed
off the base and the extended-life revision but lost the metal-fix
revision's GDS before its sign-off (release-02, first attempt).

Checks run on their own beside the flow runs: `drc-01 <drc-01.rst>`__ (the
kit's extra DRC rules on the base revision), `antenna-01 <antenna-01.rst>`__
(the strict antenna deck on both revisions), `handoff-01 <handoff-01.rst>`__
(hand-off views from sign-off's parasitics), `faults-01 <faults-01.rst>`__
(stuck-at fault simulation of the routed base, 93.19% of the faults outside
the unused spares detected), `faults-02 <faults-02.rst>`__ (test generation
on the faults left, 95.55%), `faults-03 <faults-03.rst>`__ (a reset capture
for the flip-flop resets and their trees, 95.70%) and `touched-01
<touched-01.rst>`__ (the revision check with rewired instances counted as
touched, on release 1.3's layouts). `release-05 <release-05.rst>`__ made
release 1.3 again on a replaced machine: SIGNOFF PASS on all four revisions,
and every routed DEF and GDS equal to release-04's.

The placed layout of route-02, drawn by ``make layout-images`` (flow/images.tcl
in OpenROAD's viewer), and its congestion map at placement (flow/congestion_map.py,
yellow for one track over to red for ten and more, memories in grey), where 68
tracks are over on 63 gcell edges:

.. image:: placed_layout.png

.. image:: placed_congestion.png

CI runs
-------

CI runs ``make ci`` in a clean clone. On commit 528e3a5 it passed its 33 steps
in 22 minutes, beside two partial sign-off runs. The check of the clock rule's
spacing brought its tests in as a 34th step (``rule-spacing-test``). On commits
0a8207b and 34b8025 CI passed all 34 steps with 0 failures, in 1,623 s and
1,642 s (about 27 minutes), while a DRC run shared the machine. On commit
0357578, whose eco-checks and metal-fix-checks steps run the spacing check,
it passed all 34 steps in 1,637 s beside the release run of release 1.3. On
commit 24273ca, whose tests take in the test generation and the reset
capture of the fault coverage and the revision check's rewired count, it
passed all 34 steps in 1,378 s, alone on the machine. Each of these runs
stayed within the 30-minute aim.

Counts of nets over 0.8 ns
--------------------------

Two counts of base nets over 0.8 ns differ, 8 on route-13 from the flow's
figures and 46 in eco-01, because they read different parasitics. On base 1.1
the same script, database, slow Liberty and SDC counted 11 on the flow's
extraction at nominal RC (``make run-figures``) and 45 on sign-off's
slow-corner parasitics, which take the capacitance 1.12 times (``make
run-figures-signoff``, on the parasitics of rec-base). The extended-life ECO
counted the same 45 at its start (eco-02). Long nets behind weak drivers sit
just under 0.8 ns at nominal RC and cross it at maximum RC. The ECO's count is
the one that sign-off's limit follows.

Closed items
------------

These items have closed since the first sign-off:

- The hand-off views take sign-off's parasitics and time within 2 ps of it
  (handoff-01, release-02, and for all four revisions of release 1.2,
  release-03).
- The strict antenna deck found no marker on either revision of release 1.0
  (antenna-01), on any of release 1.1's three (release-02) or on the two new
  layouts of release 1.2 (release-03).
- The kit's extra DRC rules found no marker on the base revision (drc-01,
  release-03) nor on the other three revisions of release 1.2 (release-03).
- The extended-life ECO no longer moves clock wiring (eco-03).
- ``make eco-checks`` fails on the ECO's misses. With the check
  ``spare_wiring`` of eco/check_revision.py it also fails on any change to the
  wiring of a net of spares alone. It passes on release 1.2's extended-life
  DEF (16f9df42..., 550 nets, 10,489 shapes) and fails on release 1.1's
  (be53edfe...) on the two ties that its router had rerouted (Design review,
  row M20).
- After release 1.2, the metal-fix ECO with a reach chooses the OR's spare
  first and measures the reach of 110 um from it (Design review, row M21,
  record extended-metal-fix-02). It makes release 1.2's extended-life
  metal-fix and metal-fix revisions again bit for bit, and ends without a miss
  where the release's scripts left two nets over 0.8 ns.

The extended-life revision's own locked limits now state its hold uncertainty
and transition limit, and sign-off judges them. eco/check_constraints.py still
holds that revision's constraints to differ from the base's only in those two
figures.
