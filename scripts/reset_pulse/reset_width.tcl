# Reset pin arrivals of the routed block

# Constraints folder of the configuration, constraints/ unless SDC_DIR names another
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

set corner $::env(WIDTH_CORNER)
set corner_names {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $corner_names $corner] cell_lib memory_suffix signoff_corner

# Load the routed block with the sign-off's parasitics of the corner
read_liberty $::env(PLATFORM_DIR)/lib/$cell_lib.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $::env(SRAM_DIR)/lib/${name}_$memory_suffix.lib
}
read_verilog $::env(WIDTH_NETLIST)
link_design cubeb_trk
read_spef $::env(WIDTH_PARASITICS)/$signoff_corner.spef

# Take the clocks, derates, drivers and loads of the functional or test mode
set mode $::env(WIDTH_MODE)
source $sdc_dir/clocks.sdc
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]
set_propagated_clock [all_clocks]

# Time each reset pin from its clock's edge, so that arrivals count from the pin
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock host_clk [get_ports host_rst_n]
report_worst_slack -max > /dev/null

proc ns {value} { format %.4f $value }

# Print the arrivals and transitions at a reset pin of a flop
proc report_reset_pin {group pin} {
    set cell [get_cells -of_objects $pin]
    set values {}
    foreach property {arrival_max_fall arrival_min_fall arrival_max_rise arrival_min_rise slew_max_fall slew_max_rise} {
        set value [get_property $pin $property]
        if {![string is double -strict $value]} {
            puts "FAIL $group [get_full_name $pin]: $property is $value"
            return 0
        }
        lappend values [ns $value]
    }
    puts [join [concat RESET $group [get_full_name $pin] [get_property $cell ref_name] $values] \t]
    return 1
}

set reported 0
if {$mode eq "func"} {
    # the synchronisers, straight from the pins
    foreach domain {core host} {
        foreach stage {stage1_q stage2_q} {
            set pins [get_pins u_${domain}_reset_sync.${stage}*/RESET_B]
            if {[llength $pins] != 1} {
                puts "FAIL found [llength $pins] reset pins for u_${domain}_reset_sync.$stage"
                continue
            }
            incr reported [report_reset_pin $domain-pin $pins]
        }
    }

    # the trees behind the synchronisers
    foreach domain {core host} {
        set ends [get_fanout -from [get_pins u_${domain}_reset_sync.stage2_q*/Q] -endpoints_only -flat]
        foreach pin $ends {
            if {[get_property $pin lib_pin_name] eq "RESET_B"} {
                incr reported [report_reset_pin $domain-tree $pin]
            }
        }
    }
} else {
    # every flop, from the pins through the bypass
    foreach domain {core host} {
        set ends [get_fanout -from [get_ports ${domain}_rst_n] -endpoints_only -flat]
        foreach pin $ends {
            if {[get_property $pin lib_pin_name] eq "RESET_B"} {
                incr reported [report_reset_pin $domain-scan $pin]
            }
        }
    }
}
puts "reset pins reported: $reported"

# Write the delays of the functional mode for a timed simulation
if {[info exists ::env(WIDTH_SDF)] && $::env(WIDTH_SDF) ne ""} {
    write_sdf -digits 4 $::env(WIDTH_SDF)
    puts "wrote $::env(WIDTH_SDF)"
}
