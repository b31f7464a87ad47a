# Larger adjustments on Metal2 and Metal3, where the cell pins escape, leave
# the detailed router room there. On this kit they took detailed routing at
# this size to under half the time of a flat 0.2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
