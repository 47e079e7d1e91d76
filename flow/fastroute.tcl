# Cubeb-TRK global routing resources

# Keep most of Metal1 for cell pins and leave room on the crowded lower layers
set_global_routing_layer_adjustment Metal1 0.70
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15

# Cut Metal5 and TopMetal1 little. The sample channel's read data runs east on
# the horizontal layers and turns south between the memories, and one gcell
# edge there overflowed by a track at each placement with Metal1 at 0.80 and
# Metal5 at 0.15. TopMetal1 keeps three tracks in a gcell, and with the straps
# and any cut only one was left above the sample memories' pin edge.
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.0

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
