# Cubeb-TRK synthesis
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# Read the slow corner, memories last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# Read the layers, so that wires are estimated from them
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Bar the kit's barred cells, and scan flops, which the layout swaps in itself
set_dont_use [concat $::env(DONT_USE_CELLS) {sg13g2_sdf*}]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register of the RTL under its own name and polarity, so that the
# cloned stall registers and the synchroniser stages survive
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $::env(DESIGN_NAME) -parameter LANES=$::env(LANES) {*}$::env(DESIGN_FILES)
link_design

# Keep the instantiated clock gates, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# Keep the revision field, where the design has one: both tie cells of every
# bit and the bit's net into the register read multiplexer, so that the
# constant is not folded into the multiplexer
set revision_cells [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_tie*" *u_revision*]
if {[llength $revision_cells] > 0} {
    set_dont_touch $revision_cells
    set_dont_touch [get_nets -quiet -hierarchical *u_revision*]
}

read_sdc -read_dir constraints -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build and write the netlist
synthesize -stages $results/1_2_stages
report_results
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
write_netlist $results/1_2_yosys.v
