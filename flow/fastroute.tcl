# Cubeb-TRK global routing resources

# Keep Metal1 for cell pins and leave room on the crowded lower layers
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# Leave TopMetal1 its full capacity. Its gcells hold three tracks, and with the
# straps and any cut they keep one, so the read data rising off the sample
# memories' pin edge overflowed there.
set_global_routing_layer_adjustment TopMetal1 0.0

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
