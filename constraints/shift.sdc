# Cubeb-TRK scan shift mode
set mode shift
source constraints/clocks.sdc

# Hold test mode on: memories idle and resets bypass their synchronisers
set_case_analysis 1 [get_ports scan_mode]

source constraints/ports.sdc
source constraints/crossings.sdc
