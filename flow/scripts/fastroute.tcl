# ----------------------------------------------------------------------
# fastroute.tcl
# Global routing layers and capacity adjustment
# ----------------------------------------------------------------------

set routing_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold back 30% of each layer for the detailed router, which on this kit
# finishes far sooner than with the platform's 5%.
set_global_routing_layer_adjustment $routing_layers 0.3
set_routing_layers -signal $routing_layers
