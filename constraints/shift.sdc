# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test pins
# scan shift with the reset synchronizers bypassed, so each domain takes its reset straight from its pin
set_case_analysis 1 [get_ports {scan_en test_mode}]

# design rules, drivers and loads
set_max_transition 1.2 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# core domain ports, scan chains 0 to 15 among them
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_inputs [get_ports [concat {update_strobe mover_valid mover_last mover_data[*] setpoint_ready} \
  [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat {mover_ready setpoint_valid setpoint_last setpoint_data[*]} \
  [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ring domain ports, scan chain 16 among them
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[16]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]
set_input_delay {*}$ring_outside -max 10.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 10.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# resets
# the tester holds both resets inactive through shift, so one shift period bounds their release
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# no hold check on the raw resets, which change only while the clocks stand
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# no chain crosses a domain, so only functional crossings remain, bounded by one shift period
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check toward the core, because the synchronizers and the held request words take any arrival
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# one shift period toward the ring side too
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check toward the ring side, for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
