# Cubeb-TRK crosstalk share of slack

# Constraints folder of the configuration, constraints/ unless SDC_DIR names another
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

set mode $::env(XTALK_MODE)
set corner $::env(XTALK_CORNER)
set out_dir $::env(XTALK_DIR)
set corner_files [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C max setup} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C min hold}]
lassign [dict get $corner_files $corner] cell_lib memory_suffix spef_name side check
set spef $::env(XTALK_SPEF_DIR)/$spef_name.spef
set near_zero 0.2
set worst_count 10
set stage_count 3
set stem $out_dir/${mode}_$corner

foreach file [list $::env(XTALK_ODB) $spef $sdc_dir/$mode.sdc] {
    if {![file readable $file]} { error "cannot read $file" }
}
puts "Crosstalk share of $check slack, mode $mode, $corner corner"
puts "layout $::env(XTALK_ODB)"
puts "parasitics $spef"

# Read one corner, the routed design and the mode's constraints
read_liberty $::env(PLATFORM_DIR)/lib/$cell_lib.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $::env(SRAM_DIR)/lib/${name}_$memory_suffix.lib
}
read_db $::env(XTALK_ODB)

# Read the sign-off extraction before the constraints too, since the port
# budgets pick their reference register by the clock arrivals as read then.
# Read it again after them, because an arrival asked for in the constraints
# keeps each net's reduced model from the first reading.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Check that every net is annotated
# The outputs of unused spare cells, of the idle tie cell of each revision bit
# and of a reset buffer whose loads a metal ECO took away are open, so have
# no parasitics; a used one has a wire and is annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read report_parasitic_annotation"
}
proc open_output {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
        return 1
    }
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0}]
}

set bare 0
set open_spares 0
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} { set section bare; continue }
    if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
    set pin [string trim $line]
    if {$section ne "bare" || $pin eq ""} continue
    if {[string match spare_* $pin] || [string match {u_registers.u_revision.g_bit*} $pin]} {
        incr open_spares
    } elseif {[open_output $pin]} {
        incr open_spares
    } else {
        incr bare
    }
}
if {$bare + $open_spares != $listed} {
    error "read $bare drivers and $open_spares open spare and tie outputs of the $listed unannotated drivers listed"
}
if {$bare || $partial} {
    error "$bare drivers without parasitics and $partial with only some in $spef"
}
puts "every driver has parasitics, apart from $open_spares open outputs of unused spare and revision tie cells and unloaded buffers"

proc ns {time} { format %.4f [sta::time_sta_ui $time] }
proc name {object} { get_full_name $object }

# Keep each endpoint's worst path under the current setting
proc endpoint_paths {side} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [name [$path_end pin]]
        if {![dict exists $paths $pin] || [$path_end slack] < [dict get $paths $pin slack]} {
            dict set paths $pin [dict create slack [$path_end slack] \
                arrival [$path_end data_arrival_time] required [$path_end data_required_time] \
                start [name [get_property $path_end startpoint]] endpoint [$path_end pin]]
        }
    }
    if {![dict size $paths]} { error "no $side path found" }
    return $paths
}

proc worst {side} { ns [sta::worst_slack_cmd $side] }

# Time without the aim, as the sign-off does
set plain [worst $side]
puts "without the aim: worst $check slack $plain ns"

# Time with the aim, its fitted terms off, crosstalk off and then on
set_signoff_aim
set_signoff_parts -fitted_terms 0 -crosstalk_terms 0
set quiet [endpoint_paths $side]
set quiet_worst [worst $side]
puts "aim, no crosstalk: worst $check slack $quiet_worst ns over [dict size $quiet] endpoints"
if {$quiet_worst != $plain} {
    puts "WARNING the aim without crosstalk and fitted terms differs from plain timing"
}

set_signoff_parts -crosstalk_terms 1
set coupled [endpoint_paths $side]
set coupled_worst [worst $side]
puts "aim, crosstalk: worst $check slack $coupled_worst ns over [dict size $coupled] endpoints"

# Pick the worst endpoints and every one near zero under either setting
set chosen {}
foreach paths [list $quiet $coupled] {
    set ranked [lsort -real -index 1 [lmap {pin info} $paths { list $pin [dict get $info slack] }]]
    foreach entry [lrange $ranked 0 [expr {$worst_count - 1}]] { dict set chosen [lindex $entry 0] 1 }
    foreach entry $ranked {
        if {[sta::time_sta_ui [lindex $entry 1]] >= $near_zero} break
        dict set chosen [lindex $entry 0] 1
    }
}

# Write slack without and with crosstalk for each chosen endpoint
set rows {}
foreach pin [dict keys $chosen] {
    if {![dict exists $quiet $pin] || ![dict exists $coupled $pin]} {
        error "$pin is timed in only one of the two settings"
    }
    set before [dict get $quiet $pin]
    set after [dict get $coupled $pin]
    lappend rows [list $pin [dict get $before slack] [dict get $after slack] \
        [expr {[dict get $after slack] - [dict get $before slack]}] \
        [expr {[dict get $after arrival] - [dict get $before arrival]}] \
        [expr {[dict get $after required] - [dict get $before required]}] \
        [dict get $before start] [dict get $after start]]
}
set rows [lsort -real -index 2 $rows]
set table [open $stem.tsv w]
puts $table [join {mode corner check endpoint slack_without delta slack_with arrival_change required_change start_without start_with} \t]
foreach row $rows {
    lassign $row pin before after delta arrival required start_before start_after
    puts $table [join [list $mode $corner $check $pin [ns $before] [ns $delta] [ns $after] \
        [ns $arrival] [ns $required] $start_before $start_after] \t]
}
close $table
set negative [llength [lmap row $rows { if {[lindex $row 2] >= 0} continue; set row }]]
puts "wrote [llength $rows] endpoints to $stem.tsv, $negative of them negative with crosstalk"

# Find the stages that lose most on the worst paths and on every failing one
set report [open $stem.stages w]
foreach row [lrange $rows 0 [expr {max($stage_count, $negative) - 1}]] {
    set pin [lindex $row 0]
    set path_end {}
    foreach candidate [find_timing_paths -path_delay $side -to [dict get $coupled $pin endpoint]] {
        if {$path_end eq "" || [$candidate slack] < [$path_end slack]} { set path_end $candidate }
    }
    # Path points carry their arrivals in ns already
    set points [get_property $path_end points]
    set pins [lmap point $points { get_property $point pin }]
    set edges [lmap point $points { expr {[$point edge] eq "^" ? "rise" : "fall"} }]
    set coupled_times [lmap point $points { get_property $point arrival }]
    set start [get_property $path_end startpoint]
    set throughs {}
    foreach through [lrange $pins 0 end-1] edge [lrange $edges 0 end-1] {
        if {$through ne $start} { lappend throughs -${edge}_through $through }
    }

    set_signoff_parts -crosstalk_terms 0
    set same [lindex [find_timing_paths -path_delay $side -from $start {*}$throughs \
        -[lindex $edges end]_to [lindex $pins end]] 0]
    set quiet_points [expr {$same eq "" ? {} : [get_property $same points]}]
    set_signoff_parts -crosstalk_terms 1
    if {[llength $quiet_points] != [llength $points]} {
        puts $report "$pin: the same path was not found without crosstalk"
        continue
    }

    puts $report "$pin: slack [ns [lindex $row 1]] without, [ns [lindex $row 2]] with crosstalk"
    set stages {}
    set quiet_times [lmap point $quiet_points { get_property $point arrival }]
    set quiet_previous 0
    set coupled_previous 0
    foreach point_pin $pins quiet_time $quiet_times coupled_time $coupled_times {
        set quiet_step [expr {$quiet_time - $quiet_previous}]
        set coupled_step [expr {$coupled_time - $coupled_previous}]
        set loss [expr {$side eq "max" ? $coupled_step - $quiet_step : $quiet_step - $coupled_step}]
        lappend stages [list $point_pin $loss $quiet_step]
        set quiet_previous $quiet_time
        set coupled_previous $coupled_time
    }
    foreach stage [lrange [lsort -real -decreasing -index 1 $stages] 0 4] {
        lassign $stage point loss step
        puts $report [format "  %-60s loses %.4f ns of %.4f ns, net %s" [name $point] $loss $step \
            [name [get_nets -of_objects $point]]]
    }
}
close $report
puts "wrote the stages of the worst paths to $stem.stages"

# Time the squarers of the search, which the read data of the surface
# memories feed, without and with crosstalk
set squarer_pins [get_pins -quiet {u_peak.square_*/D}]
if {[llength $squarer_pins] == 0} { error "no squarer register input found" }
set squarers {}
foreach terms {0 1} {
    set_signoff_parts -crosstalk_terms $terms
    set path [lindex [find_timing_paths -path_delay $side -to $squarer_pins] 0]
    if {$path eq ""} { error "no $side path to the squarers" }
    lappend squarers [ns [$path slack]] [name [get_property $path startpoint]] [name [$path pin]]
}
set_signoff_parts -crosstalk_terms 1
lassign $squarers without_slack without_start without_end with_slack with_start with_end
puts "SQUARERS $mode $corner $check without $without_slack ($without_start to $without_end)\
    with $with_slack ($with_start to $with_end)"

# Time the core's register read data register, which the address registers
# feed through the read multiplexer, without and with crosstalk
set register_read_pins [get_pins -quiet {u_registers.cack_rdata*/D}]
if {[llength $register_read_pins] == 0} { error "no register read data input found" }
set register_read {}
foreach terms {0 1} {
    set_signoff_parts -crosstalk_terms $terms
    set path [lindex [find_timing_paths -path_delay $side -to $register_read_pins] 0]
    if {$path eq ""} { error "no $side path to the register read data" }
    lappend register_read [ns [$path slack]] [name [get_property $path startpoint]] [name [$path pin]]
}
set_signoff_parts -crosstalk_terms 1
lassign $register_read without_slack without_start without_end with_slack with_start with_end
puts "REGREAD $mode $corner $check without $without_slack ($without_start to $without_end)\
    with $with_slack ($with_start to $with_end)"

# Time the reads of every 512x64 memory without and with crosstalk: into its
# read register, and from that register on
foreach memory {u_sample_ram0 u_sample_ram1 u_sample_ram2 u_sample_ram3 u_surface_ram0 u_surface_ram1} {
    set outputs [get_pins -quiet $memory.u_macro/A_DOUT*]
    set registers [get_cells -quiet $memory.rdata*]
    if {[llength $outputs] != 64 || [llength $registers] < 64} {
        error "found [llength $outputs] read data pins and [llength $registers] read registers of $memory"
    }
    set read {}
    foreach terms {0 1} {
        set_signoff_parts -crosstalk_terms $terms
        foreach {kind option objects} [list into -through $outputs from -from $registers] {
            set path [lindex [find_timing_paths -path_delay $side $option $objects] 0]
            if {$path eq ""} { error "no $side path $kind the read registers of $memory" }
            dict set read $kind $terms [list [ns [$path slack]] [name [$path pin]]]
        }
    }
    set_signoff_parts -crosstalk_terms 1
    foreach kind {into from} {
        lassign [dict get $read $kind 0] without_slack without_end
        lassign [dict get $read $kind 1] with_slack with_end
        puts "READ $mode $corner $check $memory $kind-register without $without_slack ($without_end)\
            with $with_slack ($with_end)"
    }
}

# Time the paths through the pins that XTALK_THROUGH names, without and with
# crosstalk; a pin on a tie cell's net has no path
if {[info exists ::env(XTALK_THROUGH)]} {
    foreach name $::env(XTALK_THROUGH) {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} { error "found [llength $pin] pins named $name" }
        set through {}
        foreach terms {0 1} {
            set_signoff_parts -crosstalk_terms $terms
            set path [lindex [find_timing_paths -path_delay $side -through $pin] 0]
            lappend through [expr {$path eq "" ? "none" : [ns [$path slack]]}]
            lappend through [expr {$path eq "" ? "" : [name [get_property $path startpoint]]}]
        }
        set_signoff_parts -crosstalk_terms 1
        lassign $through without_slack start with_slack
        if {$without_slack eq "none" || $with_slack eq "none"} {
            puts "THROUGH $mode $corner $check $name no path (constant)"
        } else {
            puts "THROUGH $mode $corner $check $name without $without_slack with $with_slack (from $start)"
        }
    }
}

# Report the worst path of each setting
set_signoff_parts -crosstalk_terms 0
report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 4 > $stem.without.rpt
set_signoff_parts -crosstalk_terms 1
report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 4 > $stem.with.rpt

# Check the share against the aim's coupling factor alone
set_signoff_parts -reset
set_signoff_parts -fitted_terms 0
set_signoff_aim -coupling 1
set factor_quiet [worst $side]
set_signoff_aim -coupling 2
set factor_coupled [worst $side]
puts "coupling factor 1: worst $check slack $factor_quiet ns, factor 2: $factor_coupled ns"
if {$factor_quiet != $quiet_worst || $factor_coupled != $coupled_worst} {
    error "the coupling factor and the crosstalk terms disagree"
}

puts [format "XTALK %s %s %s without %s delta %s with %s negative %d" $mode $corner $check \
    $quiet_worst [format %.4f [expr {$coupled_worst - $quiet_worst}]] $coupled_worst $negative]
