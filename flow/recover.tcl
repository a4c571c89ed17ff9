# ============================================================================
# recover.tcl : area recovery on the routed layout
# ============================================================================

set corners {SS FF}
source flow/settings.tcl
source flow/libraries.tcl
source flow/metrics.tcl

read_db $build_dir/5_route.odb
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
set route_drc_report $reports/5_2_recover_drc.rpt
file delete $route_drc_report

# ---------------------------------------------------------------- recovery
# Cells on paths with more setup slack than the margin are sized down, then
# hold and limits are repaired again in both modes. The router's hook does
# this on extracted wires and reroutes what it changed. Without the hook the
# OpenROAD commands below do the same steps.
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
    repair_routed recover
    set_case_analysis 1 [get_ports scan_en]
    repair_routed hold
    unset_case_analysis [get_ports scan_en]
    repair_routed limits
    set_case_analysis 0 [get_ports scan_en]
} else {
    repair_and_reroute {
        repair_timing -recover_power 100 -setup_margin $recover_setup_margin
        repair_timing -setup
        repair_timing -hold -hold_margin $routed_hold_margin
        set_case_analysis 1 [get_ports scan_en]
        repair_timing -hold -hold_margin $routed_hold_margin -allow_setup_violations
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin $routed_slew_margin -cap_margin $cap_margin
        set_case_analysis 0 [get_ports scan_en]
    }
}
# ---------------------------------------------------------------- limits on sign-off parasitics
signoff_repair 5_2_recover_signoff {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $signoff_slew_margin -cap_margin $cap_margin
    set_case_analysis 0 [get_ports scan_en]
}

set violations [routed_markers $route_drc_report $reports/5_route.metrics]

set antennas [check_antennas -report_file $reports/5_2_recover_antenna.rpt]
if {$antennas > 0} { error "recover: $antennas nets break the antenna rules" }

write_metrics 5_2_recover [dict create drc $violations]
write_db  $build_dir/5_2_recover.odb
write_def $build_dir/5_2_recover.def
