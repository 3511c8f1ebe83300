{
  "top": "commutation_engine",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/ring_node.sv",
    "rtl/register_bank.sv",
    "rtl/mover_port.sv",
    "rtl/record_buffer.sv",
    "rtl/tile_scheduler.sv",
    "rtl/shared_term_unit.sv",
    "rtl/field_table.sv",
    "rtl/rotation.sv",
    "rtl/coil_lane.sv",
    "rtl/setpoint_store.sv",
    "rtl/setpoint_streamer.sv",
    "rtl/commutation_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "commutation_engine_tb",
    "files": ["tb/commutation_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=worst",
      "+test=edges",
      "+test=rules",
      "+test=table",
      "+test=backpressure",
      "+test=core_reset +case=workload",
      "+test=ring_reset +case=workload",
      "+test=resets +case=workload",
      "+test=numbering +case=workload",
      "+test=random_start +case=workload +verilator+rand+reset+2",
      "+test=crossing +case=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/commutation_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "latency_at_16_lanes_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
