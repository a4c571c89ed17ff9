# ============================================================================
# finish.tcl : fill, extraction and final reports
# ============================================================================

set corners {SS FF}
source flow/settings.tcl
source flow/libraries.tcl
source flow/metrics.tcl

read_db $build_dir/5_3_hold.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set reports $build_dir/reports

# ---------------------------------------------------------------- transitions on sign-off parasitics
# The hold stage times FF alone, so a hold cell that it places can break the
# transition limit at SS, as 80 pins of one grade layout did by up to 86 ps.
# The limits are repaired once more at both corners before the fill.
set_load $shift_output_load [all_outputs]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set route_drc_report $reports/6_1_limits_drc.rpt
file delete $route_drc_report
signoff_repair 6_1_limits_signoff {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $signoff_slew_margin -cap_margin $cap_margin
    set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports scan_en]
routed_markers $route_drc_report $reports/5_3_hold.metrics

# ---------------------------------------------------------------- fill
# Plain fill only: decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# ---------------------------------------------------------------- extraction and timing
signoff_parasitics $build_dir/6_final.spef $build_dir/6_final.def

report_worst_slack -max                >  $reports/6_final_timing.rpt
report_tns -max                         >> $reports/6_final_timing.rpt
report_checks -path_delay min -scenes SS -format slack_only >> $reports/6_final_timing.rpt
report_checks -path_delay min -scenes FF -format slack_only >> $reports/6_final_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $reports/6_final_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/6_final_timing.rpt
set_case_analysis 1 [get_ports scan_en]
report_checks -path_delay min -scenes FF -format slack_only >> $reports/6_final_shift_hold.rpt
set_case_analysis 0 [get_ports scan_en]
set latency [open $reports/6_final_latency.rpt w]
foreach corner $corners {
    puts $latency [format "mean clock arrival %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $latency
report_clock_skew -scenes SS            >  $reports/6_final_clock.rpt
report_clock_latency -scenes SS         >> $reports/6_final_clock.rpt
write_metrics 6_final
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
set_case_analysis 0 [get_ports scan_en]
