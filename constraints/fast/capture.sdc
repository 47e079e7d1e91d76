# Cubeb-TRK speed grade, scan capture mode
set mode capture
source constraints/fast/clocks.sdc

# Hold test mode on: memories idle and resets bypass their synchronisers
set_case_analysis 1 [get_ports scan_mode]
# Hold scan shift off: the capture pulse loads the functional inputs
set_case_analysis 0 [get_ports scan_en]

source constraints/fast/ports.sdc
source constraints/fast/crossings.sdc
