# Cubeb-TRK clock arrivals

# Constraints folder of the configuration, constraints/ unless SDC_DIR names another
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

set corner $::env(SKEW_CORNER)
set corner_files [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_files $corner] cell_lib memory_suffix

# Read one corner, the layout and the functional constraints with the tree built
read_liberty $::env(PLATFORM_DIR)/lib/$cell_lib.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $::env(SRAM_DIR)/lib/${name}_$memory_suffix.lib
}
read_db $::env(SKEW_ODB)
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# Read extracted wires where given, else estimate them from the placement
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
    read_spef $::env(SKEW_SPEF)
    set wires "extracted wires of [file tail $::env(SKEW_SPEF)]"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated wires"
}
puts "Clock arrivals of $::env(SKEW_ODB) at the $corner corner on $wires, late and early, derates included"

proc late {pin} { get_property $pin arrival_max_rise }
proc early {pin} { get_property $pin arrival_min_rise }

# List a clock's register clock pins, memories aside
proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Find the registers on port paths
set inputs [get_ports {smp_* reg_* scan_in*}]
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin direction] eq "input"} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

foreach clock {core_clk host_clk} {
    set period [get_property [get_clocks $clock] period]

    # Sum the register arrivals
    set count 0
    set sum 0.0
    set low 1e9
    set high -1e9
    set low_early 1e9
    foreach pin [register_pins $clock] {
        set arrival [late $pin]
        set sum [expr {$sum + $arrival}]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        set low_early [expr {min($low_early, [early $pin])}]
        incr count
    }
    set mean [expr {$sum / $count}]
    puts [format "%s %s registers %d insertion late min %.3f mean %.3f max %.3f spread %.3f early min %.3f ns" \
        $clock $corner $count $low $mean $high [expr {$high - $low}] $low_early]

    # Report the memories against the mean
    foreach pin [get_pins {*/A_CLK}] {
        if {[get_property $pin is_clock] == 0 && [llength [get_property $pin clocks]] == 0} continue
        if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
        puts [format "%s %s memory %s late %.3f early %.3f, %.3f ns ahead of the mean" \
            $clock $corner [get_full_name $pin] [late $pin] [early $pin] [expr {$mean - [late $pin]}]]
    }

    # Report the clock gates against the mean
    set gates 0
    set gate_low 1e9
    set gate_high -1e9
    foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
        set pin [get_pins [get_full_name $cell]/CLK]
        # An unused spare gate's clock pin is tied off and has no clock
        set pin_clocks [get_property $pin clocks]
        if {[llength $pin_clocks] == 0} continue
        if {[get_name [lindex $pin_clocks 0]] ne $clock} continue
        set gate_low [expr {min($gate_low, [late $pin])}]
        set gate_high [expr {max($gate_high, [late $pin])}]
        incr gates
    }
    if {$gates > 0} {
        puts [format "%s %s clock gates %d at %.3f to %.3f ns" $clock $corner $gates $gate_low $gate_high]
    }

    # Report the registers on port paths against the mean
    set port_count 0
    set worst 0.0
    set worst_name ""
    foreach pin [register_pins $clock] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $port_registers $name]} continue
        set offset [expr {[late $pin] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name $name
        }
        incr port_count
    }
    puts [format "%s %s port registers %d, farthest %+.3f ns from the mean (%.1f%% of %.3f ns) at %s" \
        $clock $corner $port_count $worst [expr {100.0 * abs($worst) / $period}] $period $worst_name]
}
