# Cubeb-TRK compact pins

source $::env(PROJECT_DIR)/flow/compact_geometry.tcl

# Read each pin's edge and its place along that edge in release 1.0
set order {}
set handle [open $::env(PROJECT_DIR)/flow/pin_order.txt]
set lines [split [read $handle] "\n"]
close $handle
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge index name
    dict lappend order $edge $name
}

# Give each edge its window: the west pins by the sample channel, the east
# pins in the logic region between the code memories, the scan pins in the
# surface row's east pocket
set windows [dict create \
    west [list $left [expr {$channel_bottom + $halo}] [expr {$channel_top - $halo}] Metal3] \
    east [list $right [expr {$code_lower_top + $halo}] [expr {$code_upper_y - $halo}] Metal3] \
    south [list $bottom $pocket_left [expr {$right - $halo}] Metal2]]
if {[dict exists $order north]} {
    utl::error FLW 933 "Release 1.0 has pins on the north edge, which the compact floorplan does not."
}

# Spread each edge's pins evenly over its window in the released order, on
# the tracks of the pin layer
set die [$block getDieArea]
foreach edge {west east south} {
    lassign [dict get $windows $edge] side low high layer
    set names [dict get $order $edge]
    set pitch [expr {($high - $low) / [llength $names]}]
    if {$pitch < 1.0} {
        utl::error FLW 934 "The $edge window holds [llength $names] pins at [format %.2f $pitch] um."
    }
    set position [expr {$low + $pitch / 2.0}]
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 935 "No port $name, which release 1.0 has on the $edge edge."
        }
        if {$edge eq "south"} {
            set location [list [expr {round($position / 0.48) * 0.48}] [expr {[$die yMin] / $dbu}]]
        } else {
            set location [list [expr {[$die [expr {$edge eq "west" ? "xMin" : "xMax"}]] / $dbu}] \
                [expr {round($position / 0.42) * 0.42}]]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# Check that every signal port has its place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact [concat {*}[dict values $order]] [$bterm getName]] < 0} {
        utl::error FLW 936 "Port [$bterm getName] has no place in the release 1.0 order."
    }
}

# Fix the pins, so that no later step moves them
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
