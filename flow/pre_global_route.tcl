# Global-route capacity

# Derate Metal2 and Metal3 hard to keep pin access open on the crowded lower
# layers. These are set here and not at the floorplan, so the placer does
# not inflate cells for them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
