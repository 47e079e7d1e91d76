# Cubeb-TRK clock groups: follow each clock from its port through the tree's
# buffers and inverters and through every clock gate, and write for each
# instance on the way the clock gate (or the port) whose clock it takes.
# Reads CLOCK_GROUPS_ODB and writes the table CLOCK_GROUPS_TSV with the
# columns instance, master, kind (buffer, gate, register, macro) and group.

read_db $::env(CLOCK_GROUPS_ODB)
set block [ord::get_db_block]
set out [open $::env(CLOCK_GROUPS_TSV) w]
puts $out "instance\tmaster\tkind\tgroup"

set seen [dict create]
set counts [dict create]
proc follow {net group} {
    global out seen counts
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[$inst isBlock]} {
            set kind macro
        } elseif {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            if {$pin ne "CLK"} continue
            set kind gate
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set kind buffer
        } elseif {$pin eq "CLK"} {
            set kind register
        } else {
            # a clock that reaches a logic input is not followed
            continue
        }
        dict set seen $name 1
        dict incr counts $kind
        puts $out "$name\t$master\t$kind\t$group"
        if {$kind eq "buffer"} {
            foreach o [$inst getITerms] {
                if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { follow [$o getNet] $group }
            }
        } elseif {$kind eq "gate"} {
            set o [$inst findITerm GCLK]
            if {[$o getNet] ne "NULL"} { follow [$o getNet] $name }
        }
    }
}

foreach port {core_clk host_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL  no clock port $port"
        exit 1
    }
    follow [$bterm getNet] $port
}
close $out
foreach kind {buffer gate register macro} {
    set n 0
    if {[dict exists $counts $kind]} { set n [dict get $counts $kind] }
    puts "clock groups: $n ${kind}s"
}
