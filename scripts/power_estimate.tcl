# Cubeb-TRK power estimate of a trial layout, with the workload's activity
#
# Reads a trial layout's DEF (ESTIMATE_DEF) at placement, after the clock tree
# or at global route, with the kit's LEF views, the typical corner's Liberty
# views and the functional mode's constraints (ESTIMATE_SDC_DIR), and the
# activity of the sign-off's workload as the power check of a released layout
# recorded it (ESTIMATE_ACTIVITY). Only the outputs of registers, the pins of
# the memories and the ports take their activity from that record, since the
# names of the
# logic between them change from one synthesis to the next; the logic gets
# its activity by propagation from them, and the clock of each register
# follows the trial's own gates and tree from the clock definitions and the
# gates' enables. Wires are estimated from placement. With ESTIMATE_TREE the
# clocks are propagated, as after the tree; before it they are ideal, and the
# tree is missing from the figure. ESTIMATE_SCALE gives the factors of the one
# calibration against the sign-off's figures on a routed trial, for the
# sequential, clock and combinational groups ("1 1 1" before it). Prints
# "power estimate" lines, and fails where a file or a report row is missing or
# the record leaves over 1% of the register outputs without activity.

foreach name {ESTIMATE_DEF ESTIMATE_ACTIVITY ESTIMATE_SDC_DIR ESTIMATE_SCALE PLATFORM_DIR SRAM_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach file [list $::env(ESTIMATE_DEF) $::env(ESTIMATE_ACTIVITY)] {
    if {![file exists $file]} {
        puts "FAIL  no file $file"
        exit 1
    }
}

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $::env(SRAM_DIR)/lib/${name}_typ_1p20V_25C.lib
}
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $::env(SRAM_DIR)/lef/${name}.lef
}
read_def $::env(ESTIMATE_DEF)
# densities below are per ns
set_cmd_units -time ns
set mode func
if {[info exists ::env(ESTIMATE_TREE)] && $::env(ESTIMATE_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(ESTIMATE_SDC_DIR)/func.sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The pins of the clock network: tree buffers, clock gates and the clock pins
# of registers and memories keep the activity that the clocks give them
set block [ord::get_db_block]
set clock_pins [dict create]
proc mark_clock {net} {
    global clock_pins
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set key "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $clock_pins $key]} continue
        dict set clock_pins $key 1
        if {[$iterm isOutputSignal]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach o [$inst getITerms] {
                if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
                    dict set clock_pins "[$inst getName]/[[$o getMTerm] getName]" 1
                    mark_clock [$o getNet]
                }
            }
        } elseif {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set o [$inst findITerm GCLK]
            dict set clock_pins "[$inst getName]/GCLK" 1
            if {[$o getNet] ne "NULL"} { mark_clock [$o getNet] }
        }
    }
}
foreach port {core_clk host_clk} {
    mark_clock [[$block findBTerm $port] getNet]
}

# Read the record of the workload's activity
set pattern {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$}
set handle [open $::env(ESTIMATE_ACTIVITY)]
array set record {}
while {[gets $handle line] >= 0} {
    if {[string match "foreach \{objects setter\}*" $line]} break
    if {[string trim $line] eq ""} continue
    if {![regexp $pattern $line -> name density duty]} {
        puts "FAIL  unread activity line: [string range $line 0 80]"
        exit 1
    }
    set record([string map {\\ {}} $name]) [list $density $duty]
}
close $handle

# A read register's new load flag follows its memory's reads
proc recorded {name} {
    global record
    if {[info exists record($name)]} { return $record($name) }
    if {[regexp {^(u_\w+_ram\d)\.read_waiting.*\.Q$} $name -> ram] && [info exists record($ram.u_macro.A_REN)]} {
        return $record($ram.u_macro.A_REN)
    }
    return {}
}

set annotated 0
set registers 0
set missing 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set key [string map {\\ {}} [get_full_name $pin]]
    if {[dict exists $clock_pins $key]} continue
    # Only the outputs of registers and memories keep their names from one
    # synthesis to the next; the logic between them gets its activity by
    # propagation from these and the ports.
    if {[string match {*$_*DFF*.Q} $name] || [string match {*.read_waiting*.Q} $name]} {
        incr registers
        set value [recorded $name]
        if {$value eq {}} {
            incr missing
            if {$missing <= 5} { puts "no recorded activity at $name" }
        }
    } elseif {[regexp {^u_\w+_ram\d\.u_macro\.A_} $name]} {
        set value [recorded $name]
    } else {
        continue
    }
    if {$value eq {}} continue
    lassign $value density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk host_clk}} continue
    set value [recorded [string map {\\ {}} $name]]
    if {$value ne {}} {
        lassign $value density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
puts [format "power estimate: %d pins annotated, %d register outputs, %d of them without a record" \
    $annotated $registers $missing]
if {$missing > 0.01 * $registers} {
    puts "FAIL  over 1% of the register outputs have no recorded activity"
    exit 1
}

# Report by the Liberty views' groups, each scaled by the calibration's factor
# for that group (ESTIMATE_SCALE: sequential, clock, combinational; macros
# stand as computed)
report_power -digits 6
with_output_to_variable text { report_power -digits 6 }
set scales $::env(ESTIMATE_SCALE)
if {[llength $scales] != 3} {
    puts "FAIL  ESTIMATE_SCALE needs three factors: sequential, clock, combinational"
    exit 1
}
lassign $scales scale(Sequential) scale(Clock) scale(Combinational)
set scale(Macro) 1.0
set scale(Pad) 1.0
set estimate 0.0
foreach group {Sequential Clock Combinational Macro Pad} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
        puts "FAIL  no $group row in the power report"
        exit 1
    }
    set mw [expr {$watts * 1e3}]
    puts [format "power estimate: %-13s %7.3f mW computed, factor %.3f, %7.3f mW" $group $mw $scale($group) \
        [expr {$mw * $scale($group)}]]
    set estimate [expr {$estimate + $mw * $scale($group)}]
}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    puts "FAIL  no total in the power report"
    exit 1
}
puts [format "power estimate: total %.3f mW computed, %.3f mW estimated" [expr {$total * 1e3}] $estimate]
