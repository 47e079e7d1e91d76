# Cubeb-TRK hand-off views

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set corner_files [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_files $corner] cell_lib memory_suffix

# Read one corner and the routed design, since a view written with several
# corners loaded takes the slow clock-to-output at every one
read_liberty $::env(PLATFORM_DIR)/lib/$cell_lib.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $::env(SRAM_DIR)/lib/${name}_$memory_suffix.lib
}
read_db $::env(VIEW_ODB)

# Read the functional constraints without their port drivers. A timing model
# would count the driver of the clock port into every arc.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/cubeb_trk_$corner.spef
read_spef $views/cubeb_trk_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name cubeb_trk_$corner $views/cubeb_trk_$corner.lib
puts "Wrote $views/cubeb_trk_$corner.lib"

# Write the abstract, netlist and constraints once
if {$corner eq "slow"} {
    write_abstract_lef $views/cubeb_trk.lef
    write_verilog $views/cubeb_trk.v
    write_sdc $views/cubeb_trk.sdc
    puts "Wrote $views/cubeb_trk.lef, cubeb_trk.v and cubeb_trk.sdc"
}
