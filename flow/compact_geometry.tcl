# Cubeb-TRK compact floorplan geometry

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set left [expr {[$core xMin] / $dbu}]
set right [expr {[$core xMax] / $dbu}]
set bottom [expr {[$core yMin] / $dbu}]
set top [expr {[$core yMax] / $dbu}]
set site_width 0.48
set row_height 3.78
set halo 10.0
set channel 100.0

# Measure the memories
set big_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set small_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x16_c2_bm_bist]
set big_width [expr {[$big_master getWidth] / $dbu}]
set big_height [expr {[$big_master getHeight] / $dbu}]
set small_width [expr {[$small_master getWidth] / $dbu}]
set small_height [expr {[$small_master getHeight] / $dbu}]

# Put the second macro of the north and surface rows a halo east of the first,
# on the site grid, which leaves the rest of the width as an east pocket
set pair_x [expr {$left + ceil(($big_width + $halo) / $site_width) * $site_width}]
set pocket_left [expr {$pair_x + $big_width + $halo}]

# Open the sample channel as in release 1.0: the second row's top edge goes
# 1 um below a row boundary, because an edge 0.26 um below one left the rail of
# the fill cells above 0.20 um from the memories' Metal1 (M1.e, 0.22 um)
set north_y [expr {$top - $big_height}]
set channel_top $north_y
set channel_bottom [expr {$top - $big_height - $channel + 1.0}]
set channel_bottom [expr {$bottom + floor(($channel_bottom - $bottom) / $row_height) * $row_height - 1.0}]
set second_y [expr {$channel_bottom - $big_height}]

# Leave one gap, in the second row, between its macros
set gap_left [expr {$left + $big_width}]
set gap_right [expr {$right - $big_width}]
if {$gap_right - $gap_left < 120.0} {
    utl::error FLW 931 "Gap of the second row is [format %.1f [expr {$gap_right - $gap_left}]] um, under 120 um."
}

# Stand the code memories against the east edge of the logic region, the
# upper one pins down, the lower one pins up. The upper one's top edge also
# goes 1 um below a row boundary. The lower one stands 50 um clear of the
# surface row, because with only the halos between them the pocket's wires
# crowded into a 14 um passage (run compact-t3).
set code_x [expr {$right - $small_width}]
set surface_top [expr {$bottom + $big_height}]
set passage 50.0
set code_upper_top [expr {$bottom + floor(($second_y - $halo - $bottom) / $row_height) * $row_height - 1.0}]
set code_upper_y [expr {$code_upper_top - $small_height}]
set code_lower_y [expr {$bottom + ceil(($surface_top + $halo + $passage - $bottom) / $row_height) * $row_height + 1.0}]
set code_lower_top [expr {$code_lower_y + $small_height}]
