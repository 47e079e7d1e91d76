# Cubeb-TRK scan capture mode
set mode capture
source constraints/clocks.sdc

# Hold test mode on: memories idle and resets bypass their synchronisers
set_case_analysis 1 [get_ports scan_mode]
# Hold scan shift off: the capture pulse loads the functional inputs
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/crossings.sdc
