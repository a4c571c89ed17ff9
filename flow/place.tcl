# ============================================================================
# place.tcl : port buffers, electrical repair and detailed placement
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/metrics.tcl

read_db $build_dir/3_2_spares.odb
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        error "place: spare cell [$inst getName] lost its dont_touch in the database"
    }
}
read_sdc $func_sdc
set_load $shift_output_load [all_outputs]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ---------------------------------------------------------------- repair
# Case analysis on scan_en hides its whole net from slew checks, so timing repair strips
# its buffers and sign-off then finds 380 ps at the SE pins. Limits are repaired last, with
# the case taken off, and the slew margin leaves room for routed wires and a tighter limit.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -sequence $place_setup_moves {*}$place_setup_options
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- legalize
detailed_placement
improve_placement

# Legalization can move the cells that repair placed inside a fenced region
# far away (up to 109 um in the fast grade), so a grade may repair again on the
# legal placement.
if {[info exists place_repair_after_legalize] && $place_repair_after_legalize} {
    estimate_parasitics -placement
    repair_timing -setup -sequence $place_setup_moves {*}$place_setup_options
    detailed_placement
}
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
set reports $build_dir/reports
report_worst_slack -max                            >  $reports/3_place_timing.rpt
report_tns                                         >> $reports/3_place_timing.rpt
report_worst_slack -min                            >> $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/3_place_paths.rpt
report_design_area
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
set_case_analysis 0 [get_ports scan_en]

write_metrics 3_place
write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
