# Cubeb-TRK power grid

# Connect the supplies, memories included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails, Metal4 and Metal5 straps, and TopMetal1 straps
# that are the block's supply pins. The rails climb by the Metal4 straps, because
# Metal5 runs along them and would cut direct stacks to TopMetal1. TopMetal2 stays
# free for the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 50.4 -offset 6.3
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the memories' Metal4 supply pins with Metal5 straps
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 25.2 -offset 6.3
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
