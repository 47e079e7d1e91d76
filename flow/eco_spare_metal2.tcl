# Cubeb-TRK metal-only ECO 2 on ECO 1

set eco_name eco_spare_metal2
source $::env(PROJECT_DIR)/flow/eco_metal.tcl

# Layers that must come out as ECO 1 has them, which the sign-off's frozen
# check holds as well
set frozen_layers $::env(ECO_FROZEN_LAYERS)
set route_method $::env(ECO_ROUTE)
set tie_fanout $::env(ECO_TIE_FANOUT)

# Registers that come off the resets, with the number of bits of each
set unreset_groups {
    {u_registers.code_read\[*\]} 2
    {u_registers.code_write\[*\]} 2
    {u_registers.code_addr\[*\]} 8
    {u_registers.code_wdata\[*\]} 16
    u_sequencer.code_bank 1
    u_regport.host_write_q 1
    {u_regport.host_addr_q\[*\]} 16
    {u_regport.host_wdata_q\[*\]} 32
}

# Find the registers and check that each is still on a reset net
set registers {}
foreach {pattern bits} $unreset_groups {
    set found [lsort -dictionary [lsearch -all -inline -glob [dict keys $instances] $pattern]]
    if {[llength $found] != $bits} {
        error "eco: $pattern matches [llength $found] registers, not $bits"
    }
    foreach name $found {
        set inst [instance $name]
        set driver [driver_of [pin_net $inst RESET_B]]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
            error "eco: $name has no reset on its RESET_B pin"
        }
        lappend registers [$inst getName]
    }
}
puts "eco: [llength $registers] registers to take off the resets"

# List the tie-high cells whose net drives reset pins of registers alone,
# leaving the spares, the revision field and the memories' ties alone
proc tie_candidates {} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
        if {[string match spare_* [$inst getName]] || [string match *u_revision* [$inst getName]]} continue
        set net [[$inst findITerm L_HI] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq [$inst findITerm L_HI]} continue
            if {[[$iterm getMTerm] getName] ne "RESET_B" || [string match spare_* [[$iterm getInst] getName]]} {
                set loads {}
                break
            }
            lappend loads $iterm
        }
        if {[llength $loads] && [llength [$net getBTerms]] == 0} {
            lappend candidates [list [$net getName] [llength $loads]]
        }
    }
    return $candidates
}

# Take each register's reset pin to the nearest such tie net with room left,
# nearest pin to nearest pin, keeping the nets with wire on the held layers
# for last
proc choose_ties {registers} {
    global tie_fanout
    set block [ord::get_db_block]
    set room [dict create]
    set pins [dict create]
    foreach entry [tie_candidates] {
        lassign $entry name loads
        set net [$block findNet $name]
        dict set room $name [expr {$tie_fanout - $loads}]
        dict set pins $name [lmap iterm [$net getITerms] {pin_centre $iterm}]
        dict set held $name [expr {[llength [held_shapes [wire_shapes $net]]] > 0}]
    }
    set choice [dict create]
    foreach name $registers {
        set centre [pin_centre [[$block findInst $name] findITerm RESET_B]]
        set best ""
        dict for {tie points} $pins {
            if {[dict get $room $tie] <= 0} continue
            set length [tcl::mathfunc::min {*}[lmap point $points {distance $point $centre}]]
            set score [list [dict get $held $tie] $length]
            if {$best eq "" || [lindex $score 0] < [lindex $best 1 0] ||
                ([lindex $score 0] == [lindex $best 1 0] && [lindex $score 1] < [lindex $best 1 1])} {
                set best [list $tie $score]
            }
        }
        if {$best eq ""} {
            error "eco: no tie net with room left for $name"
        }
        lassign $best tie score
        dict incr room $tie -1
        dict lappend pins $tie $centre
        dict set choice $name [list $tie [lindex $score 1]]
    }
    return $choice
}

# Move each reset pin to its tie net and note the reset nets that lose pins
global_route -start_incremental
eco_checkpoint eco_base
set choice [choose_ties $registers]
set reset_drivers {}
set longest 0.0
set total 0.0
dict for {name entry} $choice {
    lassign $entry tie length
    set iterm [[$block findInst $name] findITerm RESET_B]
    set reset_net [$iterm getNet]
    set driver [driver_of $reset_net]
    lappend reset_drivers [pin_name $driver]
    move_pin $iterm [$block findNet $tie]
    set longest [expr {max($longest, $length)}]
    set total [expr {$total + $length}]
    puts [format "eco: %s/RESET_B from %s to %s (%.1f um)" $name [$reset_net getName] $tie $length]
}
set reset_drivers [lsort -unique $reset_drivers]
set tie_nets [lsort -unique [lmap entry [dict values $choice] {lindex $entry 0}]]
puts [format "eco: %d reset pins moved to %d tie nets, %.1f um apart at most, %.1f um in all" \
    [dict size $choice] [llength $tie_nets] $longest $total]

# Trim the reset nets, then route the tie nets that gained pins with the
# reset nets that have wire left, since a trimmed wire left as it is shorts
# with the tie net's new access to a moved pin
set eco_nets [changed_nets]
set gaining [trim_changed $eco_nets]
set route_nets {}
foreach name $eco_nets {
    if {$name in $gaining || [[$block findNet $name] getWire] ne "NULL"} {
        lappend route_nets $name
    }
}
puts "eco: [llength $eco_nets] nets changed, [llength $route_nets] to route"
eco_checkpoint eco_trimmed
set ::branch_joints 0
set label ties
lassign [route_round $label $route_nets $eco_nets] method violations
set block [ord::get_db_block]

# A reset net that the router laid anew on the held layers keeps its trimmed
# wire instead, and the route is done again without it
set kept_nets [changed_held [wire_changes $base_wires]]
if {[llength $kept_nets]} {
    puts "eco: held layers moved on [join $kept_nets {, }]: routing again with their trimmed wire kept"
    eco_rollback eco_trimmed
    set route_nets [lmap name $route_nets {expr {$name in $kept_nets ? [continue] : $name}}]
    set label ties_kept
    lassign [route_round $label $route_nets $eco_nets] method violations
    set block [ord::get_db_block]
}

# Widen each piece of a kept net that the trim left under the layer's minimum
# area, along the layer's direction, to one side or the other
proc patch_min_area {drc_file nets} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $drc_file r]
    set text [read $channel]
    close $channel
    set patched {}
    foreach {match net_name x0 y0 x1 y1 layer_name} [regexp -all -inline \
        {violation type: Min Area\s+srcs: net:(\S+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
        if {$net_name ni $nets} continue
        set layer [$tech findLayer $layer_name]
        set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        lassign $box x0 y0 x1 y1
        # The technology gives the minimum area in database units squared
        set area [expr {round([$layer getArea])}]
        set grid 5
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set length [expr {(($area + ($y1 - $y0) - 1) / ($y1 - $y0) + $grid - 1) / $grid * $grid}]
            set sides [list [list $x0 $y0 [expr {$x0 + $length}] $y1] [list [expr {$x1 - $length}] $y0 $x1 $y1]]
        } else {
            set length [expr {(($area + ($x1 - $x0) - 1) / ($x1 - $x0) + $grid - 1) / $grid * $grid}]
            set sides [list [list $x0 $y0 $x1 [expr {$y0 + $length}]] [list $x0 [expr {$y1 - $length}] $x1 $y1]]
        }
        set net [$block findNet $net_name]
        set pieces [wire_pieces $net]
        set point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] ""]
        set done 0
        foreach side $sides {
            lassign $side px0 py0 px1 py1
            set offsets [list [expr {$px0 - [lindex $point 0]}] [expr {$py0 - [lindex $point 1]}] \
                [expr {$px1 - [lindex $point 0]}] [expr {$py1 - [lindex $point 1]}]]
            write_pieces $net [concat $pieces [list [list patch $layer_name ROUTED "" $point $offsets]]]
            set check_file [file rootname $drc_file]_patch.rpt
            drt::check_drc -output_file $check_file
            if {[drc_count $check_file] < [drc_count $drc_file]} {
                puts "eco: $net_name: $layer_name piece at [format {%.3f %.3f} [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] widened to [lmap value $side {format %.3f [expr {$value / double($dbu)}]}]"
                lappend patched $net_name
                set done 1
                break
            }
        }
        if {!$done} {
            write_pieces $net $pieces
            puts "eco: $net_name: no patch clears the minimum area at $x0 $y0"
        }
    }
    return $patched
}
set patched_nets {}
if {$violations} {
    set patched_nets [patch_min_area $reports/eco_spare_metal2_${label}_check_drc.rpt $kept_nets]
    set drc_file $reports/eco_spare_metal2_patched_drc.rpt
    drt::check_drc -output_file $drc_file
    set violations [drc_count $drc_file]
}
if {$violations} {
    write_db $results/eco_spare_metal2_failed.odb
    error "eco: the route left $violations DRC violations"
}
set violating [antenna_nets $eco_nets]
if {[llength $violating]} {
    write_db $results/eco_spare_metal2_failed.odb
    error "eco: antenna violations on [join $violating {, }]"
}

# Check the result: cells, places, wires, rules and antennas
restore_marks
set cells_now [llength [$block getInsts]]
set moved_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $base_places [$inst getName]]} continue
    if {[dict get $base_places [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved_cells
    }
}
set changes [wire_changes $base_wires]
set held_changes [changed_held $changes]
set frozen_changes [changed_held $changes $frozen_layers]
set new_layers [dict create]
dict for {name change} $changes {
    lassign $change removed added
    foreach layer [dict keys $added] {
        dict incr new_layers $layer [dict get $added $layer]
    }
}
set drc_file $reports/eco_spare_metal2_check_drc.rpt
drt::check_drc -output_file $drc_file
set drc_violations [drc_count $drc_file]
set antenna_count [check_antennas -report_file $reports/eco_spare_metal2_antennas.rpt]
set wiring_faults [eco_wiring_faults]

# Time the reset nets that lost loads on the extracted wires
set tech_resistances {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2}
foreach {layer ohms} $tech_resistances {
    [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set setup INF
set hold INF
foreach name $reset_drivers {
    foreach check {max min} {
        set slack [get_property [get_pins $name] slack_$check]
        if {![string is double -strict $slack]} continue
        if {$check eq "max"} {
            set setup [expr {$setup eq "INF" ? $slack : min($setup, $slack)}]
        } else {
            set hold [expr {$hold eq "INF" ? $slack : min($hold, $slack)}]
        }
    }
}
set driver_pins [get_pins $reset_drivers]
report_checks -path_delay max -through $driver_pins
report_checks -path_delay min -through $driver_pins

# Report
puts ""
puts "ECO report"
puts [format "  reset pins moved      %d, to %d tie nets, %.1f um from the tie net at most" \
    [dict size $choice] [llength $tie_nets] $longest]
puts "  reset drivers         [llength $reset_drivers]: [join $reset_drivers {, }]"
puts "  route method          $method"
puts "  trimmed wire kept     [expr {[llength $kept_nets] ? [join $kept_nets {, }] : "none"}]"
puts "  patched for area      [expr {[llength $patched_nets] ? [join $patched_nets {, }] : "none"}]"
puts "  nets changed          [llength $eco_nets]"
puts "  nets rerouted         [dict size $changes]"
dict for {name change} $changes {
    lassign $change removed added
    puts "    $name: removed [layer_counts $removed]; added [layer_counts $added]"
}
puts "  new wire layers       [layer_counts $new_layers]"
puts "  held layers changed   [llength $held_changes] nets[expr {[llength $held_changes] ? ": [join $held_changes {, }]" : ""}]"
puts "  cells                 $base_cells before, $cells_now after, $moved_cells moved or resized"
puts "  router DRC            $drc_violations violations ($drc_file)"
puts "  antennas              $antenna_count violations"
puts "  wiring faults         $wiring_faults ($base_wiring_faults in the base, $::branch_joints joints where a branch meets an old wire by metal)"
puts "  frozen layers         [join $frozen_layers {, }]: [llength $frozen_changes] nets changed"
puts "  timing                setup $setup ns, hold $hold ns through the reset drivers, both corners"
puts "  run time              [elapsed] s"

set failures {}
if {$cells_now != $base_cells} { lappend failures "cell count changed" }
if {$moved_cells} { lappend failures "$moved_cells cells moved or resized" }
if {[llength $frozen_changes]} { lappend failures "wires on frozen layers changed" }
if {$drc_violations} { lappend failures "$drc_violations DRC violations" }
if {$antenna_count} { lappend failures "$antenna_count antenna violations" }
if {$wiring_faults > $base_wiring_faults + $::branch_joints} { lappend failures "$wiring_faults wiring faults" }
if {[llength $failures]} {
    write_db $results/eco_spare_metal2_failed.odb
    error "eco: [join $failures {, }]"
}

# List the drivers of the reset nets that lost pins, for the crosstalk check
# through them; the moved pins themselves sit on tie nets and have no path
set pin_file [open $results/eco_pins.txt w]
puts $pin_file [join $reset_drivers "\n"]
close $pin_file

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
puts "eco: wrote 6_1_fill.odb and 6_1_fill.sdc ([elapsed] s)"
