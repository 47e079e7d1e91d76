# Cubeb-TRK routed repair

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read both corners and the routed design
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty -corner slow $sram/lib/${name}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${name}_fast_1p32V_m55C.lib
}
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(PNR_SETUP_TCL)]} {
    source $::env(PNR_SETUP_TCL)
}

# Count crosstalk in the router's timing of this stage. The read-data nets of
# the surface memories and the stall enables lose up to 2 ns to switching
# neighbours at the slow corner, which a timing without crosstalk never repairs.
if {[info exists ::env(PNR_CROSSTALK_TCL)]} {
    source $::env(PNR_CROSSTALK_TCL)
}
source $::env(PROJECT_DIR)/flow/fastroute.tcl

# Give the crosstalk plan's net rules again where a level has them, for the
# nets that the repair buffers or routes anew
if {[info exists ::env(CROSSTALK_PLAN_TCL)] && $::env(CROSSTALK_PLAN_TCL) ne ""} {
    source $::env(CROSSTALK_PLAN_TCL)
}

# Extract as the sign-off does: the kit's rules, its via resistances, and the
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one
proc extract {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set raw $::env(RESULTS_DIR)/5_4_route_repair.spef
    write_spef $raw
    set channel [open $raw r]
    set text [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        if {$scaled eq $text} {
            error "route repair: no C_UNIT line to scale in $raw"
        }
        set channel [open $::env(RESULTS_DIR)/5_4_route_repair_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $::env(RESULTS_DIR)/5_4_route_repair_$corner.spef
    }
}

proc report_state {label} {
    puts "route repair $label: worst setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
        worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract
report_state "before repair"

# Repair in rounds until setup and hold meet on the new extraction. One round
# left setup 0.12 ns short, since each round's new buffers and routes change
# the neighbours that the next timing sees.
proc route_changes {} {
    global reports
    detailed_placement
    check_placement -verbose

    # Route the touched nets again, repair antennas and fill
    global_route -end_incremental
    detailed_route -output_drc $reports/5_4_route_repair_drc.rpt
    if {[repair_antennas]} {
        detailed_route -output_drc $reports/5_4_route_repair_drc.rpt
    }
    check_antennas
    filler_placement $::env(FILL_CELLS)
    global_connect

    extract
}

proc repair_rounds {rounds label} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        if {$setup >= $::env(SETUP_SLACK_MARGIN) && $hold >= $::env(HOLD_SLACK_MARGIN)} {
            break
        }

        # Repair with the flow's margins and place what changed
        remove_fillers
        global_route -start_incremental
        repair_design
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
        route_changes
        report_state "after $label$round"
    }
}

proc stop_unless_met {rounds} {
    global results
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$setup < 0 || $hold < 0} {
        report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3
        report_checks -path_delay min -group_path_count 5 -digits 3
        write_db $results/5_4_route_repair_unmet.odb
        error "route repair: setup $setup ns or hold $hold ns is still negative after $rounds rounds"
    }
}

set rounds 4
repair_rounds $rounds "round "

# Stop the flow on a repair that did not meet
stop_unless_met $rounds

# Where the layout's settings ask for it (ROUTE_RECOVER_POWER, the percent of
# the paths with slack to take), give slack back for power by smaller cells,
# route what changed, and repair again on the new extraction
if {[info exists ::env(ROUTE_RECOVER_POWER)] && $::env(ROUTE_RECOVER_POWER) ne ""
    && $::env(ROUTE_RECOVER_POWER) > 0} {
    remove_fillers
    global_route -start_incremental
    repair_timing -recover_power $::env(ROUTE_RECOVER_POWER)
    route_changes
    report_state "after power recovery"
    repair_rounds $rounds "power recovery round "
    stop_unless_met $rounds
}

# Drop the crosstalk settings again, since the database would keep them
if {[info exists ::env(PNR_CROSSTALK_END_TCL)]} {
    source $::env(PNR_CROSSTALK_END_TCL)
}
if {[info exists ::env(PNR_SETUP_TCL)]} {
    source $::env(PNR_SETUP_TCL)
}

# Save under the stage's own name, so that the router's 5_route.odb stays as
# it was and the repair can be run again from it
write_db $results/5_4_route_repair.odb
write_sdc $results/5_4_route_repair.sdc
