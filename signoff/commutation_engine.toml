include = "signoff/commutation_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/commutation_engine/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/commutation_engine/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/commutation_engine/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
