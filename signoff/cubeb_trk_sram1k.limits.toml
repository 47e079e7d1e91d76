# Cubeb-TRK derivative with two 1,024-word sample memories: the spare-cell base's
# function after its first metal fix, at 64 times the sample rate, in a smaller
# outline, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 cells; ceiling twice the estimate
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
# TopMetal2 belongs to the chip grid
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# scan shift, 25 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# core clock, 130.944 MHz (64 x 2.046 MHz), 3% setup uncertainty
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 7.636
uncertainty_ns = [0.05, 0.230]

# host clock, 50 MHz
[[timing.clock]]
name = ["host_clk"]
modes = ["func", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# sample ingest, west edge, 65% of the core period outside
[[timing.port]]
name = ["smp_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.964]
output_ns = [0.0, 4.964]

# register port, east edge, 40% of the host period outside
[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# update done and status, east edge, 45% of the core period outside
[[timing.port]]
name = ["irq_*"]
modes = ["func", "capture"]
output_ns = [0.0, 3.437]

# scan ports outside shift, held to 40% of the core period
[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.055]
output_ns = [0.0, 3.055]

# every port in shift, 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained workload: an update of P passes within P x 8192 + 1500 cycles
[[goal]]
figure = "update_overhead_cycles"
value = "bench_update_cycles - 8192 * bench_update_passes"
max = 1500

# outline of the two-memory sample store, 1.4:1 wide: 93% of the compact
# derivative's 2,206,521 um2, from 72,517 um2 less memory and one strip row less
[[goal]]
figure = "die_area_um2"
max = 2050000

# power of the sustained workload at 7.636 ns: no more than the spare-cell
# base's bound; the larger memories' read energy adds about 0.03 mW
[[goal]]
figure = "power_mw"
max = 11.5
