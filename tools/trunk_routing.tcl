# ============================================================================
# trunk_routing.tcl : clock trunk nets kept on M6 and M7
# ============================================================================

# Sourced by flow/cts.tcl through TRUNK_ROUTING_TCL, with its trunk_nets list.
set_net_routing -layers M6-M7 [get_nets [lrange $trunk_nets 0 end-1]]
