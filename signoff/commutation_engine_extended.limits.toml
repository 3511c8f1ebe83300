# extended-life revision: hold uncertainty 60 ps at both corners, core-net
# transition 0.8 ns; every other limit is the base revision's
kind = "block"
kit = "ihp-sg13g2"
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.06, 0.24]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.06, 0.24]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.24]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.06, 0.24]

[[timing.port]]
name = ["mover_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["update_strobe"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["setpoint_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# tester timing in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_slots_per_cycle"
min = 1.0

# 700 cycles at 16 lanes, 1,400 at 8
[[goal]]
figure = "latency_at_16_lanes_cycles"
value = "bench_max_latency_cycles * bench_lanes / 16"
max = 700

# outline frozen at RTL freeze: 58% utilization of the routed design, 1.6:1,
# die 3788.16 x 2377.62 um
[[goal]]
figure = "die_area_um2"
max = 9010000
