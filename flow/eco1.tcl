# Cubeb-TRK ECO 1 on the released layout

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read both corners and the released design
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
source $::env(PROJECT_DIR)/flow/fastroute.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set eco_prefix eco1_

# Note each net's pins, so that the nets that the ECO changes can be found
# and routed again, and no other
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
set start_pins [net_pins]
set kept_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]

# Index the start cells, and the flops by their RTL names
set start_cells [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set registers [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""] $inst
    }
}
puts "eco: [dict size $start_cells] start cells, [dict size $registers] flops"

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no flop $name in the start design"
    }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}

# Take out the fillers, and open the routes to edits
remove_fillers
global_route -start_incremental

# Read the new logic and the names of its registers in the patched netlist
source $::env(ECO_LOGIC_TCL)
puts "eco: [llength $eco_cells] logic cells, [expr {[llength $eco_flops] / 3}] new flops"

# Create the new flops under the patched netlist's names, with their scan
# twins, on the scan enable and reset of the power register beside them
set reference [register u_peak.power_search]
set flops [dict create]
foreach {rtl_name netlist_name master} $eco_flops {
    if {$master ne "sg13g2_dfrbpq_1"} {
        error "eco: $netlist_name is a $master, which has no scan twin here"
    }
    set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] $netlist_name]
    [$flop findITerm RESET_B] connect [pin_net $reference RESET_B]
    [$flop findITerm SCE] connect [pin_net $reference SCE]
    set output [odb::dbNet_create $block [string map {\[ \\[ \] \\]} $rtl_name]]
    [$flop findITerm Q] connect $output
    dict set flops $rtl_name $flop
}

# Map each port bit of the new logic to a net of the design. Inputs read the
# outputs of the 1.0 registers, or the net that fed a joined register's input;
# outputs drive the new flops and the joined registers.
set joined_registers {
    rdata_next {rdata_joined u_registers.cack_rdata}
    err_next   {err_joined   u_registers.cack_err}
}
set read_registers {
    power        u_peak.power
    power_search u_peak.power_search
    start        u_registers.start
    state        u_registers.state
    creq         u_regport.creq
    creq_write   u_regport.creq_write
    creq_addr    u_regport.creq_addr
}
set port_nets [dict create]
set joined 0
set joined_flops {}
foreach {direction bit} $eco_ports {
    regexp {^([a-z_]+)(\[[0-9]+\])?$} $bit -> port index
    if {[dict exists $read_registers $port]} {
        dict set port_nets $bit [pin_net [register [dict get $read_registers $port]$index] Q]
    } elseif {$port eq "power_sum"} {
        dict set port_nets $bit [pin_net [dict get $flops u_peak.power_sum$index] Q]
    } elseif {$port eq "power_sum_next"} {
        set net [odb::dbNet_create $block $eco_prefix$bit]
        [[dict get $flops u_peak.power_sum$index] findITerm D] connect $net
        dict set port_nets $bit $net
    } elseif {[dict exists $joined_registers $port]} {
        lassign [dict get $joined_registers $port] output name
        set flop [register $name$index]
        set data [[$flop findITerm D] getNet]
        dict set port_nets $bit $data
        [$flop findITerm D] disconnect
        set net [odb::dbNet_create $block $eco_prefix$output$index]
        [$flop findITerm D] connect $net
        dict set port_nets $output$index $net
        lappend joined_flops $flop $net
        incr joined
    } elseif {![dict exists $port_nets $bit]} {
        error "eco: no net for the logic's port $bit"
    }
}
puts "eco: joined at the inputs of $joined registers"

# Create the logic cells and their own nets
foreach cell $eco_cells {
    lassign $cell master name pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $eco_prefix$name]
    foreach {pin net_name} $pins {
        if {![dict exists $port_nets $net_name]} {
            dict set port_nets $net_name [odb::dbNet_create $block $eco_prefix$net_name]
        }
        [$inst findITerm $pin] connect [dict get $port_nets $net_name]
    }
}
global_connect

# Place each new cell at the middle of the cells that it connects to, over
# nets of a few pins, then legalise with every start cell locked
proc neighbour_centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            lassign [dict get $placed [$neighbour getName]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed [dict create]
set new_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        dict set placed [$inst getName] [$inst getLocation]
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
    } else {
        lappend new_cells $inst
    }
}

# The read paths into the joined registers are the 1.0 design's own and have
# little slack, so each cell that joins one is put beside it rather than
# between it and the power sum
foreach {flop net} $joined_flops {
    set driver [driver_of $net]
    dict set placed [$driver getName] [$flop getLocation]
    $driver setLocation {*}[$flop getLocation]
    $driver setPlacementStatus PLACED
}
set waiting [lmap inst $new_cells {expr {[dict exists $placed [$inst getName]] ? [continue] : $inst}}]
for {set pass 0} {[llength $waiting] && $pass < 20} {incr pass} {
    set still {}
    foreach inst $waiting {
        set centre [neighbour_centre $inst $placed]
        if {$centre eq ""} {
            lappend still $inst
            continue
        }
        dict set placed [$inst getName] $centre
    }
    foreach inst $waiting {
        if {[dict exists $placed [$inst getName]]} {
            $inst setLocation {*}[dict get $placed [$inst getName]]
            $inst setPlacementStatus PLACED
        }
    }
    set waiting $still
}
if {[llength $waiting]} {
    error "eco: [llength $waiting] new cells have no placed neighbour"
}
detailed_placement
puts "eco: placed [llength $new_cells] new cells"

# Clock the new flops from new leaf buffers of the search clock, each fed from
# a net of the tree's last level above the leaves that has room under the
# fanout limit of 8
proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc buffer_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

set leaf_net [pin_net $reference CLK]
set leaf_buffer [driver_of $leaf_net]
set root_net $leaf_net
while {[is_buffer [driver_of $root_net]]} {
    set root_net [pin_net [driver_of $root_net] A]
}
set feeds {}
set queue [list $root_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set buffers [buffer_loads $net]
    set leaves 0
    foreach buffer $buffers {
        set below [pin_net $buffer X]
        if {[llength [buffer_loads $below]] == 0} {
            incr leaves
        } else {
            lappend queue $below
        }
    }
    if {$leaves > 0} {
        lassign [[driver_of $net] getLocation] x y
        lappend feeds [list $net [expr {8 - [llength [$net getITerms]] + 1}] $x $y]
    }
}
puts "eco: [llength $feeds] nets of the search clock feed its leaves"

set group_size 7
set ordered [lsort -integer -index 1 [lmap flop [dict values $flops] {list $flop {*}[$flop getLocation]}]]
set groups {}
for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
    lappend groups [lmap entry [lrange $ordered $first [expr {$first + $group_size - 1}]] { lindex $entry 0 }]
}
set group_index 0
foreach group $groups {
    set xs [lmap flop $group {lindex [$flop getLocation] 0}]
    set ys [lmap flop $group {lindex [$flop getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # Take the nearest feed with room
    set best ""
    foreach feed $feeds {
        lassign $feed net room fx fy
        if {$room < 1} continue
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        error "eco: no net of the search clock has room for another leaf"
    }
    set feed_net [lindex $best 0]
    set index [lsearch -index 0 $feeds $feed_net]
    lset feeds $index 1 [expr {[lindex $feeds $index 1] - 1}]

    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${eco_prefix}clkbuf_$group_index]
    set clock_net [odb::dbNet_create $block ${eco_prefix}clknet_$group_index]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm X] connect $clock_net
    foreach flop $group {
        [$flop findITerm CLK] connect $clock_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: leaf [$clock_net getName] on [$feed_net getName], [llength $group] flops"
    incr group_index
}

# Stitch the new flops into the scan chain link nearest to them, between two
# start flops of the search, ordered by a walk to the nearest next flop
set xs [lmap flop [dict values $flops] {lindex [$flop getLocation] 0}]
set ys [lmap flop [dict values $flops] {lindex [$flop getLocation] 1}]
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set link ""
dict for {name inst} $registers {
    if {![string match u_peak.* $name] || [string match *stage* $name]} continue
    set scan_net [pin_net $inst SCD]
    set source [driver_of $scan_net]
    if {$source eq "" || ![string match sg13g2_sdf* [[$source getMaster] getName]]} continue
    if {[string match *stage1* [$source getName]]} continue
    lassign [$inst getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$link eq "" || $distance < [lindex $link 1]} {
        set link [list $inst $distance $source]
    }
}
if {$link eq ""} {
    error "eco: no scan link between flops of the search"
}
lassign $link next_flop - previous_flop
set scan_net [pin_net $next_flop SCD]
set remaining [dict values $flops]
set order {}
lassign [$previous_flop getLocation] x y
while {[llength $remaining]} {
    set best ""
    foreach flop $remaining {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $flop $distance]
        }
    }
    set flop [lindex $best 0]
    lappend order $flop
    set remaining [lsearch -all -inline -not -exact $remaining $flop]
    lassign [$flop getLocation] x y
}
foreach flop $order {
    [$flop findITerm SCD] connect $scan_net
    set scan_net [pin_net $flop Q]
}
$next_flop setDoNotTouch 0
[$next_flop findITerm SCD] disconnect
[$next_flop findITerm SCD] connect $scan_net
$next_flop setDoNotTouch 1
puts "eco: [llength $order] flops stitched between [$previous_flop getName] and [$next_flop getName]"

detailed_placement
check_placement -verbose

# Repair with new cells only. Every start cell and every net that the ECO did
# not change is left as it is, so that the 1.0 repairs on the read paths of the
# surface memories stay.
proc changed_nets {start_pins} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

set touched [changed_nets $start_pins]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getName] ni $touched} {
        $net setDoNotTouch 1
    }
}
puts "eco: [llength $touched] nets changed before repair"

proc report_state {label} {
    puts "eco $label: worst setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
        worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

estimate_parasitics -placement
report_state "placed"
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
detailed_placement
check_placement -verbose
report_state "repaired on placement"

# Route the changed nets again from their global routes, then repair antennas
# and fill. The router also moves some neighbours of the new pins and wires to
# make way. Every other net held as special wires left markers on Metal1 that
# only such moves clear (run eco1-6).
proc route_changed {before} {
    set block [ord::get_db_block]
    set changed [changed_nets $before]
    foreach name $changed {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt
    if {[repair_antennas]} {
        detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt
    }
    check_antennas
    filler_placement $::env(FILL_CELLS)
    global_connect
    return [llength $changed]
}

puts "eco: routing [route_changed $start_pins] changed nets"

# Extract as the sign-off does
proc extract {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set raw $::env(RESULTS_DIR)/eco1.spef
    write_spef $raw
    set channel [open $raw r]
    set text [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        if {$scaled eq $text} {
            error "eco: no C_UNIT line to scale in $raw"
        }
        set channel [open $::env(RESULTS_DIR)/eco1_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $::env(RESULTS_DIR)/eco1_$corner.spef
    }
}

# Time with crosstalk counted, as the routed repair of 1.0 does, and repair
# the ECO's own cells and nets in rounds until setup and hold meet
if {[info exists ::env(PNR_CROSSTALK_TCL)]} {
    source $::env(PNR_CROSSTALK_TCL)
}
set rounds 3
for {set round 0} {$round <= $rounds} {incr round} {
    extract
    report_state "routed, round $round"
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {($setup >= $::env(SETUP_SLACK_MARGIN) && $hold >= $::env(HOLD_SLACK_MARGIN)) || $round == $rounds} {
        break
    }

    remove_fillers
    global_route -start_incremental
    set before [net_pins]
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
    detailed_placement
    check_placement -verbose
    puts "eco: routing [route_changed $before] nets changed in round [expr {$round + 1}]"
}
if {$setup < 0 || $hold < 0} {
    write_db $results/eco1_failed.odb
    error "eco: setup $setup ns or hold $hold ns is negative after $rounds rounds"
}

# Count what the ECO changed
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
        incr added
    }
}
puts "eco: [llength [changed_nets $start_pins]] nets changed in all, $added cells added besides fillers"

# Give the start cells their placement status back
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 0]
    }
}

# Drop the crosstalk settings again, since the database would keep them
if {[info exists ::env(PNR_CROSSTALK_END_TCL)]} {
    source $::env(PNR_CROSSTALK_END_TCL)
}
if {[info exists ::env(PNR_SETUP_TCL)]} {
    source $::env(PNR_SETUP_TCL)
}

# Clear the marks that kept the start design, so that only those of 1.0 travel on
foreach inst [$block getInsts] {
    set kept 0
    if {[dict exists $start_cells [$inst getName]]} {
        set kept [lindex [dict get $start_cells [$inst getName]] 1]
    }
    $inst setDoNotTouch $kept
}
foreach net [$block getNets] {
    $net setDoNotTouch [expr {[$net getName] in $kept_nets}]
}

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
