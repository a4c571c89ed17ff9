# ============================================================================
# route.tcl : global route, repair and detailed route
# ============================================================================

set corners {SS FF}
source flow/settings.tcl
source flow/libraries.tcl
source flow/metrics.tcl

read_db $build_dir/4_cts.odb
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

# ---------------------------------------------------------------- global route
# A route without overflow writes no congestion report and stores no markers,
# and a later one keeps the earlier markers. Both are cleared first, so that a
# missing report and a missing category together read as no overflow.
file delete $reports/5_congestion.rpt
set congestion [[ord::get_db_block] findMarkerCategory "Global route"]
if {$congestion ne "NULL"} { odb::dbMarkerCategory_destroy $congestion }
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 50 -congestion_report_file $reports/5_congestion.rpt
if {[file exists $reports/5_congestion.rpt]} {
    set overflow [count_markers $reports/5_congestion.rpt [router_markers "Global route"]]
} elseif {[[ord::get_db_block] findMarkerCategory "Global route"] eq "NULL"} {
    set overflow 0
} else {
    error "route: the router holds congestion markers but wrote no report"
}

# Later global routes write their markers to the same report, so this route's
# markers are kept under a name of their own for the cell access table.
if {[file exists $reports/5_congestion.rpt]} {
    file copy -force $reports/5_congestion.rpt $reports/5_1_congestion.rpt
} else {
    close [open $reports/5_1_congestion.rpt w]
}

estimate_parasitics -global_routing
if {[info exists route_setup_moves]} {
    repair_timing -setup -sequence $route_setup_moves
} else {
    repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_route -congestion_iterations 50

estimate_parasitics -global_routing
report_worst_slack -max                 >  $reports/5_global_route_timing.rpt
report_tns                              >> $reports/5_global_route_timing.rpt
report_checks -path_delay min -scenes SS -format slack_only >> $reports/5_global_route_timing.rpt
report_checks -path_delay min -scenes FF -format slack_only >> $reports/5_global_route_timing.rpt
write_db $build_dir/5_1_global_route.odb

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 0

# The repairs and the reroute of marked nets below write to the same report,
# which then reads 0 on a finished layout. The first pass is kept apart.
set first_violations [count_markers $reports/5_route_drc.rpt [router_markers DRC]]
file copy -force $reports/5_route_drc.rpt $reports/5_1_route_drc.rpt

# ---------------------------------------------------------------- repair on extracted wires
# The router's own repair on extracted wires comes from a hook, because OpenROAD
# has no such command. The shift pass mends hold only, and a last pass with
# scan_en free mends limits on its own tree, which neither case checks.
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
    repair_routed all
    set_case_analysis 1 [get_ports scan_en]
    repair_routed hold
    unset_case_analysis [get_ports scan_en]
    repair_routed limits
    set_case_analysis 0 [get_ports scan_en]
}
set violations [reroute_marked $reports/5_route_drc.rpt]

# ASAP7's technology LEF has no antenna rules and the kit no diode, so the check
# must find nothing; any violation stops the stage.
set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
if {$antennas > 0} { error "route: $antennas nets break the antenna rules" }

write_metrics 5_route [dict create overflow $overflow drc_first $first_violations drc $violations]
write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def
