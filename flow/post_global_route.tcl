# timing repair on the global routes, done here and not by the flow's own step, so
# that new buffers and delay cells at the memory pins join their fences before
# legalization; outside them they were pushed below the bank groups and their
# wires ran round a memory, up to 3.2 ns of slew at a memory input
# port budgets count from the mean clock arrival, which the tree's repair has moved
# since the constraints were last read
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -global_routing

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

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
