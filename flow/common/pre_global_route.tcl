# Clock trunks on the upper signal layers, as the tree was estimated
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
