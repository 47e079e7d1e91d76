# Cubeb-TRK port antennas

# Return the highest routing layer that a net's wires reach
proc top_wire_layer {net} {
    set top ""
    set level 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} {
            set level [$layer getRoutingLevel]
            set top [$layer getName]
        }
    }
    return $top
}

# Sum the gate and diffusion areas of the cell pins on each signal port's net
proc port_antenna_figures {} {
    set figures {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set gate 0.0
        set diff 0.0
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            set model [$mterm getDefaultAntennaModel]
            if {$model ne "NULL"} {
                set gate [expr {$gate + [tcl::mathfunc::max 0.0 {*}[lmap pair [$model getGateArea] {lindex $pair 0}]]}]
            }
            set diff [expr {$diff + [tcl::mathfunc::max 0.0 {*}[lmap pair [$mterm getDiffArea] {lindex $pair 0}]]}]
        }
        set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        dict set figures [$bterm getName] \
            [list [$bterm getIoType] $gate $diff $pin_layer [top_wire_layer $net]]
    }
    return $figures
}

# Write the figures into every signal pin of the abstract. A gate is stated on the
# pin's own layer and a diffusion on the highest layer of the port's net, because
# the abstract can't tell where inside each one joins, and both choices err
# towards a violation at the chip.
proc add_port_antennas {lef_in lef_out} {
    set figures [port_antenna_figures]
    set written {}
    set lines {}
    set head {}
    set pin ""
    foreach line [split [read_text $lef_in] \n] {
        if {[regexp {^  PIN (\S+)$} $line -> name] && [dict exists $figures $name]} {
            set pin $name
            set head [list $line]
            continue
        }
        if {$pin eq ""} {
            lappend lines $line
            continue
        }
        if {$line ne "    PORT"} {
            # Drop the figures that the abstract writer may have given
            if {![regexp {^\s*ANTENNA(GATE|DIFF)AREA } $line]} {
                lappend head $line
            }
            continue
        }

        # Put the diffusion ahead of the oxide model and the gate area into it
        lassign [dict get $figures $pin] direction gate diff pin_layer top_layer
        set model [lsearch -regexp $head {^\s*ANTENNAMODEL }]
        if {$gate > 0.0} {
            set gate_line [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
            if {$model < 0} {
                lappend head "    ANTENNAMODEL OXIDE1 ;" $gate_line
                set model [expr {[llength $head] - 2}]
            } else {
                set head [linsert $head $model+1 $gate_line]
            }
        }
        if {$diff > 0.0} {
            set diff_line [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $top_layer]
            set head [linsert $head [expr {$model < 0 ? "end" : $model}] $diff_line]
        }
        lappend lines {*}$head $line
        dict set written $pin $direction
        set pin ""
    }

    # Fail on a signal port that the abstract lacks or that got no figure
    dict for {name values} $figures {
        lassign $values direction gate diff
        if {![dict exists $written $name]} {
            error "lef_antenna: port $name has no pin in $lef_in"
        }
        if {$direction eq "INPUT" && $gate <= 0.0} {
            error "lef_antenna: input $name has no gate area on its net"
        }
        if {$direction eq "OUTPUT" && $diff <= 0.0} {
            error "lef_antenna: output $name has no diffusion area on its net"
        }
        puts [format "lef_antenna: %-14s %-6s gate %.4f diff %.4f" $name $direction $gate $diff]
    }
    write_text $lef_out [join $lines \n]
    puts "lef_antenna: figures on [dict size $written] pins"
}
