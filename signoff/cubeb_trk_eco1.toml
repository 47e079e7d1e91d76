# ECO 1 of release 1.0: the power sum of the update, joined to the released layout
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the ECO stitches its new flops into them; the RTL ties scan_out low"

# The released layout is the start. Ports, pins and their order, the outline
# and the place of every start cell stay; the ECO adds cells and rewires.
[frozen]
start = "build/flow/results/ihp-sg13g2/cubeb_trk/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the released layout adds the power sum's registers and logic, joined at the inputs of the answer registers, and leaves every start cell in place"

# Targets of the ECO, set from the patch: 240 logic cells, 28 flops and 4
# clock leaf buffers (272 cells) with a quarter more for the repair's buffers;
# no start cell moved or resized; the 353 nets that the patch changes or adds,
# with a quarter more for the repair, and the neighbours that the router moves
# to make way for new pins and wires, about one for every two new cells. A
# first goal of 440 nets left out those neighbours and failed at 540 in run
# eco1-try1, in which the router moved 155 of them (runs/eco1.rst).
[[goal]]
figure = "cells_added"
max = 340

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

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

# Hand-off views of the ECO layout, written by make eco1-views
[[rebuilt]]
committed = "views-eco1/cubeb_trk*.l[ei][fb]"
built = "build/views-eco1/cubeb_trk*.l[ei][fb]"
