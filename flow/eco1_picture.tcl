# Cubeb-TRK ECO picture

# Read the layout as DEF
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $::env(SRAM_DIR)/lef/$name.lef
}
read_def $::env(PICTURE_DEF)

# Mark the cells that the ECO added, which the viewer does only with its
# window open, off screen
foreach pattern $::env(PICTURE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
}

# Draw the macros and cells without wires and fill
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    gui::set_display_controls $control visible false
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDefUnits])}]
save_image -resolution 1.5 \
    -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
    $::env(PICTURE_FILE)
exit
