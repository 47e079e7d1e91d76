# Cubeb-TRK repair on the routed design

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set results $::env(RESULTS_DIR)

# Read both corners and the routed design
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty -corner slow $sram/lib/${name}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${name}_fast_1p32V_m55C.lib
}
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(PNR_SETUP_TCL)]} {
    source $::env(PNR_SETUP_TCL)
}
source $::env(PROJECT_DIR)/flow/fastroute.tcl

# Time the routed wires
proc extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/eco.spef
    read_spef -corner slow $::env(RESULTS_DIR)/eco.spef
    read_spef -corner fast $::env(RESULTS_DIR)/eco.spef
}
extract
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair on the routed wires, with the flow's margins, and place what changed
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Route the touched nets again, repair antennas and fill
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect

# Report the repaired design
extract
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/5_route.odb
write_sdc $results/5_route.sdc
