# ----------------------------------------------------------------------
# fastroute.tcl
# Global routing layers and capacity adjustment
# ----------------------------------------------------------------------

set routing_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold back 30% of each layer for the detailed router, which on this kit
# finishes far sooner than with the platform's 5%.
set_global_routing_layer_adjustment $routing_layers 0.3

# The global router treats the top routing layer over a macro as
# unreachable where every layer below it is blocked, which closes Metal5
# over the top's tiles and banks. At the top the range therefore reaches
# one layer higher with all of that layer's capacity withheld: Metal5 over
# the macros opens, and no signal is given TopMetal1.
if {[info exists ::env(ROUTING_LAYER_ABOVE)] && $::env(ROUTING_LAYER_ABOVE) ne ""} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTING_LAYER_ABOVE)
    set_global_routing_layer_adjustment $::env(ROUTING_LAYER_ABOVE) 1.0
} else {
    set_routing_layers -signal $routing_layers
}
