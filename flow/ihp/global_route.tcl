# Global routing layers and capacity
# Metal2 carries most of the pin access and Metal3 the short hops, so both keep room for the
# detailed router; Metal4 and Metal5 give 85% of their tracks to global routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
