# Cubeb-TRK congestion picture

# Read the layout as DEF
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $::env(SRAM_DIR)/lef/$name.lef
}
read_def $::env(PICTURE_DEF)

# Route the design globally again with the flow's resources, because the viewer
# can read neither the layout step's database nor its routes
source $::env(PROJECT_DIR)/flow/fastroute.tcl
global_route -allow_congestion -congestion_iterations 30

# Draw the congestion map over the die
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDefUnits])}]
save_image -resolution 1.5 \
    -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
    $::env(PICTURE_FILE)
exit
