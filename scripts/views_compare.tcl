# Cubeb-TRK port timing, flat or by model

# Constraints folder of the configuration, constraints/ unless SDC_DIR names another
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set mode $::env(COMPARE_MODE)
set output $::env(COMPARE_OUT)
set corner_names {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $corner_names $corner] cell_lib memory_suffix signoff_corner
read_liberty $::env(PLATFORM_DIR)/lib/$cell_lib.lib

# Load the flat block as sign-off times it, or the model in its chip top
if {$side eq "flat"} {
    foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
        read_liberty $::env(SRAM_DIR)/lib/${name}_$memory_suffix.lib
    }
    read_verilog $::env(COMPARE_NETLIST)
    link_design cubeb_trk
    read_spef $::env(COMPARE_PARASITICS)/$signoff_corner.spef
    set ::clock_tree_built 1
    read_sdc $sdc_dir/$mode.sdc
} else {
    read_liberty $::env(COMPARE_MODEL)
    read_verilog $::env(COMPARE_TOP)
    link_design cubeb_chip
    # Take the clocks, derates, drivers, loads and port budgets of the mode. The
    # model's delays are nominal, so the chip's derates apply to them as to any cell.
    source $sdc_dir/clocks.sdc
    source $sdc_dir/ports.sdc
}
set_propagated_clock [all_clocks]
puts "Loaded the $side view of $mode at $corner"

# Measure without uncertainty, so that both sides count the same margins
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# Setup and hold at each input, and clock to output at each output, by capture clock.
# Setup and hold count from the clock's edge at its port, and so does the output's arrival.
set channel [open $output w]
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {core_clk host_clk}} continue
    set input [expr {[get_property $port direction] eq "input"}]
    foreach delay {max min} {
        set option [expr {$input ? "-from" : "-to"}]
        foreach end [sta::find_timing_paths $option $port -path_delay $delay -group_path_count 1] {
            if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
            set clock [get_name [$end target_clk]]
            set capture [expr {$delay eq "max" ? [get_property [$end target_clk] period] * 1e-9 : 0.0}]
            set start [[[$end path] start_path] arrival]
            set arrival [$end data_arrival_time]
            set required [$end data_required_time]
            set kind [expr {[$end is_path_delay] ? "path_delay" : [$end check_role]}]
            if {$input && $delay eq "max"} {
                set value [expr {($arrival - $start) - ($required - $capture)}]
                set check setup
            } elseif {$input} {
                set value [expr {($required - $capture) - ($arrival - $start)}]
                set check hold
            } else {
                set value $arrival
                set check [expr {$delay eq "max" ? "output_max" : "output_min"}]
            }
            puts $channel [join [list $side $mode $corner $name $clock $check $kind [ns $value]] \t]
        }
    }
    incr ports
}
close $channel
puts "Wrote the port timing of $ports ports to $output"
