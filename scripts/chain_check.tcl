# Cubeb-TRK scan chain check

set failures 0
proc verdict {ok text} {
    global failures
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} { incr failures }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "Checking the scan chains of $::env(CHECK_ODB)"

# Find the scan inputs and ports that a net reaches through buffers, delay cells
# and the inverter pairs that repair puts in, with the parity of the inverters
proc reached {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend queue [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } elseif {$pin eq "SCD"} {
                lappend found [list flop $inst $inverted]
            }
        }
    }
    return $found
}

# Follow a clock net back through clock gates and buffers to its port
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc output_net {inst} {
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# Take the stated chain lengths, when given
set stated ""
if {[info exists ::env(CHECK_CHAIN_LENGTHS)] && $::env(CHECK_CHAIN_LENGTHS) ne ""} {
    set stated $::env(CHECK_CHAIN_LENGTHS)
    if {[llength $stated] != 8} {
        error "chain check: CHECK_CHAIN_LENGTHS names [llength $stated] lengths, not 8"
    }
}

# Walk each chain from its scan input to its scan output
set on_chain [dict create]
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    set broken ""
    set clock [expr {$index < 7 ? "core_clk" : "host_clk"}]
    set foreign 0
    while {1} {
        set next [reached $net]
        if {[llength $next] != 1} {
            set broken "[llength $next] scan loads after [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}]"
            break
        }
        lassign [lindex $next 0] kind object inverted
        if {$inverted} {
            set broken "an odd number of inverters after [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}]"
            break
        }
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$index\]"} { set broken "ends on $object" }
            break
        }
        if {[dict exists $on_chain [$object getName]]} {
            set broken "[$object getName] is on two chains"
            break
        }
        dict set on_chain [$object getName] $index
        if {[clock_port [[$object findITerm CLK] getNet]] ne $clock} { incr foreign }
        set last $object
        incr length
        set net [output_net $object]
    }
    verdict [expr {$broken eq ""}] "chain $index from scan_in\[$index\] to scan_out\[$index\], $length flops[expr {$broken eq "" ? "" : ": $broken"}]"
    if {$stated ne ""} {
        set want [lindex $stated $index]
        verdict [expr {$length == $want}] "chain $index holds $length flops, $want stated"
    }
    verdict [expr {$foreign == 0}] "chain $index on $clock alone ($foreign flops on another clock)"
    if {$last ne ""} {
        verdict [expr {![string match *stage1_q* [$last getName]]}] \
            "chain $index ends on [$last getName], no synchroniser's first stage"
    }
}

# Check that every scan flop is on a chain
set missing 0
set spares_on_chain 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        if {[dict exists $on_chain [$inst getName]]} { incr spares_on_chain }
    } elseif {![dict exists $on_chain [$inst getName]]} {
        incr missing
    }
}
verdict [expr {$missing == 0}] "every scan flop on a chain ($missing left out)"
verdict [expr {$spares_on_chain == 0}] "no spare flop on a chain ($spares_on_chain found)"

# Check that every flop is a scan flop, since synthesis maps to plain flops and
# only the layout swaps them, so a flop added later can miss the swap
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] && ![string match sg13g2_sdf* $master]} {
        lappend plain [$inst getName]
    }
}
verdict [expr {[llength $plain] == 0}] "every flop a scan flop ([llength $plain] plain[expr {[llength $plain] ? ": [join [lrange $plain 0 4] {, }]" : ""}])"

puts "chain check: $failures failed"
exit [expr {$failures > 0}]
