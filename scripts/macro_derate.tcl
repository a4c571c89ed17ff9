# ============================================================================
# macro_derate.tcl : hold of every endpoint with and without the SRAM derate
# ============================================================================

set corners {FF}
if {[info exists ::env(HOLD_CORNERS)]} { set corners $::env(HOLD_CORNERS) }
source flow/settings.tcl
source flow/libraries.tcl

# ---------------------------------------------------------------- session as the route stage
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(FINAL_SPEF)
}
set_case_analysis 0 [get_ports scan_en]

set macros {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} { dict set macros [string map {\\ {}} [$instance getName]] 1 }
}
proc on_macro {name} {
    set split [string last / $name]
    expr {$split > 0 && [dict exists $::macros [string range $name 0 $split-1]]}
}

proc hold_slacks {corner} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e5} continue
        dict set slacks [get_full_name [get_property $path endpoint]] \
            [list $slack [get_full_name [get_property $path startpoint]]]
    }
    if {[dict size $slacks] == 0} { error "macro_derate: no hold endpoint timed at $corner" }
    return $slacks
}

# ---------------------------------------------------------------- derated and plain
set sram_cells [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
set stream [open $::env(DERATE_OUT) w]
foreach corner $corners {
    set derated [hold_slacks $corner]
    set_timing_derate -early -cell_delay 1.0 $sram_cells
    set_timing_derate -late  -cell_delay 1.0 $sram_cells
    set plain [hold_slacks $corner]
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late  -cell_delay 1.10 $sram_cells
    dict for {endpoint entry} $derated {
        lassign $entry slack start
        if {![dict exists $plain $endpoint]} { error "macro_derate: $endpoint is timed only with the derate" }
        set class [expr {[on_macro $endpoint] ? "macro_in" : ([on_macro $start] ? "macro_out" : "other")}]
        puts $stream [join [list $corner $class $endpoint $slack [lindex [dict get $plain $endpoint] 0] $start] \t]
    }
    puts "endpoints at $corner: [dict size $derated] derated, [dict size $plain] plain"
}
close $stream
