include = "signoff/cubeb_trk.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/cubeb_trk/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/cubeb_trk/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/cubeb_trk/base/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
