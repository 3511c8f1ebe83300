include = "signoff/commutation_engine_extended.limits.toml"
# the patched RTL and its testbench, written by make metal-fix-source
design = "build/metal_fix/design.json"
# a flat block of about 118,000 cells and 9 mm2 of die
patience = 3

# the revision is the metal-only ECO of the extended-life revision's routed database
# (make extended-metal-fix-eco)
[vars]
eco = "build/eco"
metal_fix = "build/extended_metal_fix_eco"

[files]
synth = "build/metal_fix/synth/commutation_engine.v"
def = "$metal_fix/6_final.def"
gds = "$metal_fix/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the extended-life revision's constraints: the base's with hold uncertainty 0.06 ns and a
# transition limit of 0.8 ns (eco/constraints.patch)
[[mode]]
name = "func"
sdc = ["$eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive through shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is sampled by its own synchronizer, so both of its edges reach the core on clock edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset clears its synchronizer at once and is released through it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_register_bank.ack", "u_register_bank.core_active"]
reason = "request, acknowledge and the core's reset state each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_addr", "u_ring_node.req_write", "u_ring_node.req_wdata"]
reason = "held while the request is up, and used by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bank.ack_rdata", "u_register_bank.ack_error"]
reason = "held while the acknowledge is up, and taken by the ring node only after the synchronized acknowledge"

[[timing.macro_pin]]
name = [
  "u_field_table.u_table_bank*.u_sram.u_macro/A_DOUT*",
  "u_setpoint_store.u_setpoint_buffer*.u_sram.u_macro/A_DOUT*",
  "u_record_buffer.u_record_buffer*.u_sram.u_macro/A_DOUT*",
]
reason = "the kit's memory Liberty gives the A_DOUT load limit as 6.4e-14 in a library whose unit is the picofarad, a limit that no load meets; the flow reads run-time copies with 0.064 pF, and each output drives its read register at the pins"

# the ECO rewires spare cells and routes only the nets whose pins change, below Metal5,
# so every cell, fill included, and the grid's masks stay as in the extended-life
# revision; the layout has no shapes on TopVia2 and TopMetal2, which are held so that
# none appear
[frozen]
start = "$eco/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
