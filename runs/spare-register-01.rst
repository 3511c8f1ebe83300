spare-register-01: REFUSED_SEEN from a spare flip-flop, a trial on base 1.1
===========================================================================

``make spare-register-trial`` takes a copy of base 1.1's routed database
(record spares-01; routed DEF eea039fe...) and makes STATUS bit 4,
REFUSED_SEEN, as a register of its own from a spare flip-flop and spare gates,
which is the trial that Design review, row M9, asks for. The register is set
by a refusal and cleared by a write of REFUSED and by the core reset. A
refusal in the cycle of a clearing write keeps it set, as it keeps REFUSED at
1, so the bit reads as in the metal-fix revision, at the same address and from
the same cycle (Interface, section Registers). The RTL change is
eco/spare_register/rtl.patch. The testbench change, eco/spare_register/tb.patch,
is the metal-fix revision's with its refused-seen run, since the bit must read
the same. The trial gives no revision, no sign-off configuration of its own
and no hand-off.

The figures below are from the run of ``make spare-register-trial`` on commit
012582d with empty trial folders and every tool on 3 threads, and from the
partial sign-off run named below. No cell is added, removed, resized or
moved, fill and decoupling cells included.

The change
----------

The next state of the register is a refusal, or REFUSED_SEEN without a clear.
That is an o21ai of the strobe's inverse, accept and a nand2 of REFUSED_SEEN
with the clear's inverse, so the register needs no MUX2 or AOI21, only the
island's NAND2 and O21AI. The answer path is the metal-fix revision's:
``u_register_bank.ack_rdata[4]`` takes 1 when a read of STATUS starts without
error while REFUSED_SEEN is 1, and its old next state otherwise. The ECO
script takes the nets that it reads from the base and checks each against
the cell that drives it. Accept is followed back through two inverters to
the and4 of the strobe and ENABLE.

.. list-table::
   :header-rows: 1

   * - new net or pin
     - spare cell
     - inputs
     - distance from the middle of its inputs
   * - REFUSED_SEEN (the flip-flop's own output, ``spare_register_bank_1_sdfrbpq_1_Q``)
     - spare_register_bank_1_sdfrbpq_1
     - D from spare_register_refused_seen_next, RESET_B from ``net28540``
     - 104.1 um (from its inputs and the answer register)
   * - spare_register_hold_n
     - spare_register_bank_1_nand2_0
     - REFUSED_SEEN, the clear's inverse (``_037838_``)
     - 25.1 um
   * - spare_register_refused_seen_next
     - spare_register_bank_1_o21ai_0
     - the strobe's inverse (``net20060``), accept (``net18704``), the net above
     - 89.4 um
   * - spare_register_status_refused_read_n
     - spare_register_bank_1_nand4_1
     - start, read without error, address of STATUS, REFUSED_SEEN
     - 66.4 um
   * - spare_register_ack_rdata_4_next
     - spare_register_bank_1_mux2_0
     - the old next state of ``ack_rdata[4]``, selected while the net above is 1
     - 39.8 um

All five spares stand in the island beside the REFUSED counter, at about
(530, 113) um. The metal-fix revision took seven spares of two islands for
the same bit, since its OR of the sixteen REFUSED bits needs four NOR4 and a
NAND4. The 17 changed nets (4 new) are routed on Metal2 to Metal4 with
every other net held, 1,828 um of global route and 0 router violations.
The ECO took 83 s, and its routed DEF (0e2fe389...) came out the same in
every run of the trial.

Reset and clock
---------------

The script gives the register the nearest leaf of the core reset tree that
has fewer than 8 loads and leads back through buffers to the mux that
bypasses the core reset synchronizer in test mode::

    [INFO FLW-1141] reset of refused_seen: net28540 from rebuffer28557 sg13g2_buf_1, 5 loads before,
      24.8 um away, below _080042_ (u_core_reset.g_sync_assert.third_stage or its bypass)

``net28540`` is six buffers below ``_080042_`` (rebuffer28557, 28546, 28560,
28574, 28616 and 28571), and now drives 6 loads against the kit's fanout
limit of 8. The base flow reserves no load on the reset leaves, which row
M9's fix asks for. Of the 20 reset nets whose drivers lie within 200 um of
the two register-bank islands, 11 already drive 8 loads, and the nearest leaf
with room was found only by the search above.

The flip-flop keeps its clock leaf, ``clknet_leaf_442_clk`` from
``clkbuf_leaf_442_clk`` (sg13g2_buf_4, 8 loads, ungated), which hangs from
``clknet_17_21__f_clk`` like the leaves 440 and 443 of the REFUSED counter.

Timing
------

The ECO's last session times the layout on OpenROAD's extraction, with
func.sdc as the base uses it (hold uncertainty 40 ps, 5% derates), and lists
every register that the new flip-flop reads and feeds, with the clock's
arrival at each register after its edge. Skew is the capturing arrival less
the launching one, and the net skew adds back the clock reconvergence
pessimism that the check takes off. At the fast corner the flip-flop's clock
arrives at 1.225 ns early and 1.354 ns late, and the registers that it reads
launch at 1.224 to 1.254 ns::

    hold into the register, func_fast, 18 registers, worst first:
      spare_register_bank_1_sdfrbpq_1      launch 1.2247 capture 1.3537 skew +0.1290 pessimism -0.1285 net +0.0005 slack +0.2811
      u_mover_port.strobe$_DFF_PP0_        launch 1.2263 capture 1.3537 skew +0.1274 pessimism -0.1132 net +0.0142 slack +0.4127
      u_register_bank.stale$_DFFE_PP1P_    launch 1.2242 capture 1.3537 skew +0.1295 pessimism -0.1209 net +0.0086 slack +0.5838
      ...
    hold from the register, func_fast, 3 registers, worst first:
      u_register_bank.counter[32]$_DFFE_PP0P_  launch 1.2247 capture 1.3540 skew +0.1293 pessimism -0.1209 net +0.0084 slack +0.2121
      u_register_bank.ack_rdata[4]$_DFFE_PP_   launch 1.2247 capture 1.3617 skew +0.1370 pessimism -0.0933 net +0.0437 slack +0.2705
    removal of its reset, func_fast, 1 registers, worst first:
      u_core_reset.g_sync_assert.third_stage$_DFF_P_  launch 1.2538 capture 1.3537 ... net -0.0133 slack +1.0168

The net skew against the 18 registers that it reads lies between -0.013 and
+0.031 ns, and against the registers that it feeds between +0.001 and
+0.044 ns. The path to ``counter[32]`` is the scan chain, into its SCD,
with +0.212 ns, and the register's own loop through the NAND2 and the O21AI
has +0.281 ns, so no hold cell is needed. At the slow corner the worst setup
path into the register comes from ``settle_count[1]`` through the clear,
+3.796 ns, the held ring address of a register access leaves +4.304 ns of its
8 ns bound, the path from the register to ``ack_rdata[4]`` has +6.319 ns and
the reset's recovery +4.728 ns. The whole layout::

    func_slow: setup 0.7389 hold 0.2826, through the patch setup 3.1342 hold 0.5921
    func_fast: setup 3.2874 hold 0.0717, through the patch setup 6.1778 hold 0.2121
    0 pins over the transition limit, 0 over the load limit, worst transition on the new nets 0.287 ns
    0 antenna violations
    0 router violations

Sign-off's own timing agrees. ``make spare-register-signoff`` ran sign-off
on the trial with ``--only frozen,corners,parasitics,slack,clocks,electrical``
and 3 jobs, from a copy of the metal-fix revision's configuration that the
target writes into the build folder with the trial's sources and layout
(out folder commutation_engine_spare_register, 9 min 57 s)::

    PASS  frozen       12 of 12 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      12 of 12 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=8 setup_slack_ns=0.74031 hold_slack_ns=0.072003
    SIGNOFF PARTIAL commutation_engine_spare_register (not signed off): 6 passed

The frozen check found 0 cells added, removed, resized or moved, 17 nets
rerouted, and no change to the clock tree, the base layers or Via4 to
TopMetal2. Its timing at the new register's pins, from its sta.tsv, equals
the last session's within a picosecond:

.. list-table::
   :header-rows: 1

   * - check at the fast corner (func)
     - slack
     - check at the slow corner (func)
     - slack
   * - hold, the register's own loop to its D
     - +0.281 ns
     - setup to its D, from ``settle_count[1]``
     - +3.796 ns
   * - hold, its Q to ``ack_rdata[4]``
     - +0.270 ns
     - setup to its D, from the held ring address
     - +4.304 ns
   * - hold, its Q to ``counter[32]``/SCD
     - +0.212 ns
     - setup to ``ack_rdata[4]`` through the new gates, from the held ring address
     - +3.134 ns
   * - removal of its reset
     - +1.016 ns
     - recovery of its reset
     - +4.728 ns

The trial's checks
------------------

``make spare-register-checks`` runs the metal-fix revision's checks of the
trial against the base DEF::

    cells: pass, 427910 cells in the start, fill included: 0 added, 0 removed, 0 resized,
      0 moved or otherwise placed
    connections: pass, 6 instances changed 19 connections, 5 of them spares
      (spare_register_bank_1_mux2_0, spare_register_bank_1_nand2_0,
      spare_register_bank_1_nand4_1, spare_register_bank_1_o21ai_0,
      spare_register_bank_1_sdfrbpq_1), 1 other instances (u_register_bank.ack_rdata\[4\]$_DFFE_PP_)
    wiring: pass, 17 nets gained or lost pins (4 new), 13 nets rerouted;
      0 rerouted nets with the same pins
    masks: pass, layers changed: Metal1 (19 shapes lost, 23 gained), Metal2 (122 shapes lost,
      124 gained), Metal3 (96 shapes lost, 186 gained), Metal4 (20 shapes lost, 106 gained),
      Via1 (19 shapes lost, 23 gained), Via2 (34 shapes lost, 48 gained), Via3 (13 shapes lost,
      60 gained); no shapes at all on TopVia2, TopMetal2 in the start
    spare-register-checks: no misses in timing, transition, load, router or antennas

The flip-flop's CLK, SCE, SCD and Q keep their nets, so only its D and RESET_B
moved off the island's ties.

Function, equivalence and scan
------------------------------

``make spare-register-bench`` ran the patched testbench on the patched RTL: 0
of its 12 runs failed, and the refused-seen run judged REFUSED_SEEN on 29
STATUS reads and counted 2 of the 9 strobes stepped through a minimum core
reset, as in the metal-fix revision. ``make spare-register-bench-base`` ran
the refused-seen run on the base RTL, which fails as it must (19 errors, the
first ``STATUS reads 00000000: REFUSED_SEEN is 0, expected 1``). ``make
spare-register-xcheck`` passed on the patched RTL. The patched RTL
synthesizes to 91,412 cells with 13,791 registers, one more than the base's
13,790.

The equivalence checker proved the trial's routed netlist equal to the
patched RTL (``make spare-register-equivalence``: EQUIVALENT in 71 s, with
registers free and ``scan_en`` at 0). On a copy of that netlist with the
flip-flop's RESET_B left on its tie, the proof did not pass: after 960 s the
checker stopped without a proof (exit 2), found no partner for one register
of the RTL and asked for the reset to be named, so the target fails. It gave
no counterexample.

The scan flush passed on the trial's routed netlist (``make
spare-register-scan-flush``): 17 chains of 865 or 866 flip-flops and one of
124, 898 bits compared on each, 0 wrong, and no memory enabled. The chain
script fails on a scan flip-flop that is on no chain. The new register is
flip-flop 456 of the 866 on chain 1, between
``spare_register_bank_1_sdfrbpq_0`` and ``u_register_bank.counter[32]``, as
in the base.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.1
     - metal-fix revision (metal-fix-01)
     - spare-register trial
   * - spares used, of them flip-flops
     - none
     - 7, none
     - 5, 1
   * - changed nets, global route
     - none
     - 32, 4,485 um
     - 17, 1,828 um
   * - worst transition on the new nets, slow
     - none
     - 0.909 ns
     - 0.287 ns
   * - setup, func, slow (ECO's last session)
     - +0.740 ns (sign-off)
     - +0.7389 ns
     - +0.7389 ns
   * - hold, func, fast (ECO's last session)
     - +0.072 ns (sign-off)
     - +0.0709 ns
     - +0.0717 ns
   * - worst hold through the change, fast
     - none
     - +0.3461 ns
     - +0.2121 ns

Make and the shared scripts
---------------------------

The trial runs the metal-fix revision's routing session, splice and last
session. The last session now takes the nets that it times as the patch from
``METAL_FIX_PATCH_NETS`` and sources the trial's timing report from
``METAL_FIX_FINAL_REPORTS``. Without them it does as before. The metal-fix
revision's ECO, made again in the same clone up to its DEF (``make
build/metal_fix_eco/6_final.def``, 116 s, without the GDS merge), gave the
routed DEF d5c2fd76... again, with the same netlist and the same timing lines
as release 1.1's build. The first run of the trial redid the ECO inside the
proof, whose sub-make has its own STAMPS, as the metal-fix revision once did
(commit f5ced18). The trial's stamp now stays in the base's stamp folder.
``make spare-register-trial`` then passed its 9 steps in 250 s (the first run
took 351 s) on 3 threads, and ``make spare-register-signoff`` adds about 10
minutes. Neither is part of CI. Synthesis and the equivalence checker now take their
thread counts from make variables in tools/, whose defaults are the counts
that they had. The base's synthesis on 3 threads gave release 1.1's netlist
byte for byte.

Not run
-------

Not run on the trial: the rest of sign-off (function, equiv, rtl, structure,
crossings, routing, antenna, power, IR drop, DRC and LVS), the GDS merge,
the strict antenna deck, the testbench on the routed netlist, ``make
spare-faults`` and the extended-life revision's limits. The tests of the
metal-fix checks (``make metal-fix-checks-test``) were not run again, since
the checks did not change. The proof on the netlist with the reset left on
its tie failed as it should, but by running out of a proof, not with a
counterexample. The testbench cannot tell the register from the metal-fix
revision's decode, since both read the same in every cycle, so the RTL
runs pass on either, and only the base RTL's run fails.
