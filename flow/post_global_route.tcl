# timing repair on the global routes, done here and not by the flow's own step, so
# that new buffers and delay cells at the memory pins join their fences before
# legalization; outside them they were pushed below the bank groups and their
# wires ran round a memory, up to 3.2 ns of slew at a memory input
# port budgets count from the mean clock arrival, which the tree's repair has moved
# since the constraints were last read
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# a leaf clock buffer whose registers stand in the two facing fences of one channel
# joins the fence that holds most of them, at their middle; the tree builder puts it
# outside both, and legalization then took it past a memory (spares-01: a leaf 250 um
# below bank 7 for registers above it, its net routed round the bank at 2.0 mm and
# 304 ps of clock slew at the typical corner); its driver gets the trunk's strength,
# as in the clock tree stage
set block [ord::get_db_block]
set db [ord::get_db]
set adopted 0
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [$driver getGroup] ne "NULL" || [llength $sinks] == 0
      || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
    continue
  }
  set groups [dict create]
  set x 0
  set y 0
  foreach sink $sinks {
    set group [$sink getGroup]
    if {$group eq "NULL" || ![regexp {^sg13g2_s?dfrbp} [[$sink getMaster] getName]]} {
      set groups {}
      break
    }
    dict incr groups $group
    set box [$sink getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[dict size $groups] != 2} {
    continue
  }
  set group [lindex [lsort -integer -decreasing -stride 2 -index 1 $groups] 0]
  set region_box [lindex [[$group getRegion] getBoundaries] 0]
  set width [[$driver getMaster] getWidth]
  set height [[$driver getMaster] getHeight]
  set x [expr {min(max($x / [llength $sinks] - $width / 2, [$region_box xMin]), [$region_box xMax] - $width)}]
  set y [expr {min(max($y / [llength $sinks] - $height / 2, [$region_box yMin]), [$region_box yMax] - $height)}]
  $group addInst $driver
  $driver setLocation $x $y
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    set parent [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_(1|2|4)$} [[$parent getMaster] getName] -> kind]} {
      $parent swapMaster [$db findMaster sg13g2_${kind}_8]
    }
  }
  incr adopted
}
detailed_placement
global_route -end_incremental
utl::info FLW 962 "$adopted leaf clock buffers of registers in facing fences moved into one of them"
estimate_parasitics -global_routing

# sign-off's slow corner takes the extracted capacitance 1.12 times, which these estimates
# leave out, so the repair here aims 30% under each transition limit and 15% under each
# load limit, where the placement's aims 20% and 0 (spares-01: a memory output at 67.9 fF
# against 64 fF, and a register output at 1.22 ns whose estimate here read 0.93 ns)
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 15

# design rules are repaired with the test pins free: held constant, their fanout
# shows no transition, and the scan_en decodes at the memory pins ran up to 2.35 ns
proc repair_design_rules {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design_helper

  # a weak buffer or inverter on a long net, ports counted, gets a stronger one: the
  # estimates on the global routes read such nets far below extraction (signoff-03: a
  # sg13g2_inv_1 over 1.2 mm to a clock gate's test enable, 1.30 ns at sign-off; se11: a
  # sg13g2_buf_1 over 0.8 mm to an output pin, 1.27 ns)
  set db [ord::get_db]
  set upsized 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver NULL
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {$driver eq "NULL" || [$driver isDoNotTouch]
        || ![regexp {^sg13g2_(buf|inv)_(1|2)$} [[$driver getMaster] getName] -> kind]} {
      continue
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$length > 800} {
      $driver swapMaster [$db findMaster sg13g2_${kind}_8]
      incr upsized
    } elseif {$length > 400} {
      $driver swapMaster [$db findMaster sg13g2_${kind}_4]
      incr upsized
    }
  }
  utl::info FLW 961 "$upsized weak drivers of long nets upsized"
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

repair_design_rules
repair_timing_helper
source [file join $::env(FLOW_DIR) pin_cells.tcl]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# a second pass on the new buffers' own routes: repair timed them on estimates from
# placement, and wires that detour round a memory into its pin fence read up to 1.43 ns
# at sign-off (se12)
estimate_parasitics -global_routing
repair_design_rules
source [file join $::env(FLOW_DIR) pin_cells.tcl]
global_route -start_incremental
detailed_placement
global_route -end_incremental

# hold once more: the second pass and the moves into the fences took back some of the
# margin that the first repair left (spares-01: -0.04 ns here, -0.028 ns at sign-off);
# hold repair also weakens drivers, among them the buffers of the set-point outputs, so
# the design rules are repaired again after it (1.34 ns at an output without that)
estimate_parasitics -global_routing
repair_timing_helper -hold
source [file join $::env(FLOW_DIR) pin_cells.tcl]
global_route -start_incremental
detailed_placement
global_route -end_incremental

# a buffer or inverter that a memory output drives stands at the output pin, in the pin
# fence: joined to the fence at the middle of its pins, it left the memory the wire to
# there (spares-01: A_DOUT[46] of record buffer 3 at 67.9 fF against 64 fF, its buffer
# 243 um along the edge); the design rules below then size it for the wire that it drives
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set step [expr {round(([$macro getOrient] in {R0 MY} ? -6.0 : 6.0) * $dbu)}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || [$inst getGroup] eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      set region_box [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
      set box [$iterm getBBox]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$region_box xMin]), [$region_box xMax] - $width)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 + $step - $height / 2, [$region_box yMin]), [$region_box yMax] - $height)}]
      $inst setLocation $x $y
      incr moved
    }
  }
}
detailed_placement
global_route -end_incremental
utl::info FLW 963 "$moved buffers of memory outputs moved to their pins"

estimate_parasitics -global_routing
repair_design_rules
source [file join $::env(FLOW_DIR) pin_cells.tcl]
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
