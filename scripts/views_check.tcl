# Cubeb-TRK views in a chip

set lef $::env(CHECK_LEF)
set model $::env(CHECK_LIB)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set work $::env(CHECK_DIR)
set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

# Read the kit, the abstract and the model as a chip would
set cell_libs {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $lef
read_liberty $::env(PLATFORM_DIR)/lib/[dict get $cell_libs $corner].lib
read_liberty $model
puts "Read $lef and $model"

set macro [[ord::get_db] findMaster cubeb_trk]
if {$macro eq "NULL"} {
    error "views check: $lef has no macro cubeb_trk"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$macro getWidth] / double($dbu)}]
set height [expr {[$macro getHeight] / double($dbu)}]
puts [format "Macro cubeb_trk is %.2f x %.2f um, class %s" $width $height [$macro getType]]

# Gather the signal pins of the abstract, with buses by their base name
set directions {}
set buses {}
foreach mterm [$macro getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    dict set directions $name [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    } else {
        dict set buses $name {}
    }
}

# Write a chip top that brings every port of the macro out under its own name
set top_file $work/chip_top_${mode}_$corner.v
set channel [open $top_file w]
puts $channel "module cubeb_chip ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
    set first [expr {[llength $indices] ? "$base\[[lindex $indices 0]\]" : $base}]
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $channel "  [dict get $directions $first] $range$base;"
}
set connections [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}]
puts $channel "  cubeb_trk u_trk ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
puts "Wrote $top_file with [dict size $directions] ports"

# Link with nothing left unresolved
read_verilog $top_file
link_design cubeb_chip
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cubeb_trk"} {
        fail "instance [$inst getName] is a [[$inst getMaster] getName]"
    }
}
set instance [get_cells u_trk]
if {[get_property $instance ref_name] ne "cubeb_trk" || [get_lib_cells */cubeb_trk] eq ""} {
    fail "u_trk is not linked to the model's cell cubeb_trk"
}
set unconnected 0
foreach iterm [[$block findInst u_trk] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
        fail "pin [[$iterm getMTerm] getName] of u_trk is unconnected"
        incr unconnected
    }
}
puts "Linked cubeb_chip: [llength [$block getInsts]] instance, $unconnected unconnected pins"

# Match the model's pins with the abstract's
set lib_pins {}
foreach pin [get_pins u_trk/*] {
    set name [get_property $pin lib_pin_name]
    dict set lib_pins $name [get_property $pin direction]
}
dict for {name direction} $directions {
    if {![dict exists $lib_pins $name]} {
        fail "abstract pin $name is not in the model"
    } elseif {[dict get $lib_pins $name] ne $direction} {
        fail "pin $name is $direction in the abstract and [dict get $lib_pins $name] in the model"
    }
}
foreach name [dict keys $lib_pins] {
    if {![dict exists $directions $name]} {
        fail "model pin $name is not in the abstract"
    }
}
puts "Matched [dict size $lib_pins] model pins with [dict size $directions] abstract pins"

# Check each pin's edge and layer against the pin plan
set sides {
    west {core_clk core_rst_n smp_*}
    east {host_clk host_rst_n reg_* irq_*}
    south {scan_*}
}
set side_layers {west Metal3 east Metal3 south Metal2}
set placed 0
foreach mterm [$macro getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $side }
        }
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set found [expr {[$box xMin] == 0 ? "west" : [$box xMax] == [$macro getWidth] ? "east" :
                             [$box yMin] == 0 ? "south" : [$box yMax] == [$macro getHeight] ? "north" : "inside"}]
            if {$found ne $expected || $layer ne [dict get $side_layers $expected]} {
                fail "pin $name is on the $found edge on $layer, not on the $expected edge on [dict get $side_layers $expected]"
            } else {
                incr placed
            }
        }
    }
}
puts "Found $placed pin shapes on their planned edges and layers"

# Check the supply pins on TopMetal1
foreach mterm [$macro getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {[$box getTechLayer] getName}]]
    if {$layers ne "TopMetal1"} {
        fail "supply pin [$mterm getName] is on $layers, not on TopMetal1 alone"
    }
}

# Return the first point of the macro's area that the boxes leave uncovered
proc uncovered_point {boxes width height} {
    set xs [lsort -integer -unique [concat 0 $width {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        if {$left < 0 || $right > $width} continue
        set spans [lsort -integer -index 0 [lmap box $boxes {
            if {[lindex $box 0] > $left || [lindex $box 2] < $right} continue
            list [lindex $box 1] [lindex $box 3]
        }]]
        set reach 0
        foreach span $spans {
            if {[lindex $span 0] > $reach} break
            set reach [expr {max($reach, [lindex $span 1])}]
        }
        if {$reach < $height} {
            return [list $left $reach]
        }
    }
    return {}
}

# Check that obstructions cover the macro on every layer up to TopMetal1
set obstructions {}
foreach box [$macro getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $obstructions $layer]} {
        fail "no obstruction on $layer"
        continue
    }
    set gap [uncovered_point [dict get $obstructions $layer] [$macro getWidth] [$macro getHeight]]
    if {$gap ne ""} {
        fail [format "obstructions on %s leave the macro open at (%.3f, %.3f)" $layer \
            {*}[lmap value $gap {expr {$value / double($dbu)}}]]
    } else {
        puts "Obstructions cover the whole macro on $layer"
    }
}

# Check that TopMetal2 is free for the chip
set top_shapes [llength [lsearch -all [dict keys $obstructions] TopMetal2]]
foreach mterm [$macro getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
        }
    }
}
if {$top_shapes > 0} {
    fail "the abstract has obstructions or pins on TopMetal2"
} else {
    puts "TopMetal2 is free"
}

# Check that every port that switches in this mode has its arcs in the model
set static_ports {func {scan_en scan_mode} capture {scan_en scan_mode} shift {scan_mode}}
set clocks {core_clk host_clk}
set roles {}
foreach edge [get_timing_edges -of_objects $instance] {
    set from [get_property [$edge from_pin] lib_pin_name]
    set to [get_property [$edge to_pin] lib_pin_name]
    dict lappend roles $to [$edge role]:$from
}
set timed 0
dict for {name direction} $directions {
    if {$name in $clocks || $name in [dict get $static_ports $mode]} continue
    set found [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    if {$name in {core_rst_n host_rst_n}} {
        # Reset hold is a false path: assertion is asynchronous, release is synchronised
        set needed {setup}
    } elseif {$direction eq "input"} {
        set needed {setup hold}
    } else {
        set needed {{Reg Clk to Q}}
    }
    foreach role $needed {
        if {[lsearch -glob $found "$role:*"] < 0} {
            fail "$direction $name has no $role arc in the $mode model"
        }
    }
    incr timed
}
foreach name [dict get $static_ports $mode] {
    if {[dict exists $roles $name]} {
        puts "Note: $name, held static in $mode, has arcs in the model"
    }
}
puts "Checked the arcs of $timed ports that switch in $mode"

if {$failures} {
    puts "views check: FAIL, $failures problems in $mode at $corner"
    exit 1
}
puts "views check: pass, $mode at $corner"
