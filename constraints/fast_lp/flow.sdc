# Cubeb-TRK low-power speed grade, layout constraints: those of the speed
# grade, with the clock gates' enables held to the time that the tree will
# take from them
source constraints/fast/flow.sdc

# Before the clock tree a gate and its registers are clocked together, while
# the built tree clocks each gate 0.5 to 0.7 ns ahead of its registers. Until
# the tree stands, the gates' clock pins get 0.7 ns more setup uncertainty
# than their clock (0.230 ns core, 0.6 ns host), so that placement and its
# repair leave that time on every enable. An uncertainty on a pin holds for
# the clock from there on, so the gated clock pins take their clock's own
# again, and the registers behind a gate keep it. With the tree built the
# flow reads these constraints again with the clocks propagated, and the
# gates' clock pins then take their clock's own uncertainty too.
set core_gate_pins {}
set host_gate_pins {}
set gated_pins {}
foreach pin [get_pins -hierarchical {*_gate.u_cell/CLK}] {
    if {[string match {u_regport.u_hold_gate.*} [get_full_name $pin]]} {
        lappend host_gate_pins $pin
    } else {
        lappend core_gate_pins $pin
    }
}
set core_gated_pins {}
set host_gated_pins {}
foreach pin [get_pins -hierarchical {*_gate.u_cell/GCLK}] {
    if {[string match {u_regport.u_hold_gate.*} [get_full_name $pin]]} {
        lappend host_gated_pins $pin
    } else {
        lappend core_gated_pins $pin
    }
}
if {[info exists ::clock_tree_built]} {
    set gate_margin 0.0
} else {
    set gate_margin 0.7
}
set_clock_uncertainty -setup [expr {0.230 + $gate_margin}] $core_gate_pins
set_clock_uncertainty -setup [expr {0.6 + $gate_margin}] $host_gate_pins
set_clock_uncertainty -setup 0.230 $core_gated_pins
set_clock_uncertainty -setup 0.6 $host_gated_pins
