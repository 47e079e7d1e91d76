# Cubeb-TRK compact macro placement

source $::env(PROJECT_DIR)/flow/compact_geometry.tcl

proc memory {wrapper master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "${wrapper}?u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 932 "Expected one $master in $wrapper, found [llength $found]."
    }
    return [lindex $found 0]
}

proc put {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
    puts [format "Placed %s %s at %.2f %.2f to %.2f %.2f" [$inst getName] $orient \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Find the memories
set big RM_IHPSG13_1P_512x64_c2_bm_bist
set small RM_IHPSG13_1P_256x16_c2_bm_bist
set sample0 [memory u_sample_ram0 $big]
set sample1 [memory u_sample_ram1 $big]
set sample2 [memory u_sample_ram2 $big]
set sample3 [memory u_sample_ram3 $big]
set code0 [memory u_code_ram0 $small]
set code1 [memory u_code_ram1 $small]
set surface0 [memory u_surface_ram0 $big]
set surface1 [memory u_surface_ram1 $big]

# Place the north row a halo apart, pins facing the sample channel
put $sample0 $left $north_y R0
put $sample1 $pair_x $north_y R0

# Place the second row across the channel, pins facing it, with the one gap
put $sample2 $left $second_y MX
put $sample3 $gap_right $second_y MX

# Place the surface row along the south edge a halo apart, pins facing north
put $surface0 $left $bottom MX
put $surface1 $pair_x $bottom MX

# Stand the code memories at the east end of the logic region, pins facing it
put $code0 $code_x $code_upper_y R0
put $code1 $code_x $code_lower_y MX

# Keep cells a halo away from every memory
foreach inst [list $sample0 $sample1 $sample2 $sample3 $code0 $code1 $surface0 $surface1] {
    set box [$inst getBBox]
    set margin [um $halo]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# Leave the second row's gap to the read data and stall nets. A soft blockage
# keeps the placer's cells out and lets repair buffers in.
set gap_blockage [odb::dbBlockage_create $block [um [expr {$gap_left + $halo}]] [um $second_y] \
    [um [expr {$gap_right - $halo}]] [um $channel_bottom]]
$gap_blockage setSoft

# Keep cells out of the north row's pocket. Cells there talk to the logic
# region below the second row, and their wires crowded the die edge beside
# u_sample_ram3 (run compact-t5a).
odb::dbBlockage_create $block [um $pocket_left] [um $north_y] [um $right] [um $top]
