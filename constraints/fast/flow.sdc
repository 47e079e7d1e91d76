# Cubeb-TRK speed grade, layout constraints
set mode func
source constraints/fast/clocks.sdc

# Hold test mode off: memories run and resets pass their synchronisers
set_case_analysis 0 [get_ports scan_mode]

source constraints/fast/ports.sdc
source constraints/fast/crossings.sdc

# scan_en is left free here so that its buffer tree is built and timed. In shift it
# enters each domain on that domain's clock, and both clocks then share one period.
set_input_delay {*}$host_ref -max $scan_budget [get_ports scan_en] -add_delay
set_input_delay {*}$host_ref -min 0.0 [get_ports scan_en] -add_delay
# The scan enable reaches host registers only on the host clock's own edges
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks host_clk]
# The scan enable reaches core registers only on the core clock's own edges
set_false_path -from [get_clocks host_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Repair hold into the memories 0.1 ns past the locked margin. Their input hold is
# 0.9 ns at the slow corner, and a repair that stops at the edge left misses there
# once the routes were extracted.
set_clock_uncertainty -hold 0.15 [get_pins {*/A_CLK}]
