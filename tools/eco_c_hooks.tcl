# ============================================================================
# eco_c_hooks.tcl : router commands of the stepping C sessions
# ============================================================================

# Sourced by eco/jtb_c.tcl, eco/c_route.tcl and eco/c_final.tcl through
# ECO_C_HOOKS_TCL.

# Opens, dead ends and rings of the whole layout, each listed in the log
proc wiring_faults {} {
    return [check_wiring -verbose]
}

# Routing layers of the given nets, which the router keeps to where it can
proc keep_net_layers {nets low high} {
    set_net_routing -layers $low-$high $nets
}
