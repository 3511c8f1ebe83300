# setup repair before the clock tree, at the slow corner, then legal again
repair_timing_helper -setup
source [file join $::env(FLOW_DIR) pin_cells.tcl]
detailed_placement
check_placement
estimate_parasitics -placement
report_tns
report_wns

# the placed design as DEF, for readers that take no database
write_def $::env(RESULTS_DIR)/3_place.def
