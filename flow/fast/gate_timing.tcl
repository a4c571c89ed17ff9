# ============================================================================
# gate_timing.tcl : gate enable timing of a stage with clock trees
# ============================================================================

set corners {SS FF}
source flow/settings.tcl
source flow/libraries.tcl

set stage 4_cts
if {[info exists ::env(GATE_STAGE)]} { set stage $::env(GATE_STAGE) }
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_load $shift_output_load [all_outputs]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {[file exists $build_dir/$stage.spef]} {
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$stage.spef
    }
} else {
    estimate_parasitics -placement
}

set held_registers {}
set file [open fast/hold_mux_registers.txt]
foreach line [split [read $file] \n] {
    if {$line ne "" && ![string match #* $line]} { lappend held_registers $line }
}
close $file

set gate_report_file $build_dir/reports/${stage}_gates.rpt
source flow/fast/gate_report.tcl

set file [open $gate_report_file a]
puts $file ""
puts $file [format "worst setup slack %.1f" [worst_slack -max]]
puts $file [format "worst hold slack %.1f" [worst_slack -min]]
puts $file [format "clock gates %d" [llength [get_cells -quiet -filter "ref_name =~ ICG*" *]]]
close $file
