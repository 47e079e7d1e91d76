# Cubeb-TRK spare-cell clusters

source $::env(PROJECT_DIR)/flow/compact_geometry.tcl

set db [ord::get_db]
set band 40.0
set spacing 260.0
set edge 20.0
set reach 140.0
set control_left 1040.0
set clear_top 30.0

# Cluster content, lower row then upper row; every input is tied low but
# the flops' resets, which are tied high
set lower_row {
    flop_0 sg13g2_sdfrbpq_1
    mux2 sg13g2_mux2_1
    nand2_0 sg13g2_nand2_1
    nand2_1 sg13g2_nand2_1
    nor2_0 sg13g2_nor2_1
    nor2_1 sg13g2_nor2_1
    tielo sg13g2_tielo
}
set upper_row {
    flop_1 sg13g2_sdfrbpq_1
    and2 sg13g2_and2_1
    or2 sg13g2_or2_1
    xor2 sg13g2_xor2_1
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
    inv_0 sg13g2_inv_1
    inv_1 sg13g2_inv_1
    buf sg13g2_buf_4
    diode sg13g2_antennanp
    tiehi sg13g2_tiehi
}
set gate_master sg13g2_slgcp_1

proc row_width {content} {
    set width 0.0
    foreach {role master} $content {
        set width [expr {$width + [[[ord::get_db] findMaster $master] getWidth] / $::dbu}]
    }
    return $width
}
set cluster_width [expr {max([row_width $lower_row] + [row_width [list gate $gate_master]], [row_width $upper_row])}]
set cluster_height [expr {2 * $row_height}]

# Collect the row segments and the areas that no cluster may take: the
# memories and their halos, and each 512x64 memory's pin-access band
set segments {}
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set segment [list [expr {[$box yMin] / $dbu}] [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [$row getOrient]]
    lappend segments $segment
    dict lappend rows_at [format %.2f [lindex $segment 0]] $segment
}
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set taken $blocked
set bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    lappend taken [list $x0 $y0 $x1 $y1]
    lappend blocked [list $x0 $y0 $x1 $y1]

    # Pins lie on the bottom edge, which MX turns to the top
    if {[$inst getOrient] eq "MX"} {
        set area [list $x0 $y1 $x1 [expr {$y1 + $band}]]
    } else {
        set area [list $x0 [expr {$y0 - $band}] $x1 $y0]
    }
    lappend bands $area
    lappend taken $area
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc rows_at {y} {
    set key [format %.2f $y]
    if {[dict exists $::rows_at $key]} { return [dict get $::rows_at $key] }
    return {}
}

proc row_at {y x0 x1} {
    foreach segment [rows_at $y] {
        lassign $segment row_y row_x0 row_x1 orient
        if {$row_x0 <= $x0 + 1e-6 && $x1 <= $row_x1 + 1e-6} {
            return $segment
        }
    }
    return {}
}

# Find the legal cluster place nearest a target centre: two rows, on the site
# grid, clear of everything taken
proc find_place {cx cy} {
    set best {}
    set best_distance 1e9
    set y_first [expr {$::bottom + round(($cy - $::cluster_height / 2 - $::bottom) / $::row_height) * $::row_height}]
    for {set dy -16} {$dy <= 16} {incr dy} {
        set y0 [expr {$y_first + $dy * $::row_height}]
        set y_distance [expr {abs($y0 + $::cluster_height / 2 - $cy)}]
        if {$y_distance >= $best_distance} continue
        foreach segment [rows_at $y0] {
            lassign $segment row_y row_x0 row_x1 orient
            set x0 [expr {$row_x0 + round(($cx - $::cluster_width / 2 - $row_x0) / $::site_width) * $::site_width}]
            for {set dx 0} {$dx <= 400} {incr dx} {
                if {($dx - 1) * $::site_width + $y_distance >= $best_distance} break
                foreach sign {1 -1} {
                    set x [expr {$x0 + $sign * $dx * $::site_width}]
                    set distance [expr {abs($x + $::cluster_width / 2 - $cx) + $y_distance}]
                    if {$distance >= $best_distance} continue
                    if {$x < $row_x0 - 1e-6 || $x + $::cluster_width > $row_x1 + 1e-6} continue
                    if {[llength [row_at [expr {$y0 + $::row_height}] $x [expr {$x + $::cluster_width}]]] == 0} continue
                    set area [list $x $y0 [expr {$x + $::cluster_width}] [expr {$y0 + $::cluster_height}]]
                    set clear 1
                    foreach other $::taken {
                        if {[overlaps $area $other]} { set clear 0; break }
                    }
                    if {$clear} {
                        set best $area
                        set best_distance $distance
                    }
                }
            }
        }
    }
    return $best
}

# Place one cluster: its cells abutted in two rows, fixed, kept and tied
proc place_cluster {index area} {
    lassign $area x0 y0 x1 y1
    set low [odb::dbNet_create $::block spare_${index}_low]
    set high [odb::dbNet_create $::block spare_${index}_high]
    foreach net [list $low $high] {
        $net setSigType SIGNAL
    }
    set placed {}
    set lower $::lower_row
    if {$index % 2 == 0} {
        lappend lower clock_gate $::gate_master
    }
    foreach content [list $lower $::upper_row] y [list $y0 [expr {$y0 + $::row_height}]] {
        set orient [lindex [row_at $y $x0 $x1] 3]
        set x $x0
        foreach {role master_name} $content {
            set master [$::db findMaster $master_name]
            set inst [odb::dbInst_create $::block $master spare_${index}_$role]
            $inst setOrient $orient
            $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
            $inst setPlacementStatus FIRM
            lappend placed $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set name [$mterm getName]
                set iterm [$inst findITerm $name]
                if {$name in {L_LO}} {
                    $iterm connect $low
                } elseif {$name in {L_HI RESET_B}} {
                    $iterm connect $high
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $low
                }
            }
            set x [expr {$x + [$master getWidth] / $::dbu}]
        }
    }

    # Keep the cluster from the repair, the tree and the chains once it is tied
    foreach inst $placed {
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    lappend ::taken $area
}

# Targets: a staggered grid over the logic region, four rows from the south
# band's edge to below the second memory row, each row's clusters offset by
# half the spacing from the next. The top row stays 30 um clear of the second
# memory row, along whose edge the replay keeps registers that face the
# memory.
set logic_bottom [expr {$surface_top + $halo}]
set logic_top [expr {$second_y - $halo}]
set grid_bottom [expr {$surface_top + $band + $cluster_height / 2}]
set grid_top [expr {$logic_top - $clear_top - $cluster_height / 2}]
set grid_rows 4
set targets {}
for {set row 0} {$row < $grid_rows} {incr row} {
    set y [expr {$grid_bottom + $row * ($grid_top - $grid_bottom) / ($grid_rows - 1)}]
    for {set x [expr {$left + $edge + ($row % 2) * $spacing / 2}]} {$x < $right} {set x [expr {$x + $spacing}]} {
        lappend targets [list $x $y grid]
    }
}

# Add clusters halfway between the grid's over the control logic of the
# sequencer, peak search and interpolation, and the register file
for {set row 0} {$row < $grid_rows} {incr row} {
    set y [expr {$grid_bottom + $row * ($grid_top - $grid_bottom) / ($grid_rows - 1)}]
    for {set x [expr {$left + $edge + (1 - $row % 2) * $spacing / 2}]} {$x < $right} {set x [expr {$x + $spacing}]} {
        if {$x > $control_left && $x < $code_x} {
            lappend targets [list $x $y control]
        }
    }
}

# Add clusters at half the pitch in the east pocket between the code
# memories and in the corner east of the surface row
set pocket_bottom [expr {$code_lower_top + $halo}]
set pocket_top [expr {$code_upper_y - $halo}]
foreach fx {0.25 0.75} {
    foreach fy {0.25 0.75} {
        lappend targets [list [expr {$code_x - $halo + $fx * ($right - $code_x + $halo)}] \
            [expr {$pocket_bottom + $fy * ($pocket_top - $pocket_bottom)}] pocket]
    }
}
foreach fy {0.25 0.75} {
    lappend targets [list [expr {($pocket_left + $right) / 2}] [expr {$bottom + $fy * ($surface_top + $halo - $bottom)}] pocket]
}

# Put one line of clusters on the sample channel's centre line, about every
# 200 um, between the two rows' pin-access bands
set channel_centre [expr {($channel_bottom + $channel_top) / 2}]
set channel_count [expr {int(ceil(($right - $left) / 200.0))}]
set channel_step [expr {($right - $left) / $channel_count}]
for {set i 0} {$i < $channel_count} {incr i} {
    lappend targets [list [expr {$left + ($i + 0.5) * $channel_step}] $channel_centre channel]
}

# Place the targets
set clusters {}
set index 0
foreach target $targets {
    lassign $target cx cy kind

    # Skip grid points on a memory; the filling below covers their edges
    set point [list $cx $cy [expr {$cx + 0.1}] [expr {$cy + 0.1}]]
    set on_memory 0
    foreach other $blocked {
        if {[overlaps $point $other]} { set on_memory 1; break }
    }
    if {$on_memory} continue
    set area [find_place $cx $cy]
    if {[llength $area] == 0} {
        utl::error FLW 962 "No place for a $kind cluster near [format {%.1f %.1f} $cx $cy]."
    }
    place_cluster $index $area
    lappend clusters [list [expr {([lindex $area 0] + [lindex $area 2]) / 2}] [expr {([lindex $area 1] + [lindex $area 3]) / 2}]]
    utl::info FLW 963 [format "Placed %s cluster %d at %.2f %.2f" $kind $index [lindex $area 0] [lindex $area 1]]
    incr index
}

# Close the gaps of the grid: sample the rows' free sites, and place a
# cluster nearest the first site farther than the reach from every cluster,
# until none is left or the nearest place can't reach it
proc uncovered {} {
    for {set i 0} {$i < [llength $::segments]} {incr i 3} {
        lassign [lindex $::segments $i] y x0 x1 orient
        for {set x [expr {$x0 + 5.0}]} {$x < $x1} {set x [expr {$x + 10.0}]} {
            set near 0
            foreach centre [concat $::clusters $::unreached] {
                set dx [expr {max(0.0, abs([lindex $centre 0] - $x) - $::cluster_width / 2)}]
                set dy [expr {max(0.0, abs([lindex $centre 1] - $y) - $::cluster_height / 2)}]
                if {$dx + $dy <= $::reach} { set near 1; break }
            }
            if {$near} continue
            set point [list $x $y [expr {$x + 0.1}] [expr {$y + 0.1}]]
            set free 1
            foreach other $::blocked {
                if {[overlaps $point $other]} { set free 0; break }
            }
            if {$free} { return [list $x $y] }
        }
    }
    return {}
}
set unreached {}
for {set point [uncovered]} {[llength $point] > 0} {set point [uncovered]} {
    lassign $point cx cy
    set area [find_place $cx $cy]
    set centre [list [expr {([lindex $area 0] + [lindex $area 2]) / 2}] [expr {([lindex $area 1] + [lindex $area 3]) / 2}]]
    if {[llength $area] == 0 || abs([lindex $centre 0] - $cx) + abs([lindex $centre 1] - $cy) > $reach + $cluster_width / 2} {
        utl::warn FLW 964 [format "No cluster can be placed within %.0f um of %.1f %.1f." $reach $cx $cy]
        lappend unreached [list $cx $cy]
        continue
    }
    place_cluster $index $area
    lappend clusters $centre
    utl::info FLW 963 [format "Placed filling cluster %d at %.2f %.2f for %.1f %.1f" $index [lindex $area 0] [lindex $area 1] $cx $cy]
    incr index
}

# Join the spares to the supplies
global_connect
utl::info FLW 965 [format "Placed %d spare-cell clusters, %.2f by %.2f um each." $index $cluster_width $cluster_height]
