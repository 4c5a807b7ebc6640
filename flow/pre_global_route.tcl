# Global-route capacity

# Derate every routing layer by 30%, with the tracks on the cell grid. Set
# here and not at the floorplan, so that the placer does not inflate cells
# for it. The heavier derating of Metal2 and Metal3 (0.65 and 0.5) left the
# router with overflow beside and over the SRAM blocks (GRT-0116).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
