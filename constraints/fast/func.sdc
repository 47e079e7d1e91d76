# Cubeb-TRK speed grade, functional mode
set mode func
source constraints/fast/clocks.sdc

# Hold test mode off: memories run and resets pass their synchronisers
set_case_analysis 0 [get_ports scan_mode]
# Hold scan shift off: flops load their functional inputs and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/fast/ports.sdc
source constraints/fast/crossings.sdc
