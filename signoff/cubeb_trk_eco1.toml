include = ["signoff/cubeb_trk.limits.toml", "signoff/power_sources.toml"]
name = "cubeb_trk-eco1"
design = "build/eco1/design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/cubeb_trk/eco1/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/cubeb_trk/eco1/6_final.def"
gds = "build/flow/results/ihp-sg13g2/cubeb_trk/eco1/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
