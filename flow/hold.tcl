# ============================================================================
# hold.tcl : hold repair at FF alone on the routed layout
# ============================================================================

# The port delays refer to the register nearest the mean clock arrival over the
# corners of the session. With SS loaded beside FF that pick reads input paths
# up to 13 ps optimistic at FF, so hold is repaired once more with FF alone, as
# sign-off times it. Setup is left alone here; the finish stage times it at SS.
set corners {FF}
source flow/settings.tcl
source flow/libraries.tcl
source flow/metrics.tcl

read_db $build_dir/5_2_recover.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_load $shift_output_load [all_outputs]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $build_dir/reports
set route_drc_report $reports/5_3_hold_drc.rpt
file delete $route_drc_report

# ---------------------------------------------------------------- hold
# The router's hook repairs on extracted wires and reroutes what it changed.
# Without the hook the OpenROAD commands below do the same steps.
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
    repair_routed hold
    set_case_analysis 1 [get_ports scan_en]
    repair_routed hold
    set_case_analysis 0 [get_ports scan_en]
} else {
    repair_and_reroute {
        repair_timing -hold -hold_margin $routed_hold_margin -allow_setup_violations
        set_case_analysis 1 [get_ports scan_en]
        repair_timing -hold -hold_margin $routed_hold_margin -allow_setup_violations
        set_case_analysis 0 [get_ports scan_en]
    }
}
# ---------------------------------------------------------------- hold on sign-off parasitics
signoff_repair 5_3_hold_signoff {
    repair_timing -hold -hold_margin $signoff_hold_margin -allow_setup_violations
    set_case_analysis 1 [get_ports scan_en]
    repair_timing -hold -hold_margin $signoff_hold_margin -allow_setup_violations
    set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- cells in a foreign region
# Where regions overlap, a repair buffer of one can stand on the rows that the
# other holds, and the legality check of sign-off fails it. Where the settings
# ask for it, such a cell is moved just clear of the other region and
# legalized inside its own, with every other cell locked, and its nets are
# routed again.
if {$separate_region_cells} {
    set block [ord::get_db_block]
    set moves {}
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        set own [$group getRegion]
        set cell [$inst getBBox]
        foreach region [$block getRegions] {
            if {[$region getName] eq [$own getName]} continue
            foreach box [$region getBoundaries] {
                if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] ||
                    [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
                set shifts [list [list [expr {[$box xMin] - [$cell xMax]}] 0] [list [expr {[$box xMax] - [$cell xMin]}] 0] \
                                 [list 0 [expr {[$box yMin] - [$cell yMax]}]] [list 0 [expr {[$box yMax] - [$cell yMin]}]]]
                set best ""
                foreach shift $shifts {
                    lassign $shift dx dy
                    set inside 0
                    foreach home [$own getBoundaries] {
                        if {[$cell xMin] + $dx >= [$home xMin] && [$cell xMax] + $dx <= [$home xMax] &&
                            [$cell yMin] + $dy >= [$home yMin] && [$cell yMax] + $dy <= [$home yMax]} { set inside 1 }
                    }
                    if {$inside && ($best eq "" || abs($dx) + abs($dy) < abs([lindex $best 0]) + abs([lindex $best 1]))} {
                        set best $shift
                    }
                }
                if {$best eq ""} { error "hold: [$inst getName] stands in region [$region getName] and cannot leave it" }
                lassign [$inst getLocation] x y
                lappend moves $inst [expr {$x + [lindex $best 0]}] [expr {$y + [lindex $best 1]}]
            }
        }
    }

    # The moves run inside the reroute, after its extraction and before its
    # legalization, so that only the moved cells' nets are routed again.
    if {[llength $moves]} {
        set locked {}
        repair_and_reroute {
            set moved {}
            foreach {inst x y} $moves {
                $inst setLocation $x $y
                lappend moved $inst
            }
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            }
        }
        foreach inst $locked { $inst setPlacementStatus PLACED }
        foreach {inst x y} $moves {
            puts [format "hold: %s moved out of a foreign region to (%.3f, %.3f)" [$inst getName] \
                {*}[lmap value [$inst getLocation] {expr {$value / 1000.0}}]]
        }
    }
}

set violations [routed_markers $route_drc_report $reports/5_2_recover.metrics]

set antennas [check_antennas -report_file $reports/5_3_hold_antenna.rpt]
if {$antennas > 0} { error "hold: $antennas nets break the antenna rules" }

write_metrics 5_3_hold [dict create drc $violations]
write_db  $build_dir/5_3_hold.odb
write_def $build_dir/5_3_hold.def
