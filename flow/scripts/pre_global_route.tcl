# ----------------------------------------------------------------------
# pre_global_route.tcl
# Global routing capacity by layer
# ----------------------------------------------------------------------

# Metal2 is left mostly to the detailed router for pin access, and the
# layers above keep a small reserve. The placer ran with the flat 0.3 of
# fastroute.tcl, so this is set for global routing alone.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set top_index [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
for {set level 4} {$level <= $top_index} {incr level} {
    set_global_routing_layer_adjustment Metal$level $::env(ROUTE_ADJUST_ABOVE)
}

# The top reaches one layer higher with no capacity (fastroute.tcl)
if {[info exists ::env(ROUTING_LAYER_ABOVE)] && $::env(ROUTING_LAYER_ABOVE) ne ""} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTING_LAYER_ABOVE)
    set_global_routing_layer_adjustment $::env(ROUTING_LAYER_ABOVE) 1.0
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
