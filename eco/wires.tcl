# ============================================================================
# wires.tcl : wire shapes and router hooks of the stepping C sessions
# ============================================================================

# Routing level and box of each shape of a wire; a via counts on its upper layer.
proc wire_shapes {wire} {
    set shapes {}
    set shape [odb::dbShape]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        lappend shapes [list $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $shapes
}

# The router's own wiring check and per-net layers come from a hook, because
# OpenROAD has neither. Without the hook the wiring check cannot run, and a
# session that needs it stops.
proc source_hooks {} {
    if {[info exists ::env(ECO_C_HOOKS_TCL)]} {
        uplevel #0 [list source $::env(ECO_C_HOOKS_TCL)]
    }
    if {[info commands wiring_faults] eq ""} {
        proc ::wiring_faults {} { error "eco: ECO_C_HOOKS_TCL gives no wiring check" }
    }
}
