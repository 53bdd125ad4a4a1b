# ============================================================================
# global_route.tcl : routing layers and capacity before global routing
# ============================================================================

# The platform's settings are stated again here, because a database read
# back from DEF loses them. Signals route on M2 to M7 and the clock on M4
# to M7; M8 and M9 carry power only.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
