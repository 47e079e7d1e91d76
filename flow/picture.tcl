# Cubeb-TRK layout picture

# Read the layout as DEF
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $::env(SRAM_DIR)/lef/$name.lef
}
read_def $::env(PICTURE_DEF)

# Draw the macros and cells, with the signal and clock wires once routed
set routes [expr {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)}]
save_image -width 1600 \
    -display_option [list Nets/Signal $routes] \
    -display_option [list Nets/Clock $routes] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list {Instances/Physical/Fill cell} false] \
    $::env(PICTURE_FILE)
