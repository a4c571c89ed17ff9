# ============================================================================
# views.tcl : hand-off views of one corner
# ============================================================================

set corners [list $::env(VIEW_CORNER)]
source flow/settings.tcl
source flow/libraries.tcl

read_db $build_dir/6_final.odb
set views $build_dir/views
file mkdir $views

# The models are written without the port drivers: the driving cell of the clock
# port would otherwise count into every arc of the model.
set source [open $func_sdc]
set text [read $source]
close $source
set undriven $views/jtb_func_undriven_$::env(VIEW_CORNER).sdc
set target [open $undriven w]
puts $target [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell}] "\n"]
close $target

set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef
write_timing_model -library_name jtb_$::env(VIEW_CORNER) $views/jtb_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/jtb.lef
    write_verilog -remove_cells $fill_cells $views/jtb.v
    file copy -force $build_dir/6_final.spef $views/jtb.spef
    write_sdc -no_timestamp $views/jtb_func_propagated.sdc
}
