# ============================================================================
# routed_repair.tcl : repair on extracted wires after detailed routing
# ============================================================================

# Sourced by flow/route.tcl, flow/recover.tcl and flow/hold.tcl through
# POST_DETAIL_ROUTE_TCL, with their variables. The script sets scan_en for each
# mode and calls the proc once a mode, with the passes all, recover (all, after
# cells with setup slack beyond the margin are sized down for area), hold (a
# setup margin far below zero leaves setup alone) and limits (transition and
# load only). Each pass reroutes what it changed, and writes its markers to
# route_drc_report where the script sets one.
proc repair_routed {pass} {
    set report [expr {[info exists ::route_drc_report] ? $::route_drc_report : "$::reports/5_route_drc.rpt"}]
    set extract_args [list -exact -ext_model_file $::platform_dir/rcx_patterns.rules]
    set route_args   [list -output_drc $report -droute_end_iter 64 -verbose 0]
    set design_args  [list -slew_margin $::routed_slew_margin -cap_margin $::cap_margin]
    switch $pass {
        all {
            repair_routed_timing -hold_margin $::routed_hold_margin -extract_args $extract_args \
                -route_args $route_args -design_args $design_args
        }
        recover {
            repair_routed_timing -recover -setup_margin $::recover_setup_margin -hold_margin $::routed_hold_margin \
                -extract_args $extract_args -route_args $route_args -design_args $design_args
        }
        hold {
            repair_routed_timing -hold_margin $::routed_hold_margin -extract_args $extract_args \
                -route_args $route_args -repair_args [list -setup_margin -1000] -design_args $design_args
        }
        limits {
            repair_routed_timing -skip_hold -extract_args $extract_args -route_args $route_args \
                -repair_args [list -setup_margin -1000] -design_args $design_args
        }
        default {
            error "repair_routed: unknown pass $pass (all, recover, hold or limits)"
        }
    }
}
