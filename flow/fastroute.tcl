# Global routing layers

# Set the capacity adjustment by layer
# Metal2 carries the cells' pin access, so most of it is held back. This took under half the routing time of
# a flat adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route signals on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
