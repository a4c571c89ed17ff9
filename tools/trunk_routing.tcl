# ============================================================================
# trunk_routing.tcl : clock trunk nets kept on M6 and M7
# ============================================================================

# Sourced by flow/cts.tcl through TRUNK_ROUTING_TCL, with its upper_clock_nets
# list: the trunk nets above the tree, then the long wires of the far SRAM pins.
set_net_routing -layers M6-M7 [get_nets $upper_clock_nets]
