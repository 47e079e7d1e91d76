# Cubeb-TRK ECO 1 picture

# Read the layout as DEF
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $::env(SRAM_DIR)/lef/$name.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Collect the nets on the pins that the ECO moved and the cells that hold them
set nets {}
set cells {}
set handle [open $::env(PICTURE_PINS)]
foreach pin [split [string trim [read $handle]] "\n"] {
    lassign [split $pin /] cell_name term_name
    set inst [$block findInst $cell_name]
    set iterm [$inst findITerm $term_name]
    lappend cells $cell_name
    if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
    }
}
close $handle
set nets [lsort -unique $nets]
set cells [lsort -unique $cells]
puts "Marking [llength $nets] nets and [llength $cells] cells"

# Mark them in the two highlight groups
foreach name $nets {
    select -type Net -name $name -highlight 0
}
foreach name $cells {
    select -type Inst -name $name -highlight 1
}

# Draw cells and marked nets only
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    gui::set_display_controls $control visible false
}

# Frame the cells on the marked nets with a margin
set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
}
set margin [expr {20 * $dbu}]
save_image -resolution 0.2 \
    -area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
                [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]] \
    $::env(PICTURE_FILE)
exit
