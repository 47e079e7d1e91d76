# Cubeb-TRK layout check

set failures 0
proc verdict {ok text} {
    global failures
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} { incr failures }
}

# Read the slow corner, the layout and one mode's constraints
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $::env(SRAM_DIR)/lib/${name}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_ODB)
puts "Checking $::env(CHECK_ODB) with $::env(CHECK_SDC)"
with_output_to_variable messages { read_sdc $::env(CHECK_SDC) }
puts -nonewline $messages

# Check that every constraint names something
set empty [regexp -all -line {not found|does nothing|names nothing|is empty} $messages]
verdict [expr {$empty == 0}] "constraints name existing objects ($empty warnings)"

# Check that every endpoint is timed
with_output_to_variable messages { check_setup -unconstrained_endpoints -verbose }
puts -nonewline $messages
set count 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $messages -> count
verdict [expr {$count == 0}] "no unconstrained endpoint ($count found)"

# Check the macros: placed, fixed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == 8}] "eight macros ([llength $macros] found)"
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set orient [$inst getOrient]
    verdict [expr {[$inst isFixed] && $inside && $orient in {R0 MX}}] \
        "[$inst getName] fixed in the core, $orient"
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            verdict 0 "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Check the supplies: every supply pin on its net, and each net's grid in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            verdict 0 "[$inst getName]/[[$iterm getMTerm] getName] on no $type net"
        }
    }
}
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict $ok "supply $net connected[expr {$ok ? "" : ": $message"}]"
}

puts "flow check: $failures failed"
exit [expr {$failures > 0}]
