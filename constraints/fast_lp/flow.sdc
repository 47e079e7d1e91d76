# Cubeb-TRK low-power speed grade, layout constraints: those of the speed
# grade, with the clock gates' enables held to the time that the tree will
# take from them
source constraints/fast/flow.sdc

# Before the clock tree a gate and its registers are clocked together, while
# the built tree clocks each gate 0.5 to 0.7 ns ahead of its registers. Until
# the tree stands, the gates' clock pins get 0.7 ns more setup uncertainty
# than their clock (0.230 ns core, 0.6 ns host), so that placement and its
# repair leave that time on every enable. With the tree built the flow reads
# these constraints again with the clocks propagated, and the pins keep their
# clock's own uncertainty.
if {![info exists ::clock_tree_built]} {
    set core_gate_pins {}
    set host_gate_pins {}
    foreach pin [get_pins -hierarchical {*_gate.u_cell/CLK}] {
        if {[string match {u_regport.u_hold_gate.*} [get_full_name $pin]]} {
            lappend host_gate_pins $pin
        } else {
            lappend core_gate_pins $pin
        }
    }
    set_clock_uncertainty -setup [expr {0.230 + 0.7}] $core_gate_pins
    set_clock_uncertainty -setup [expr {0.6 + 0.7}] $host_gate_pins
}
