# Cubeb-TRK gating checks: the setup slack of every clock gate's enable at the
# slow corner, on a placed layout with the layout constraints and ideal clocks
# (GATING_TREE=0), or with the clocks propagated through the built tree
# (GATING_TREE=1), on placement wires or on extracted parasitics (GATING_SPEF).
# Prints one line for each gate, and the worst.

set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $::env(SRAM_DIR)/lib/${name}_slow_1p08V_125C.lib
}
read_db $::env(GATING_ODB)
set mode func
if {$::env(GATING_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(GATING_SDC)
if {$::env(GATING_TREE)} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(GATING_SPEF)] && $::env(GATING_SPEF) ne ""} {
    read_spef $::env(GATING_SPEF)
} else {
    estimate_parasitics -placement
}

set worst 1e9
set count 0
foreach pin [get_pins -hierarchical {*_gate.u_cell/GATE}] {
    set name [get_full_name $pin]
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
        puts "FAIL  no timed path to $name"
        exit 1
    }
    puts [format "gating %-50s %7.3f" [string map {.u_cell/GATE {}} $name] $slack]
    incr count
    if {$slack < $worst} { set worst $slack }
}
puts [format "gating checks: %d gates, worst setup slack %.3f ns" $count $worst]
