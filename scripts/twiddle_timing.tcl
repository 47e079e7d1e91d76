# Cubeb-TRK timing of the twiddle multiply's two stages

# Constraints folder of the configuration, constraints/ unless SDC_DIR names another
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set late_derate 1.05
set logic_limit $::env(TWIDDLE_LOGIC_LIMIT)

# Read the slow corner and the design; a placed design gets its wires
# estimated, a synthesised one is timed on its cells alone
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $::env(SRAM_DIR)/lib/${name}_slow_1p08V_125C.lib
}
read_db $::env(TIMING_ODB)
read_sdc $sdc_dir/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(TIMING_WIRES) eq "placement"} {
    estimate_parasitics -placement
    puts "wires estimated from the placement"
} else {
    puts "no wire estimate: cells and pin loads alone"
}
puts "period [get_property [get_clocks core_clk] period] ns, logic limit $logic_limit ns"
if {[get_property [get_clocks core_clk] is_propagated]} { error "the core clock is propagated: time the stages before the tree" }

proc ns {time} { format %.3f [sta::time_sta_ui $time] }

# Report the worst path of each stage of each multiplier: the Booth rows and
# their reduction to carry-save rows, then the merge, rounding and saturation
set failed 0
set over 0
foreach multiplier {u_surface.u_fft.u_multiplier u_surface.u_fft.u_multiplier3} {
    set stages [list \
        first [get_cells -quiet "$multiplier.operand_* $multiplier.digits_*"] [get_cells -quiet "$multiplier.saved_*"] \
        second [get_cells -quiet "$multiplier.saved_*"] [get_cells -quiet "$multiplier.out_*"]]
    foreach {stage from to} $stages {
        if {[llength $from] == 0 || [llength $to] == 0} {
            puts "FAIL  no registers found for the $stage stage of $multiplier"
            set failed 1
            continue
        }
        set path [lindex [find_timing_paths -path_delay max -from $from -to $to] 0]
        if {$path eq ""} {
            puts "FAIL  no path through the $stage stage of $multiplier"
            set failed 1
            continue
        }
        set points [get_property $path points]
        if {[llength $points] < 3} {
            puts "FAIL  the $stage stage path of $multiplier has [llength $points] points"
            set failed 1
            continue
        }
        # Points carry arrivals in ns from the launching register's output to
        # the capturing register's input. Clocks are ideal before the tree, so
        # the output's arrival is the register's clock-to-output.
        set output_pin [get_property [lindex $points 0] pin]
        if {[get_property $output_pin direction] ne "output"} {
            puts "FAIL  the $stage stage path of $multiplier does not start at a register's output"
            set failed 1
            continue
        }
        set clock_arrival 0.0
        set output_arrival [get_property [lindex $points 0] arrival]
        set end_arrival [get_property [lindex $points end] arrival]
        set clock_to_output [expr {$output_arrival - $clock_arrival}]
        set logic [expr {$end_arrival - $output_arrival}]
        set bare [expr {$logic / $late_derate}]
        set verdict [expr {$bare <= $logic_limit ? "within" : "over"}]
        if {$bare > $logic_limit} { set over 1 }
        puts [format "TWIDDLE %s %s slack %s ns, clock-to-output %.3f ns, logic %.3f ns with OCV, %.3f ns without (%s the limit), %s to %s" \
            $multiplier $stage [ns [$path slack]] $clock_to_output $logic $bare $verdict \
            [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
        report_checks -path_delay max -from $from -to $to -fields {fanout cap slew} -digits 3
    }
}
if {$failed} { error "twiddle stages not all timed" }
if {$over} {
    puts "FAIL  a twiddle stage needs more logic than the limit of $logic_limit ns"
    error "twiddle stage over the limit"
}
puts "twiddle stages: all within $logic_limit ns of logic without derate"

