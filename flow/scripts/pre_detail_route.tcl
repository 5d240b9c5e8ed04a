# ----------------------------------------------------------------------
# pre_detail_route.tcl
# Detailed routing layers
# ----------------------------------------------------------------------

# Global routing may have reached one layer higher with no capacity
# (fastroute.tcl); wires stay within the level's own layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
