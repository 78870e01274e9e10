# Global routing layers and capacity of the derivative: the product's, with a smaller reserve on
# Metal2 and Metal4

source [file join [file dirname [info script]] global_route.tcl]

# The table's lattice keeps its registers in fixed rows, and the read step's wires cross it to
# the middle. The product's reserve left about 30 edges there one track over the global
# router's share after its last round, all of them with free tracks for the detailed router
# (run U29). With 55% on Metal2 and 10% on Metal4 two to five edges at the inner corner of the
# notch, where the tower pins of both notch edges meet, stayed one track over (runs U32 to
# U35). A reserve of half of Metal2 and 5% of Metal4 gives those edges their track.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal4 0.05
