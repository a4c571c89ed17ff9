# ============================================================================
# scenes.tcl : B modes and scenes of the ECO sessions
# ============================================================================

# The corners are the scenes of the functional mode; the shift mode gets a
# scene at each corner from the same libraries. The caller has read the
# libraries of $corners and the database, and reads the parasitics after.
set ::clock_tree_built 1
read_sdc -mode func constraints/b/jtb_b_func.sdc
read_sdc -mode shift constraints/b/jtb_b_shift.sdc
foreach corner $corners {
    set files {}
    foreach library [get_libs *] {
        set file [get_property $library filename]
        if {[string match *_${corner}_* [file tail $file]] || [file rootname [file tail $file]] in $sram_masters} {
            lappend files $file
        }
    }
    define_scene shift_$corner -mode shift -liberty [lsort -unique $files]
}
set mode_scenes [dict create func $corners shift [lmap corner $corners { string cat shift_ $corner }]]
set all_scenes  [concat {*}[dict values $mode_scenes]]
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Worst hold slack of each endpoint under the limit in the given scenes.
proc hold_endpoints {scenes limit} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $scenes -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
            dict set worst $endpoint $slack
        }
    }
    return $worst
}
