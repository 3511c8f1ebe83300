# clocks
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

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
# functional mode holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# design rules, drivers and loads
set_max_transition 1.2 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# mover port
set mover_inputs [get_ports {mover_valid mover_last mover_data[*]}]
set_input_delay {*}$core_outside -max 3.6 $mover_inputs
set_input_delay {*}$core_outside -min 0.0 $mover_inputs
set_output_delay {*}$core_outside -max 3.6 [get_ports mover_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports mover_ready]

# update strobe
set_input_delay {*}$core_outside -max 3.2 [get_ports update_strobe]
set_input_delay {*}$core_outside -min 0.0 [get_ports update_strobe]

# set-point port
set setpoint_outputs [get_ports {setpoint_valid setpoint_last setpoint_data[*]}]
set_input_delay {*}$core_outside -max 3.2 [get_ports setpoint_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports setpoint_ready]
set_output_delay {*}$core_outside -max 3.2 $setpoint_outputs
set_output_delay {*}$core_outside -min 0.0 $setpoint_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan ports
# chains 0 to 15 run on clk and chain 16 on ring_clk
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_outside -max 3.2 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.2 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$ring_outside -max 3.2 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 3.2 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[16]}]

# resets
# rst_n is sampled by the core reset synchronizer, so a bound of one core period only delays release by a cycle
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer takes any arrival, so there is no hold check on the raw core reset
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n clears the ring domain at once and is released through its synchronizer, one ring period at most
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# asserted at any time and released through the synchronizer, so there is no hold check on the raw ring reset
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# the ring side holds address, data and direction while the request is up, and the core reads them two
# synchronizer stages after the request, so one core period bounds them and the request alike
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check toward the core, because the synchronizers and the held request words take any arrival
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the core holds answer data while the acknowledge is up, and the ring side reads them after its own
# synchronizer, so one ring period bounds them
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check toward the ring side, for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
