# timing repair on the global routes, done here and not by the flow's own step, so
# that new buffers and delay cells at the memory pins join their fences before
# legalization; outside them they were pushed below the bank groups and their
# wires ran round a memory, up to 3.2 ns of slew at a memory input
estimate_parasitics -global_routing
repair_design_helper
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
