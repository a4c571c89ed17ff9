# ============================================================================
# global_place.tcl : global placement and scan stitching
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/metrics.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl

# With the chains in place, every endpoint of the functional mode must be constrained.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks]} {
    error "constraints: the functional mode leaves endpoints or clocks unconstrained"
}

# A quick legalization lets the floorplan checks and the early sign-off read a legal placement.
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/3_1_global_slack.rpt
report_tns               >> $build_dir/reports/3_1_global_slack.rpt

write_metrics 3_1_global
write_db  $build_dir/3_1_global.odb
write_def $build_dir/3_1_global.def
write_verilog $build_dir/3_1_global.v
