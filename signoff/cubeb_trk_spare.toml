# Release 3.2 base: release 3.1's function with the metal-programmable revision
# field, laid out again in the same outline, pins, floorplan and clock gates
# with spare-cell clusters for metal-only changes
include = ["signoff/cubeb_trk_spare.limits.toml", "signoff/spare_power_sources.toml"]
name = "cubeb_trk_spare"
design = "build/spare/design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/cubeb_trk/spare/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/cubeb_trk/spare/6_final.def"
gds = "build/flow/results/ihp-sg13g2/cubeb_trk/spare/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fast/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.forward_q", "u_regport.core_ack", "u_regport.core_ready"]
reason = "the forwarded request into the core, and the core's acknowledge and ready state into the host, each through a two-stage cubeb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_write", "u_regport.hold_addr", "u_regport.hold_wdata"]
reason = "address, write flag and data are held in host registers from before the forwarded request rises until the core acknowledge falls, and the core takes them on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.answer_err", "u_regport.answer_rdata"]
reason = "the core holds its answer from before its acknowledge rises until the request falls, and the host takes it on the synchronised acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "asserted asynchronously and released through the core's two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_host_reset_sync.stage1_q", "u_host_reset_sync.stage2_q"]
modes = ["func"]
reason = "asserted asynchronously and released through the host's two-stage reset synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "host_rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode the reset synchronisers are bypassed, so that the tester drives both resets directly and holds them inactive while it shifts and captures"

# Hand-off views, written by make spare-views
[[rebuilt]]
committed = "views-spare/cubeb_trk*.l[ei][fb]"
built = "build/views-spare/cubeb_trk*.l[ei][fb]"
