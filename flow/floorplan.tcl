# Cubeb-TRK macro placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set left [expr {[$core xMin] / $dbu}]
set right [expr {[$core xMax] / $dbu}]
set bottom [expr {[$core yMin] / $dbu}]
set top [expr {[$core yMax] / $dbu}]
set halo 10.0
set channel 100.0

proc memory {wrapper master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "${wrapper}?u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "Expected one $master in $wrapper, found [llength $found]."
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

# Measure the rows
set big_width [expr {[[$sample0 getMaster] getWidth] / $dbu}]
set big_height [expr {[[$sample0 getMaster] getHeight] / $dbu}]
set small_width [expr {[[$code0 getMaster] getWidth] / $dbu}]
set small_height [expr {[[$code0 getMaster] getHeight] / $dbu}]
set gap [expr {($right - $left - 2 * $big_width - $small_width) / 2}]
if {$gap < 60.0} {
    utl::error FLW 902 "Gap between memories of a row is [format %.1f $gap] um, under 60 um."
}
set second [expr {$left + $big_width + $gap}]

# Place the north row with its pins facing south
put $sample0 $left [expr {$top - $big_height}] R0
put $sample1 $second [expr {$top - $big_height}] R0
put $code0 [expr {$right - $small_width}] [expr {$top - $small_height}] R0

# Place the second row across the sample channel, pins facing north. Its top
# edge goes 1 um below a row boundary, because an edge 0.26 um below one left the
# rail of the fill cells above 0.20 um from the memories' Metal1 (M1.e, 0.22 um).
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set channel_bottom [expr {$top - $big_height - $channel + 1.0}]
set channel_bottom [expr {$bottom + floor(($channel_bottom - $bottom) / $row_height) * $row_height - 1.0}]
put $sample2 $left [expr {$channel_bottom - $big_height}] MX
put $sample3 $second [expr {$channel_bottom - $big_height}] MX
put $code1 [expr {$right - $small_width}] [expr {$channel_bottom - $small_height}] MX

# Place the surface row along the south edge, pins facing north
put $surface0 $left $bottom MX
put $surface1 $second $bottom MX

# Keep cells a halo away from every memory
foreach inst [list $sample0 $sample1 $sample2 $sample3 $code0 $code1 $surface0 $surface1] {
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# Leave the gaps between memories of a row to the broadcast and stall nets. A soft
# blockage keeps the placer's cells out and lets repair buffers in.
foreach {west east} [list $sample0 $sample1 $sample1 $code0 $sample2 $sample3 $sample3 $code1 $surface0 $surface1] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set margin [expr {round($halo * $dbu)}]
    set gap_blockage [odb::dbBlockage_create $block \
        [expr {[$west_box xMax] + $margin}] [expr {min([$west_box yMin], [$east_box yMin])}] \
        [expr {[$east_box xMin] - $margin}] [expr {max([$west_box yMax], [$east_box yMax])}]]
    $gap_blockage setSoft
}
