# Cubeb-TRK scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 7


proc pin_net {inst pin} {
    [$inst findITerm $pin] getNet
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follow a clock net back through clock gates, buffers and inverters to its port
proc clock_source {net} {
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            set net [pin_net $inst CLK]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [pin_net $inst A]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [pin_net $inst A]
            set inverted [expr {!$inverted}]
        } else {
            return {}
        }
    }
}

# Sort the scan flops by clock, all on rising edges
set domains [dict create core_clk {} host_clk {}]
set sources [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue

    # Leave spare flops off the chains
    if {[string match spare_* [$inst getName]]} continue
    set clock_net [pin_net $inst CLK]
    set key [$clock_net getName]
    if {![dict exists $sources $key]} { dict set sources $key [clock_source $clock_net] }
    lassign [dict get $sources $key] clock inverted
    if {$clock ni {core_clk host_clk} || $inverted} {
        utl::error FLW 921 "Scan flop [$inst getName] is not on a rising core or host clock."
    }
    dict lappend domains $clock $inst
}

# Pair each synchroniser's first stage with its second. The second always follows
# the first in a chain, so that the first feeds nothing else and never ends one.
set second_stage [dict create]
foreach inst [concat {*}[dict values $domains]] {
    set name [$inst getName]
    if {[regexp {^(.*)stage1_q(.*)$} $name -> head tail]} {
        set partner [$block findInst "${head}stage2_q$tail"]
        if {$partner eq "NULL"} {
            utl::error FLW 922 "No second stage for the synchroniser stage $name."
        }
        dict set second_stage $name $partner
    }
}

# Order flops in a stripe up its west half and down its east half, so that a
# chain starts and ends near the scan pins on the south edge
proc stripe_order {flops} {
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $x $y $inst]
    }
    set located [lsort -integer -index 0 $located]
    set half [expr {[llength $located] / 2}]
    set west [lsort -integer -index 1 [lrange $located 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $located $half end]]
    lmap entry [concat $west $east] { lindex $entry 2 }
}

# Split the core flops into stripes by x, one chain each
proc stripes {flops count} {
    set located {}
    foreach inst $flops {
        lappend located [list [lindex [$inst getLocation] 0] $inst]
    }
    set located [lsort -integer -index 0 $located]
    set size [expr {([llength $located] + $count - 1) / $count}]
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        lappend result [lmap entry [lrange $located [expr {$i * $size}] [expr {($i + 1) * $size - 1}]] { lindex $entry 1 }]
    }
    return $result
}

# Put second stages right behind their first stages
proc with_synchronisers {order second_stage} {
    set seconds [dict values $second_stage]
    set result {}
    foreach inst $order {
        if {$inst in $seconds} continue
        lappend result $inst
        if {[dict exists $second_stage [$inst getName]]} {
            lappend result [dict get $second_stage [$inst getName]]
        }
    }
    return $result
}

# Find the net of a flop's output, giving an unread flop one
proc output_net {inst} {
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    [$inst findITerm Q] connect $net
    return $net
}

proc scan_input {inst net} {
    set iterm [$inst findITerm SCD]
    $iterm disconnect
    $iterm connect $net
}

proc add_buffer {name from_net to_net x y} {
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm X] connect $to_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Wire one chain from its scan input port to its scan output port
proc stitch {index flops} {
    set block [ord::get_db_block]
    set first [lindex $flops 0]
    set last [lindex $flops end]

    # Feed the first flop from the scan input through a buffer
    set input_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set feed [odb::dbNet_create $block "scan_feed_$index"]
    lassign [$first getLocation] x y
    add_buffer "scan_in_buffer_$index" $input_net $feed $x $y
    scan_input $first $feed

    # Link each flop's output to the next flop's scan input
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        scan_input $next [output_net $previous]
    }

    # Take the tie cell and any port buffer off the scan output
    set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set net $output_net
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        set upstream ""
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set upstream [pin_net $inst A]
        }
        odb::dbInst_destroy $inst
        if {$net ne $output_net && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        if {$upstream eq "" || $upstream eq "NULL" || [llength [$upstream getBTerms]] > 0} break
        set loads 0
        foreach iterm [$upstream getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads > 0} break
        set net $upstream
    }

    # Drive the scan output from the last flop through a buffer
    lassign [$last getLocation] x y
    add_buffer "scan_out_buffer_$index" [output_net $last] $output_net $x $y
    utl::info FLW 920 "Scan chain $index: [llength $flops] flops, [$first getName] to [$last getName]."
}

# Stitch chains 0 to 6 on the core clock and chain 7 on the host clock
set chain 0
foreach stripe [stripes [dict get $domains core_clk] $core_chains] {
    stitch $chain [with_synchronisers [stripe_order $stripe] $second_stage]
    incr chain
}
stitch $chain [with_synchronisers [stripe_order [dict get $domains host_clk]] $second_stage]
