# Cubeb-TRK speed grade clocks: the core clock at 130.944 MHz (64 times the
# 2.046 MHz sample rate), held to 7.636 ns; shift and the host clock as in release 1.0

# Define the core clock
if {$mode eq "shift"} {
    create_clock -name core_clk -period 40.0 [get_ports core_clk]
    set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
} else {
    create_clock -name core_clk -period 7.636 [get_ports core_clk]
    set_clock_uncertainty -setup 0.230 [get_clocks core_clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Define the host clock
if {$mode eq "shift"} {
    create_clock -name host_clk -period 40.0 [get_ports host_clk]
    set_clock_uncertainty -setup 1.2 [get_clocks host_clk]
} else {
    create_clock -name host_clk -period 20.0 [get_ports host_clk]
    set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
