# ECO 2 on ECO 1 of release 3.2: the code SRAMs' enables, address and data,
# the active code bank and the register port's pin registers of write flag,
# address and data taken off the resets, in metal alone
include = ["signoff/cubeb_trk_spare.limits.toml", "signoff/spare_power_sources.toml"]
name = "cubeb_trk_spare-metal2"
design = "build/spare_metal2/design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/cubeb_trk/spare_metal2/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/cubeb_trk/spare_metal2/6_final.def"
gds = "build/flow/results/ihp-sg13g2/cubeb_trk/spare_metal2/6_final.gds"

# ECO 1's routed layout is the start. Its cells, places and base layers,
# ports, pins and outline stay; the ECO changes wires, vias and the
# connections of placed cells only.
[frozen]
start = "build/flow/results/ihp-sg13g2/cubeb_trk/spare_metal1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "a metal-only ECO moves the reset pins of 78 registers from their reset nets to tie-high nets nearby, in Metal1 to Metal3 with Via1 and Via2"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 34 nets change in the ECO's report (run spare-metal2-1): 17 tie nets that
# gained pins and 17 reset nets that lost them; three more allow for nets
# that the sign-off counts by a pin's moved access alone
[[goal]]
figure = "nets_rerouted"
max = 37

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

# Hand-off views, written by make spare-metal2-views
[[rebuilt]]
committed = "views-spare-metal2/cubeb_trk*.l[ei][fb]"
built = "build/views-spare-metal2/cubeb_trk*.l[ei][fb]"
