# Global-route capacity

# Derate the vertical layers by 30% and the horizontal ones by 20%, with the
# tracks on the cell grid. Set here and not at the floorplan, so that the
# placer does not inflate cells for it. The heavier derating of Metal2 and
# Metal3 (0.65 and 0.5) left overflow beside and over the SRAM blocks
# (GRT-0116), and 0.3 throughout still left it on the horizontal layers.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.2
set_global_routing_layer_adjustment TopMetal1 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
