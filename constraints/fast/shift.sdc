# Cubeb-TRK speed grade, scan shift mode
set mode shift
source constraints/fast/clocks.sdc

# Hold test mode on: memories idle and resets bypass their synchronisers
set_case_analysis 1 [get_ports scan_mode]

source constraints/fast/ports.sdc
source constraints/fast/crossings.sdc
