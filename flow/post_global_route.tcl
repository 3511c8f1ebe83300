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
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper
source [file join $::env(FLOW_DIR) pin_cells.tcl]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
