# Cubeb-TRK clock trees

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set results $::env(RESULTS_DIR)
set memory_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# Read both corners and the placed design
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach name $memory_masters {
    read_liberty -corner slow $sram/lib/${name}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${name}_fast_1p32V_m55C.lib
}
read_db $results/3_place.odb
read_sdc $::env(PROJECT_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(PNR_SETUP_TCL)]} {
    source $::env(PNR_SETUP_TCL)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Give each data input its own buffer, and keep it through the repairs, which
# otherwise take out port buffers that gain no time. Constant inputs and the
# clocks are left as they are.
foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name in {core_clk host_clk scan_mode}} continue
    set net [[$block findBTerm $name] getNet]
    set loads [$net getITerms]
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
        set_dont_touch [get_cells [$first getName]]
        continue
    }
    set_dont_touch [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer]
    puts "Buffered input $name"
}

# Take the memories off the core clock, so that the register tree is built alone.
# They join it further up once it stands.
set core_net [$block findNet core_clk]
set memory_pins {}
foreach iterm [$core_net getITerms] {
    if {[[$iterm getInst] isBlock]} {
        lappend memory_pins $iterm
    }
}
foreach iterm $memory_pins {
    $iterm disconnect
}
puts "Took [llength $memory_pins] memory clock pins off core_clk"

# Build both trees with leaves of eight sinks at most, within 60 um, unless
# the layout's settings give other leaves (CTS_CLUSTER_SIZE and
# CTS_CLUSTER_DIAMETER)
set cts_args {}
if {[info exists ::env(CTS_TOOL_ARGS)]} {
    set cts_args $::env(CTS_TOOL_ARGS)
}
set cluster_size 8
set cluster_diameter 60
if {[info exists ::env(CTS_CLUSTER_SIZE)] && $::env(CTS_CLUSTER_SIZE) ne ""} {
    set cluster_size $::env(CTS_CLUSTER_SIZE)
}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)] && $::env(CTS_CLUSTER_DIAMETER) ne ""} {
    set cluster_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter {*}$cts_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the mean register arrival of the core tree
proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set sum 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
    set sum [expr {$sum + [arrival $pin]}]
    incr count
}
set mean [expr {$sum / $count}]

# Aim the memories 0.3 ns ahead of the mean, which gives the 512x64 read data that
# much more time and eases the 0.9 ns hold of their inputs
set lead 0.3
set aim [expr {$mean - $lead}]
puts [format "Core registers %d, mean arrival %.3f ns, memory aim %.3f ns" $count $mean $aim]

# List the free tree nets with their drivers, those that no clock gate lies
# behind, with room for one more load
set tree_nets {}
set pending [list $core_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend pending [[$inst findITerm X] getNet]
        }
    }
    if {$net ne $core_net && $loads < 8} {
        lappend tree_nets [list $net $driver]
    }
}

# Rank the free tree nets within 800 um of a point by how far their drivers'
# arrival lies from a given time, a tenth of a nanosecond weighing as much as 400 um
proc ranked_nets {x y want} {
    global tree_nets dbu
    set ranked {}
    foreach entry $tree_nets {
        lassign $entry net driver pin
        lassign [centre [[$driver getInst] getBBox]] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / $dbu}]
        if {$distance < 800.0} {
            lappend ranked [list [expr {abs($want - [arrival $pin]) * 4000.0 + $distance}] $entry]
        }
    }
    lmap item [lsort -real -index 0 $ranked] { lindex $item 1 }
}

# Hang each memory on a buffer beside its clock pin. The buffer is fed from the
# best of the eight nearest tree nets that arrive about one buffer delay ahead of
# the aim, tried in turn, because the wire to the pin differs from one memory to
# the next.
set listed {}
foreach entry $tree_nets {
    lassign $entry net driver
    set inst_name [[$driver getInst] getName]
    lappend entry [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
    lappend listed $entry
}
set tree_nets $listed
set buffer_delay 0.17
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set hung {}
foreach iterm $memory_pins {
    set name [[$iterm getInst] getName]
    lassign [centre [$iterm getBBox]] x y
    set memory_net [odb::dbNet_create $block "${name}_clock"]
    $memory_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
    [$buffer findITerm X] connect $memory_net
    $iterm connect $memory_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set input [$buffer findITerm A]

    set best ""
    set best_error 1e9
    foreach entry [lrange [ranked_nets $x $y [expr {$aim - $buffer_delay}]] 0 7] {
        set net [lindex $entry 0]
        $input connect $net
        estimate_parasitics -placement
        set error [expr {abs([arrival $pin] - $aim)}]
        if {$error < $best_error} {
            set best_error $error
            set best $entry
        }
        $input disconnect
    }
    $input connect [lindex $best 0]
    set index [lsearch -exact $tree_nets $best]
    set tree_nets [lreplace $tree_nets $index $index]
    lappend hung [list $iterm $buffer]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Report what each memory got
foreach entry $hung {
    lassign $entry iterm buffer
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    puts [format "Memory clock %s from %s arrives at %.3f ns, %.3f ns ahead of the mean" \
        [get_full_name $pin] [[[$buffer findITerm A] getNet] getName] [arrival $pin] [expr {$mean - [arrival $pin]}]]
}

# Read the constraints again with the tree built, so that port budgets count from
# the mean arrival and the memories' own hold margin applies
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_tns
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners. Where the layout's settings give a
# longest wire (CTS_MAX_WIRE_LENGTH, in um), longer wires get buffers here,
# since the routed repair does not cut a routed net for its length.
if {[info exists ::env(CTS_MAX_WIRE_LENGTH)] && $::env(CTS_MAX_WIRE_LENGTH) ne ""} {
    repair_design -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)
} else {
    repair_design
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Give the buffers of the reset trees a stronger cell where the layout's
# settings ask for it, and keep them from later repairs. On the compact layout
# single-drive buffers left 0.55 ns transitions at the flops' reset pins, and
# a core reset in scan mode then needed 1.06 ns at the pin, over the 1 ns that
# the interface guide asks of the tester (run reset-width-compact-1).
if {[info exists ::env(RESET_TREE_BUFFER)] && $::env(RESET_TREE_BUFFER) ne ""} {
    set strong [[ord::get_db] findMaster $::env(RESET_TREE_BUFFER)]
    set front {}
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm RESET_B]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
    }
    set seen {}
    set upsized 0
    while {[llength $front]} {
        set next {}
        foreach net [lsort -unique $front] {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                set master [[$driver getMaster] getName]
                if {![string match sg13g2_buf_* $master] || [dict exists $seen [$driver getName]]} continue
                dict set seen [$driver getName] 1
                if {$master in {sg13g2_buf_1 sg13g2_buf_2} && ![$driver isDoNotTouch]} {
                    $driver swapMaster $strong
                    incr upsized
                }
                $driver setDoNotTouch 1
                lappend next [[$driver findITerm A] getNet]
            }
        }
        set front $next
    }
    puts "Gave $upsized of [dict size $seen] reset tree buffers the cell $::env(RESET_TREE_BUFFER)"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree and slack
report_clock_latency
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3

write_db $results/4_cts.odb
write_sdc $results/4_cts.sdc
