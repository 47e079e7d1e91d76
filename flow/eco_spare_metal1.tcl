# Cubeb-TRK metal-only ECO 1 on the spare-cell base

set eco_name eco_spare_metal1
source $::env(PROJECT_DIR)/flow/eco_metal.tcl

# Layers that must come out as the base has them, which the sign-off's frozen
# check holds as well
set frozen_layers $::env(ECO_FROZEN_LAYERS)
set revision_value [expr {$::env(ECO_REVISION)}]
set route_method $::env(ECO_ROUTE)
set status_net_name u_registers.status_running_done

# Find the pin by which running reaches bit 0 of the read data: the input
# pin of the read register's fan-in cone on running or a buffered copy of it
set read_register [instance u_registers.cack_rdata\[0\]]
set running_copies [copied_nets [pin_net [instance u_sequencer.running] Q]]
set running_nets [true_copies $running_copies]
set done_nets [true_copies [copied_nets [pin_net [instance u_sequencer.done] Q]]]
set cone [fan_in_pins $read_register D]
set running_pins {}
foreach iterm $cone {
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} continue
    foreach entry $running_copies {
        lassign $entry net polarity
        if {[$iterm getNet] ne $net} continue
        puts "eco: the cone reads [expr {$polarity ? "running" : "running inverted"}] at [pin_name $iterm]\
            ([[$inst getMaster] getName]) on [$net getName]"
        lappend running_pins [list $iterm $polarity]
    }
}
puts "eco: fan-in cone of [$read_register getName]/D has [llength $cone] input pins"
if {[llength $running_pins] != 1 || [lindex $running_pins 0 1] != 1} {
    error "eco: running reaches the cone at [llength $running_pins] pins, not at one pin in its own polarity"
}
set status_pin [lindex $running_pins 0 0]
set status_centre [pin_centre $status_pin]
puts "eco: STATUS bit 0 reads running at [pin_name $status_pin] on [[$status_pin getNet] getName], one of\
    [llength $running_copies] copies"

# Keep names only from here on, since a checkpoint taken back makes new objects
set status_pin [list [[$status_pin getInst] getName] [[$status_pin getMTerm] getName]]
set running_nets [lmap net $running_nets {$net getName}]
set done_nets [lmap net $done_nets {$net getName}]
proc named_pin {names} {
    return [[[ord::get_db_block] findInst [lindex $names 0]] findITerm [lindex $names 1]]
}


# Take the copy of a signal for a spare's input: one with no wire on the held
# layers first, then the one with a pin nearest the spare
proc nearest_copy {names spare} {
    set best ""
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        set held [expr {[llength [held_shapes [wire_shapes $net]]] > 0}]
        foreach iterm [$net getITerms] {
            set score [list $held [distance [pin_centre $iterm] [inst_centre $spare]]]
            if {$best eq "" || [lindex $score 0] < [lindex $best 1 0] ||
                ([lindex $score 0] == [lindex $best 1 0] && [lindex $score 1] < [lindex $best 1 1])} {
                set best [list $net $score]
            }
        }
    }
    return [lindex $best 0]
}

# List the free spare OR gates, whose inputs are all still on their cluster's
# tie net, nearest to the STATUS pin first
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_or2$} [$inst getName] -> cluster]} continue
    set tie [$block findNet spare_${cluster}_low]
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            set free 0
        }
    }
    if {$free} {
        lappend spares [list [$inst getName] [distance [inst_centre $inst] $status_centre] $cluster]
    }
}
set spares [lsort -real -index 1 $spares]
if {[llength $spares] == 0} {
    error "eco: no free spare OR gate is left"
}
puts "eco: [llength $spares] free spare OR gates, the nearest at [format %.1f [lindex $spares 0 1]] um"

# Make the ECO's edits with one spare: cut its inputs from the tie net, feed
# it running and done, move the STATUS pin to its output, and move each
# revision bit's read pin to the tie cell of its new value
proc apply_eco {spare} {
    global status_pin running_nets done_nets status_net_name revision_value
    set block [ord::get_db_block]
    set status_iterm [named_pin $status_pin]
    set running_input [nearest_copy $running_nets $spare]
    set done_input [nearest_copy $done_nets $spare]
    move_pin [$spare findITerm A] $running_input
    move_pin [$spare findITerm B] $done_input
    set status_net [odb::dbNet_create $block $status_net_name]
    $status_net setSigType SIGNAL
    release $spare
    [$spare findITerm X] connect $status_net
    move_pin $status_iterm $status_net
    puts "eco: [$spare getName] A on [$running_input getName], B on [$done_input getName], X on $status_net_name"

    set moves 0
    set ::moved_revision_pins {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set high_net [pin_net [instance "u_registers.u_revision.g_bit\[$bit\].u_high"] L_HI]
        set low_net [pin_net [instance "u_registers.u_revision.g_bit\[$bit\].u_low"] L_LO]
        set loads {}
        foreach net [list $high_net $low_net] {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads [list $iterm $net] }
            }
        }
        if {[llength $loads] != 1} {
            error "eco: revision bit $bit has [llength $loads] read pins, not one"
        }
        lassign [lindex $loads 0] iterm from
        set to [expr {($revision_value >> $bit) & 1 ? $high_net : $low_net}]
        if {$from eq $to} continue
        move_pin $iterm $to
        lappend ::moved_revision_pins [pin_name $iterm]
        puts "eco: revision bit $bit: [pin_name $iterm] from [$from getName] to [$to getName]"
        incr moves
    }
    puts [format "eco: revision 0x%02X, %d bits moved" $revision_value $moves]
    return [list $running_input $done_input $moves]
}

# Try the spares from the nearest, each from the base's state, until one
# routes without a DRC violation
set spare_tries $::env(ECO_SPARE_TRIES)
eco_checkpoint eco_base
set tried {}
set spare ""
foreach candidate [lrange $spares 0 [expr {$spare_tries - 1}]] {
    lassign $candidate spare_name try_distance cluster
    if {[llength $tried]} {
        eco_rollback eco_base
        set kept_marks {}
    }
    set block [ord::get_db_block]
    set try_spare [$block findInst $spare_name]
    puts [format "eco: trying %s (%s, %s) at %.1f um from the pin" [$try_spare getName] \
        [[$try_spare getMaster] getName] [$try_spare getPlacementStatus] $try_distance]
    global_route -start_incremental
    lassign [apply_eco $try_spare] running_input done_input revision_moves
    set eco_nets [changed_nets]
    set gaining [trim_changed $eco_nets]

    # Route every changed net that has pins to join or wire left, so that the
    # router may also move what is left to reach the new pins: a net trimmed
    # and held as it is left shorts at the moved pin and a minimum-area piece
    set route_nets {}
    foreach name $eco_nets {
        if {$name in $gaining || [[$block findNet $name] getWire] ne "NULL"} {
            lappend route_nets $name
        }
    }
    puts "eco: [llength $eco_nets] nets changed, [llength $route_nets] to route: [join $route_nets {, }]"
    set ::branch_joints 0
    lassign [route_round $spare_name $route_nets $eco_nets] method violations
    set block [ord::get_db_block]
    lappend tried [list $spare_name $try_distance $method $violations]
    if {$violations == 0} {
        set spare [$block findInst $spare_name]
        set spare_distance $try_distance
        break
    }
    puts "eco: $spare_name left $violations DRC violations"
}
if {$spare eq ""} {
    error "eco: none of the [llength $tried] nearest spares routed without a DRC violation"
}
set methods [list $method]

set diodes_used {}
for {set round 1} {$round <= 2} {incr round} {
    set violating [antenna_nets $eco_nets]
    if {[llength $violating] == 0} break
    global_route -start_incremental
    foreach name $violating {
        set net [$block findNet $name]
        set centre [pin_centre [lindex [$net getITerms] 0]]
        set best ""
        foreach inst [$block getInsts] {
            if {![regexp {^spare_([0-9]+)_diode$} [$inst getName] -> diode_cluster]} continue
            if {[[$inst findITerm A] getNet] ne [$block findNet spare_${diode_cluster}_low]} continue
            set length [expr {$diode_cluster == $cluster ? -1 : [distance [inst_centre $inst] $centre]}]
            if {$best eq "" || $length < [lindex $best 1]} {
                set best [list $inst $length]
            }
        }
        if {$best eq ""} {
            error "eco: no free spare diode for $name"
        }
        set diode [lindex $best 0]
        set diode_tie [[$diode findITerm A] getNet]
        move_pin [$diode findITerm A] $net
        lassign [trim_wire $diode_tie [list [$diode findITerm A]]] pieces kept
        lappend diodes_used "[$diode getName] on $name"
        puts "eco: antenna violation on $name: joined [$diode getName], $kept of $pieces pieces of\
            [$diode_tie getName] kept"
        if {[$diode_tie getName] ni $eco_nets} {
            lappend eco_nets [$diode_tie getName]
        }
    }
    lassign [route_round antenna_$round $violating $eco_nets] round_method violations
    set block [ord::get_db_block]
    set spare [$block findInst $spare_name]
    lappend methods $round_method
    if {$violations} {
        error "eco: the antenna round left $violations DRC violations"
    }
}
if {[llength [antenna_nets $eco_nets]]} {
    error "eco: antenna violations left on [join [antenna_nets $eco_nets] {, }]"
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
set drc_file $reports/eco_spare_metal1_check_drc.rpt
drt::check_drc -output_file $drc_file
set drc_violations [drc_count $drc_file]
set antenna_count [check_antennas -report_file $reports/eco_spare_metal1_antennas.rpt]
set wiring_faults [eco_wiring_faults]

# Time the changed paths on the extracted wires
set tech_resistances {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2}
foreach {layer ohms} $tech_resistances {
    [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set setup [get_property [get_pins [$spare getName]/X] slack_max]
set hold [get_property [get_pins [$spare getName]/X] slack_min]
report_checks -path_delay max -through [get_pins [$spare getName]/X]
report_checks -path_delay min -through [get_pins [$spare getName]/X]

# Report
puts ""
puts "ECO report"
puts "  spare used            [$spare getName] ([[$spare getMaster] getName])"
puts [format "  distance to the pin   %.1f um, to %s" $spare_distance [join $status_pin /]]
puts "  running, done         [$running_input getName], [$done_input getName]"
puts "  spares tried          [join [lmap entry $tried {format "%s %.1f um %s %d DRC" {*}$entry}] {; }]"
puts [format "  revision              0x%02X, %d bits moved" $revision_value $revision_moves]
puts "  route method          [join $methods {, }]"
puts "  nets changed          [llength $eco_nets]: [join $eco_nets {, }]"
puts "  nets rerouted         [dict size $changes]"
dict for {name change} $changes {
    lassign $change removed added
    puts "    $name: removed [layer_counts $removed]; added [layer_counts $added]"
}
puts "  new wire layers       [layer_counts $new_layers]"
puts "  held layers changed   [llength $held_changes] nets[expr {[llength $held_changes] ? ": [join $held_changes {, }]" : ""}]"
puts "  cells                 $base_cells before, $cells_now after, $moved_cells moved or resized"
puts "  diodes used           [expr {[llength $diodes_used] ? [join $diodes_used {, }] : "none"}]"
puts "  router DRC            $drc_violations violations ($drc_file)"
puts "  antennas              $antenna_count violations"
puts "  wiring faults         $wiring_faults ($base_wiring_faults in the base, $::branch_joints joints where a branch meets an old wire by metal)"
puts "  frozen layers         [join $frozen_layers {, }]: [llength $frozen_changes] nets changed"
puts "  timing                setup $setup ns, hold $hold ns through the spare's output, both corners"
puts "  run time              [elapsed] s"

foreach name $held_changes {
    set now [wire_shapes [$block findNet $name]]
    set old [dict get $base_wires $name]
    foreach shape [held_shapes $old] {
        if {$shape ni $now} { puts "    $name held shape removed: $shape" }
    }
    foreach shape [held_shapes $now] {
        if {$shape ni $old} { puts "    $name held shape added: $shape" }
    }
}

set failures {}
if {$cells_now != $base_cells} { lappend failures "cell count changed" }
if {$moved_cells} { lappend failures "$moved_cells cells moved or resized" }
if {[llength $frozen_changes]} { lappend failures "wires on frozen layers changed" }
if {$drc_violations} { lappend failures "$drc_violations DRC violations" }
if {$antenna_count} { lappend failures "$antenna_count antenna violations" }
if {$wiring_faults > $base_wiring_faults + $::branch_joints} { lappend failures "$wiring_faults wiring faults" }
if {[llength $failures]} {
    write_db $results/eco_spare_metal1_failed.odb
    error "eco: [join $failures {, }]"
}

# List the pins that the ECO moved, for the crosstalk check through them
set changed_pins [list [join $status_pin /] [$spare getName]/A [$spare getName]/B [$spare getName]/X]
foreach bit $moved_revision_pins {
    lappend changed_pins $bit
}
set pin_file [open $results/eco_pins.txt w]
puts $pin_file [join $changed_pins "\n"]
close $pin_file

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
puts "eco: wrote 6_1_fill.odb and 6_1_fill.sdc ([elapsed] s)"
