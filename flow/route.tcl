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
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 50 -congestion_report_file $reports/5_congestion.rpt
set overflow [count_markers $reports/5_congestion.rpt]

estimate_parasitics -global_routing
repair_timing -setup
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
report_checks -path_delay min -corner SS -format slack_only >> $reports/5_global_route_timing.rpt
report_checks -path_delay min -corner FF -format slack_only >> $reports/5_global_route_timing.rpt
write_db $build_dir/5_1_global_route.odb

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 0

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

# ASAP7's technology LEF has no antenna rules and the kit no diode, so the check
# must find nothing; any violation stops the stage.
set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
if {$antennas > 0} { error "route: $antennas nets break the antenna rules" }

write_metrics 5_route [dict create overflow $overflow drc [count_markers $reports/5_route_drc.rpt]]
write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def
