# Cubeb-TRK layers of the crosstalk plan's nets

# Keep the nets that the plan names on Metal4 and Metal5, which the routers
# and repairs follow as far as they can; ways into pins may leave them
set_net_routing -layers Metal4-Metal5 [get_nets $::crosstalk_plan_net_names]
puts "crosstalk plan: Metal4 and Metal5 for [llength $::crosstalk_plan_net_names] nets"
