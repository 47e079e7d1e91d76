# Cubeb-TRK timing of one mode at the slow corner

# Constraints folder of the configuration, constraints/ unless SDC_DIR names another
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

# Read the slow corner and the layout
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $::env(SRAM_DIR)/lib/${name}_slow_1p08V_125C.lib
}
read_db $::env(TIMING_ODB)
read_sdc $sdc_dir/$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the constraints' gaps, then slack
puts "== check_setup"
check_setup -verbose
puts "== worst paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts [format "MODE %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $::env(MODE) \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
