# Cubeb-TRK speed grade: net rules of the crosstalk plan
#
# The plan's estimate (doc/plan.rst, "Speed grade (release 3.0)") names the
# nets that lost most to switching neighbours in release 2.0 on the two paths
# that the shorter period takes below zero: the surface read registers' outputs
# into the squarers, and the core's register read from the address registers
# through the read multiplexer to the read data register. Here they are found
# again by query, since synthesis for the new period names the multiplexer's
# nets anew, and given double spacing and the layers Metal4 and Metal5, where
# global route left most tracks free. The hook runs before global routing and
# again in the routed repair; it gives each rule once.

set ::crosstalk_plan_ndr crosstalk_plan
set ::crosstalk_plan_min_span 100.0
# Trials may leave out the multiplexer's nets or the layers
proc crosstalk_plan_setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set ::crosstalk_plan_multiplexer [crosstalk_plan_setting CROSSTALK_PLAN_MULTIPLEXER 1]
set ::crosstalk_plan_layers [crosstalk_plan_setting CROSSTALK_PLAN_LAYERS 1]
set ::crosstalk_plan_read_span [crosstalk_plan_setting CROSSTALK_PLAN_READ_SPAN 0.0]

# Span of a net's pins in microns, half the perimeter of their box
proc crosstalk_plan_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} { return 0.0 }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $units}]
}

proc crosstalk_plan_nets {} {
    set block [ord::get_db_block]
    set chosen [dict create]

    # Nets that registers drive, found by their output pins
    foreach {group pattern} {
        surface_read {u_surface_ram0.rdata*/Q u_surface_ram1.rdata*/Q}
        read_address {u_regport.creq_addr*/Q}
        surface_acknowledge {u_surface.host_surf_ack*/Q}
    } {
        set pins [get_pins -quiet $pattern]
        if {[llength $pins] == 0} { error "crosstalk plan: no pin matches $pattern" }
        set count 0
        foreach net [get_nets -of_objects $pins] {
            set db_net [$block findNet [get_full_name $net]]
            if {$group eq "surface_read" && [crosstalk_plan_span $db_net] <= $::crosstalk_plan_read_span} continue
            dict set chosen [get_full_name $net] $group
            incr count
        }
        puts "crosstalk plan: $group, $count nets"
    }

    if {!$::crosstalk_plan_multiplexer} {
        puts "crosstalk plan: read_multiplexer left out"
        return [dict keys $chosen]
    }

    # The read multiplexer: nets in the fan-out of the address and acknowledge
    # registers and in the fan-in of the read data register, with pins spread
    # over more than the span
    set sources [get_pins {u_regport.creq_addr*/Q u_surface.host_surf_ack*/Q}]
    set sinks [get_pins -quiet {u_registers.cack_rdata*/D}]
    if {[llength $sinks] == 0} { error "crosstalk plan: no read data register found" }
    set fanout [dict create]
    foreach net [get_nets -of_objects [get_fanout -from $sources -flat]] { dict set fanout [get_full_name $net] 1 }
    set cone 0
    set long 0
    foreach net [get_nets -of_objects [get_fanin -to $sinks -flat]] {
        set name [get_full_name $net]
        if {![dict exists $fanout $name] || [dict exists $chosen $name]} continue
        incr cone
        set db_net [$block findNet $name]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
        if {[crosstalk_plan_span $db_net] <= $::crosstalk_plan_min_span} continue
        dict set chosen $name read_multiplexer
        incr long
    }
    if {$long == 0} { error "crosstalk plan: no multiplexer net is longer than the span" }
    puts "crosstalk plan: read_multiplexer, $long of $cone nets span over $::crosstalk_plan_min_span um"
    return [dict keys $chosen]
}

# Give the double-spacing rule once
set block [ord::get_db_block]
if {[$block findNonDefaultRule $::crosstalk_plan_ndr] eq "NULL"} {
    create_ndr -name $::crosstalk_plan_ndr -spacing {Metal4:Metal5 *2}
}
set ::crosstalk_plan_net_names [crosstalk_plan_nets]
set assigned 0
foreach name $::crosstalk_plan_net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "crosstalk plan: no net $name in the database" }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::crosstalk_plan_ndr} continue
    assign_ndr -ndr $::crosstalk_plan_ndr -net $name
    incr assigned
}
puts "crosstalk plan: double spacing on $assigned more of [llength $::crosstalk_plan_net_names] nets"

# The layers are the place-and-route tool's own setting
if {$::crosstalk_plan_layers} {
    if {![info exists ::env(PNR_NET_ROUTING_TCL)]} { error "crosstalk plan: PNR_NET_ROUTING_TCL is not set" }
    source $::env(PNR_NET_ROUTING_TCL)
} else {
    puts "crosstalk plan: layers left to the router"
}
