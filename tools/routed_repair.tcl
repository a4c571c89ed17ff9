# ============================================================================
# routed_repair.tcl : repair on extracted wires after detailed routing
# ============================================================================

# Sourced by flow/route.tcl through POST_DETAIL_ROUTE_TCL, with its variables.
# Timing is repaired once more on extracted wires, with rerouting of what changed.
# Both modes are repaired. In the shift pass a setup margin far below zero leaves
# setup alone, so that pass mends hold only.
set extract_args [list -exact -ext_model_file $platform_dir/rcx_patterns.rules]
set route_args   [list -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 0]
set design_args  [list -slew_margin $routed_slew_margin -cap_margin $cap_margin]
repair_routed_timing -hold_margin $routed_hold_margin -extract_args $extract_args -route_args $route_args \
    -design_args $design_args
set_case_analysis 1 [get_ports scan_en]
repair_routed_timing -hold_margin $routed_hold_margin -extract_args $extract_args -route_args $route_args \
    -repair_args [list -setup_margin -1000] -design_args $design_args

# A last pass with scan_en free mends limits on its own tree, which neither case checks.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -skip_hold -extract_args $extract_args -route_args $route_args \
    -repair_args [list -setup_margin -1000] -design_args $design_args
set_case_analysis 0 [get_ports scan_en]
