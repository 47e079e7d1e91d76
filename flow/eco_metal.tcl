# Cubeb-TRK metal-only ECO setup and procedures

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set started [clock milliseconds]

# Read both corners and the base's routed design
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty -corner slow $sram/lib/${name}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${name}_fast_1p32V_m55C.lib
}
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(PNR_SETUP_TCL)]} {
    source $::env(PNR_SETUP_TCL)
}
source $::env(PNR_ECO_TCL)
source $::env(PROJECT_DIR)/flow/fastroute.tcl

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The ECO's wires stay on Metal1 to Metal3; the cut and metal layers from Via3
# up are held as the base has them
set eco_layers Metal2-Metal3
set held_layers {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

# Route the ECO on the lower layers alone
foreach layer {Metal4 Metal5 TopMetal1 TopMetal2} {
    set_global_routing_layer_adjustment $layer 1.0
}

proc elapsed {} {
    return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Count the violations in a DRC report of the router
proc drc_count {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file r]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# Name the cut layer of each via, so that a via counts on the layer it cuts
set via_layers [dict create]
proc via_layer {via} {
    global via_layers
    set name [$via getName]
    if {![dict exists $via_layers $name]} {
        set layer ""
        foreach box [$via getBoxes] {
            set box_layer [$box getTechLayer]
            if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
                set layer [$box_layer getName]
            }
        }
        dict set via_layers $name $layer
    }
    return [dict get $via_layers $name]
}

# Describe a net's wire as a sorted list of shapes {layer kind box}
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [$shape getBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list [via_layer $via] [$via getName] {*}$corners]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] wire {*}$corners]
        }
    }
    return [lsort $shapes]
}

proc all_wires {} {
    set wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set wires [$net getName] [wire_shapes $net]
    }
    return $wires
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc held_shapes {shapes} {
    set held {}
    foreach shape $shapes {
        if {[lindex $shape 0] in $::held_layers} {
            lappend held $shape
        }
    }
    return $held
}

# Compare every net's wire with the base's: the changed nets, with the
# layers of their removed and added shapes
proc wire_changes {before} {
    set changes [dict create]
    set after [all_wires]
    dict for {name shapes} $after {
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        if {$old eq $shapes} continue
        set removed [dict create]
        set added [dict create]
        set old_set [dict create]
        foreach shape $old { dict set old_set $shape 1 }
        set new_set [dict create]
        foreach shape $shapes { dict set new_set $shape 1 }
        foreach shape $old {
            if {![dict exists $new_set $shape]} { dict incr removed [lindex $shape 0] }
        }
        foreach shape $shapes {
            if {![dict exists $old_set $shape]} { dict incr added [lindex $shape 0] }
        }
        dict set changes $name [list $removed $added]
    }
    dict for {name shapes} $before {
        if {![dict exists $after $name] && [llength $shapes]} {
            set removed [dict create]
            foreach shape $shapes { dict incr removed [lindex $shape 0] }
            dict set changes $name [list $removed {}]
        }
    }
    return $changes
}

proc changed_held {changes {layers ""}} {
    if {$layers eq ""} {
        set layers $::held_layers
    }
    set names {}
    dict for {name change} $changes {
        foreach counts $change {
            foreach layer [dict keys $counts] {
                if {$layer in $layers && $name ni $names} {
                    lappend names $name
                }
            }
        }
    }
    return $names
}

proc layer_counts {counts} {
    set words {}
    foreach layer [lsort [dict keys $counts]] {
        lappend words "$layer [dict get $counts $layer]"
    }
    return [join $words ", "]
}

# Find instances by their netlist names, which keep the register names
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""] [$inst getName]
}
proc instance {name} {
    if {![dict exists $::instances $name]} {
        error "eco: no instance $name in the base"
    }
    return [[ord::get_db_block] findInst [dict get $::instances $name]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        return 1
    }
    foreach pin {CLK GATE GATE_N} {
        if {[$master findMTerm $pin] ne "NULL"} { return 1 }
    }
    return 0
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

proc is_inverter {inst} {
    regexp {^sg13g2_inv_} [[$inst getMaster] getName]
}

# Collect a register's net with the nets that buffers and inverter pairs copy
# it to, each with its polarity (1 for a true copy)
proc copied_nets {net} {
    set copies [list [list $net 1]]
    set seen [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        lassign [lindex $copies $index] source polarity
        foreach iterm [$source getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            if {[is_buffer $inst]} {
                set next $polarity
            } elseif {[is_inverter $inst]} {
                set next [expr {1 - $polarity}]
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                set copy [$output getNet]
                if {[$output isOutputSignal] && $copy ne "NULL" && $copy ni $seen} {
                    lappend copies [list $copy $next]
                    lappend seen $copy
                }
            }
        }
    }
    return $copies
}

proc true_copies {copies} {
    return [lmap entry $copies {expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]}}]
}

# List the input pins of the logic cone in front of a register's D pin
proc fan_in_pins {inst pin} {
    set pins {}
    set seen [dict create]
    set queue [list [pin_net $inst $pin]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq "" || [is_register [$driver getInst]]} continue
        foreach iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
            lappend pins $iterm
            lappend queue [$iterm getNet]
        }
    }
    return $pins
}

# Keep each instance's and net's dont_touch mark, by name, while the ECO
# edits them
set kept_marks {}
proc release {object} {
    set kind [expr {[string match *dbInst* $object] ? "inst" : "net"}]
    lappend ::kept_marks [list $kind [$object getName] [$object isDoNotTouch]]
    $object setDoNotTouch 0
}
proc restore_marks {} {
    set block [ord::get_db_block]
    foreach entry [lreverse $::kept_marks] {
        lassign $entry kind name mark
        set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
        $object setDoNotTouch $mark
    }
    set ::kept_marks {}
}

proc move_pin {iterm net} {
    release [$iterm getInst]
    if {[$iterm getNet] ne "NULL"} {
        release [$iterm getNet]
    }
    release $net
    $iterm disconnect
    $iterm connect $net
}

# Split a net's wire into pieces that are each written as a path of their
# own: a segment between two points, a via at a point, or a patch at a point.
# The router writes each net as such paths; branches by junction are not read.
proc wire_pieces {net} {
    set pieces {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH} {
            set layer [[$decoder getLayer] getName]
            set type [$decoder getWireType]
            set rule [expr {[$decoder getRule] eq "NULL" ? "" : [[$decoder getRule] getName]}]
            set point {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set next [expr {$op == $odb::dbWireDecoder_POINT ? [list {*}[$decoder getPoint] ""] : [$decoder getPoint_ext]}]
            if {[llength $point]} {
                lappend pieces [list segment $layer $type $rule $point $next]
            }
            set point $next
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set kind [expr {$op == $odb::dbWireDecoder_VIA ? "block" : "tech"}]
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            lappend pieces [list via $layer $type $rule $point [$via getName] $kind $bottom $top]
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
            set point [list {*}[lrange $point 0 1] ""]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend pieces [list patch $layer $type $rule $point [$decoder getRect]]
        } else {
            error "eco: [$net getName] has a wire code $op that the trim does not read"
        }
    }
    return $pieces
}

proc write_pieces {net pieces} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength $pieces] == 0} {
        return
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach piece $pieces {
        lassign $piece kind layer type rule point
        if {$rule eq ""} {
            $encoder newPath [$tech findLayer $layer] $type
        } else {
            $encoder newPath [$tech findLayer $layer] $type [$block findNonDefaultRule $rule]
        }
        lassign $point x y extension
        if {$extension eq ""} {
            $encoder addPoint $x $y
        } else {
            $encoder addPoint $x $y $extension
        }
        switch -- $kind {
            segment {
                lassign [lindex $piece 5] x y extension
                if {$extension eq ""} {
                    $encoder addPoint $x $y
                } else {
                    $encoder addPoint $x $y $extension
                }
            }
            via {
                lassign [lrange $piece 5 6] name via_kind
                if {$via_kind eq "tech"} {
                    $encoder addTechVia [$tech findVia $name]
                } else {
                    $encoder addVia [$block findVia $name]
                }
            }
            patch {
                $encoder addRect {*}[lindex $piece 5]
            }
        }
    }
    $encoder end
}

proc piece_ends {piece} {
    lassign $piece kind layer type rule point
    switch -- $kind {
        segment { return [list [list $layer {*}[lrange $point 0 1]] [list $layer {*}[lrange [lindex $piece 5] 0 1]]] }
        via { return [list [list [lindex $piece 7] {*}[lrange $point 0 1]] [list [lindex $piece 8] {*}[lrange $point 0 1]]] }
        default { return [list [list $layer {*}[lrange $point 0 1]]] }
    }
}

proc touches {end piece} {
    lassign $end layer x y
    lassign $piece kind piece_layer type rule point
    switch -- $kind {
        segment {
            if {$piece_layer ne $layer} { return 0 }
            lassign $point x0 y0
            lassign [lindex $piece 5] x1 y1
            return [expr {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)}]
        }
        via {
            if {$layer ne [lindex $piece 7] && $layer ne [lindex $piece 8]} { return 0 }
            return [expr {$x == [lindex $point 0] && $y == [lindex $point 1]}]
        }
    }
    return 0
}

# Shapes of pins as {layer xMin yMin xMax yMax}
proc pin_shapes {iterm} {
    set shapes {}
    foreach entry [$iterm getGeometries] {
        lassign $entry layer box
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

proc on_shape {end shapes} {
    lassign $end layer x y
    foreach shape $shapes {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Drop the pieces that end on nothing: no other piece and no pin of the net,
# until none is left, and then the patches on no remaining piece
proc prune {pieces terminals} {
    set removed 1
    while {$removed} {
        set removed 0
        set kept {}
        foreach piece $pieces {
            if {[lindex $piece 0] eq "patch"} {
                lappend kept $piece
                continue
            }
            set open 0
            foreach end [piece_ends $piece] {
                if {[on_shape $end $terminals]} continue
                set joined 0
                foreach other $pieces {
                    if {$other ne $piece && [touches $end $other]} { set joined 1; break }
                }
                if {!$joined} { set open 1; break }
            }
            if {$open} {
                incr removed
            } else {
                lappend kept $piece
            }
        }
        set pieces $kept
    }
    set kept {}
    foreach piece $pieces {
        if {[lindex $piece 0] ne "patch"} {
            lappend kept $piece
            continue
        }
        set end [lindex [piece_ends $piece] 0]
        foreach other $pieces {
            if {[lindex $other 0] ne "patch" && [touches $end $other]} {
                lappend kept $piece
                break
            }
        }
    }
    return $kept
}

proc net_terminals {net} {
    set shapes {}
    foreach iterm [$net getITerms] {
        lappend shapes {*}[pin_shapes $iterm]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# Cut the wire of a net that lost pins back to what its remaining pins need.
# The same pruning with the lost pins still counted must keep every piece, and
# what is left must be a part of the base's shapes that touches no lost pin.
proc trim_wire {net lost_pins} {
    set pieces [wire_pieces $net]
    set before [wire_shapes $net]
    set terminals [net_terminals $net]
    set lost_shapes {}
    foreach iterm $lost_pins {
        lappend lost_shapes {*}[pin_shapes $iterm]
    }
    set check [prune $pieces [concat $terminals $lost_shapes]]
    if {[llength $check] != [llength $pieces]} {
        error "eco: [$net getName]: the trim reads [expr {[llength $pieces] - [llength $check]}] pieces of the\
            base's wire as open"
    }
    set kept [prune $pieces $terminals]
    write_pieces $net $kept
    set after [wire_shapes $net]
    foreach shape $after {
        if {$shape ni $before} {
            error "eco: [$net getName]: the trimmed wire has a shape that the base's lacks: $shape"
        }
    }
    foreach piece $kept {
        foreach end [piece_ends $piece] {
            if {[on_shape $end $lost_shapes]} {
                error "eco: [$net getName]: the trimmed wire still ends on a lost pin at $end"
            }
        }
    }
    return [list [llength $pieces] [llength $kept]]
}

# Copy a net's wire into special wiring of the same net
proc copy_to_special {net} {
    set shape [odb::dbShape]
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set direction [expr {[$box dx] >= [$box dy] ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                NONE $direction
        }
    }
}

# Hold every other net's wire for the route: it becomes special wiring and
# the net a special net
proc hold_others {route_nets} {
    set held 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getName] in $route_nets || [$net getWire] eq "NULL"} continue
        copy_to_special $net
        odb::dbWire_destroy [$net getWire]
        $net setSpecial
        incr held
    }
    return $held
}

# Give the ECO's layers to the nets with no wire on the held layers. A net
# given layers below its wire is routed anew, so a net with held wire keeps
# its own, and the global router's capacity on the held layers is taken away
# instead, which keeps its new branches off them.
proc limit_layers {nets} {
    global eco_layers
    set layered {}
    foreach name $nets {
        if {[llength [held_shapes [wire_shapes [[ord::get_db_block] findNet $name]]]] == 0} {
            lappend layered $name
        }
    }
    if {[llength $layered]} {
        eco_net_layers $eco_layers $layered
    }
}

# A net that gained pins and has wire on the held layers keeps its wire as it
# is: the wire is held as special wiring of the net itself, and the route
# joins only the new pins to the old pin nearest them, so the router adds a
# branch on the ECO's layers and moves nothing of the old wire. Return each
# such net's old wire pieces, which are written back beside the branch.
proc branch_nets {nets} {
    set block [ord::get_db_block]
    set kept [dict create]
    foreach name $nets {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL" || ![dict exists $::base_pins $name]} continue
        if {[llength [held_shapes [wire_shapes $net]]] == 0} continue
        set old_pins [dict get $::base_pins $name]
        set new_iterms {}
        set old_iterms {}
        foreach iterm [$net getITerms] {
            if {[pin_name $iterm] in $old_pins} {
                lappend old_iterms $iterm
            } else {
                lappend new_iterms $iterm
            }
        }
        if {[llength $old_iterms] + [llength [$net getBTerms]] != [llength $old_pins]} continue
        if {[llength $new_iterms] == 0 || [llength [$net getBTerms]]} continue
        set anchor ""
        set best 0
        foreach iterm $old_iterms {
            set length 0
            foreach new $new_iterms {
                set length [expr {$length + [distance [pin_centre $iterm] [pin_centre $new]]}]
            }
            if {$anchor eq "" || $length < $best} {
                set anchor $iterm
                set best $length
            }
        }
        dict set kept $name [wire_pieces $net]
        copy_to_special $net
        odb::dbWire_destroy [$net getWire]
        foreach iterm $old_iterms {
            if {$iterm ne $anchor} {
                $iterm disconnect
            }
        }
        puts [format "eco: %s: old wire held, branch from %s to %s (%.1f um)" $name [pin_name $anchor] \
            [join [lmap iterm $new_iterms {pin_name $iterm}] {, }] $best]
    }
    return $kept
}

# Route the nets of one round, first incrementally, and with every other wire
# held where that moved any net beyond the ECO's own or a shape on a held
# layer. The router cures antennas with metal bridges only, since any other
# cure adds cells. Return the method and the router's DRC count.
proc route_round {label nets allowed} {
    global base_wires reports route_method eco_layers
    eco_checkpoint eco_patched
    set method ""
    if {$route_method in {auto incremental}} {
        puts "eco: $label: routing [llength $nets] nets incrementally ([elapsed] s)"
        limit_layers $nets
        global_route -end_incremental
        eco_detailed_route $reports/${::eco_name}_${label}_incremental_drc.rpt
        set changes [wire_changes $base_wires]
        set others [lmap name [dict keys $changes] {expr {$name in $allowed ? [continue] : $name}}]
        set held_changes [changed_held $changes]
        puts "eco: $label: the incremental route changed the wires of [dict size $changes] nets,\
            [llength $others] of them outside the ECO, [llength $held_changes] on held layers"
        foreach name [lsort -unique [concat $others $held_changes]] {
            lassign [dict get $changes $name] removed added
            puts "eco:   $name: removed [layer_counts $removed]; added [layer_counts $added]"
        }
        if {[llength $others] == 0 && [llength $held_changes] == 0} {
            set method incremental
        } elseif {$route_method eq "incremental"} {
            error "eco: the incremental route moved other wires or held layers"
        } else {
            eco_rollback eco_patched
            puts "eco: $label: incremental route taken back"
        }
    }
    if {$method eq ""} {
        puts "eco: $label: routing [llength $nets] nets with every other wire held as special wiring ([elapsed] s)"
        set kept [branch_nets $nets]
        incr ::branch_joints [dict size $kept]
        puts "eco: $label: [hold_others $nets] nets held ([elapsed] s)"
        limit_layers $nets
        if {[dict size $kept]} {
            eco_net_layers $eco_layers [dict keys $kept]
        }
        global_route
        eco_detailed_route $reports/${::eco_name}_${label}_held_drc.rpt
        set routed [dict create]
        foreach name $nets {
            dict set routed $name [wire_pieces [[ord::get_db_block] findNet $name]]
        }
        eco_rollback eco_patched
        dict for {name pieces} $routed {
            set old [expr {[dict exists $kept $name] ? [dict get $kept $name] : {}}]
            write_pieces [[ord::get_db_block] findNet $name] [concat $old $pieces]
        }
        set method held
    }
    set drc_file $reports/${::eco_name}_${label}_check_drc.rpt
    drt::check_drc -output_file $drc_file
    set violations [drc_count $drc_file]
    puts "eco: $label: routed by the $method method, $violations DRC violations ([elapsed] s)"
    return [list $method $violations]
}

# Cut back the wire of every net that lost pins to what its remaining pins
# need, and return the nets that gained pins, which the router joins to the
# wire that is left
proc changed_nets {} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $::base_pins $name] || [dict get $::base_pins $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

proc trim_changed {changed} {
    global base_pins
    set block [ord::get_db_block]
    set now_pins [net_pins]
    set gaining {}
    foreach name $changed {
        set net [$block findNet $name]
        set old [expr {[dict exists $base_pins $name] ? [dict get $base_pins $name] : {}}]
        set lost {}
        foreach pin $old {
            if {$pin ni [dict get $now_pins $name]} {
                lassign [split $pin /] inst_name pin_name
                lappend lost [[$block findInst $inst_name] findITerm $pin_name]
            }
        }
        set gained [expr {[llength [dict get $now_pins $name]] - [llength $old] + [llength $lost]}]
        if {[llength $lost]} {
            lassign [trim_wire $net $lost] pieces kept
            puts "eco: $name lost [llength $lost] pins and gained $gained: $kept of $pieces wire pieces kept"
        } else {
            puts "eco: $name gained $gained pins"
        }
        if {$gained} {
            lappend gaining $name
        }
    }
    return $gaining
}

# List the changed nets that the antenna check finds violating
proc antenna_nets {nets} {
    set violating {}
    foreach name $nets {
        if {[check_antennas -net $name] > 0} {
            lappend violating $name
        }
    }
    return $violating
}

# Note the base's wires, pins, cells and wiring faults
set base_wires [all_wires]
set base_pins [net_pins]
set base_cells [llength [$block getInsts]]
set base_places [dict create]
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set base_wiring_faults [eco_wiring_faults]
puts "eco: base has $base_cells cells, [dict size $base_wires] signal nets and $base_wiring_faults wiring faults\
    ([elapsed] s)"
