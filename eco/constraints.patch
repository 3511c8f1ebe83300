--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -7,7 +7,7 @@
 }
 
 set_clock_uncertainty -setup 0.24 [all_clocks]
-set_clock_uncertainty -hold 0.04 [all_clocks]
+set_clock_uncertainty -hold 0.06 [all_clocks]
 
 # on-chip variation
 set_timing_derate -early 0.95 -cell_delay
@@ -20,7 +20,7 @@
 set_case_analysis 0 [get_ports {scan_en test_mode}]
 
 # design rules, drivers and loads
-set_max_transition 1.2 [current_design]
+set_max_transition 0.8 [current_design]
 set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
 set_load 0.010 [all_outputs]
 
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -7,7 +7,7 @@
 }
 
 set_clock_uncertainty -setup 0.24 [all_clocks]
-set_clock_uncertainty -hold 0.04 [all_clocks]
+set_clock_uncertainty -hold 0.06 [all_clocks]
 
 # on-chip variation
 set_timing_derate -early 0.95 -cell_delay
@@ -20,7 +20,7 @@
 set_case_analysis 1 [get_ports {scan_en test_mode}]
 
 # design rules, drivers and loads
-set_max_transition 1.2 [current_design]
+set_max_transition 0.8 [current_design]
 set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
 set_load 0.010 [all_outputs]
 
