# ============================================================================
# hold_endpoints.tcl : hold slack of every endpoint, as the route repair sees it
# ============================================================================

# SS and FF share one session, as in flow/route.tcl, unless HOLD_CORNERS names
# other corners. The mode comes from SCAN_EN.
set corners {SS FF}
if {[info exists ::env(HOLD_CORNERS)]} { set corners $::env(HOLD_CORNERS) }
source flow/settings.tcl
if {[info exists ::env(HOLD_SDC)]} { set func_sdc $::env(HOLD_SDC) }
source flow/libraries.tcl

# ---------------------------------------------------------------- route stage set-up
# The constraints are read before the parasitics, as in the route stage, because
# the register that the port delays refer to is chosen when they are read.
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_load $shift_output_load [all_outputs]
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(FINAL_SPEF)
}
set_case_analysis $::env(SCAN_EN) [get_ports scan_en]

# ---------------------------------------------------------------- endpoint classes
# The database escapes the brackets of a macro's name, and the timer does not.
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} { dict set macros [string map {\\ {}} [$instance getName]] 1 }
}

proc endpoint_class {name} {
    if {[llength [get_ports -quiet $name]]} { return port }
    set split [string last / $name]
    if {[dict exists $::macros [string range $name 0 $split-1]]} { return macro }
    return [string range $name $split+1 end]
}

# ---------------------------------------------------------------- worst hold path of each endpoint
set stream [open $::env(HOLD_OUT) w]
foreach corner $corners {
    set count 0
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e5} continue
        set endpoint [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        puts $stream [join [list $corner [endpoint_class $endpoint] $endpoint $slack $start] \t]
        incr count
    }
    if {$count == 0} { error "hold_endpoints: no hold endpoint timed at $corner" }
    puts "hold endpoints at $corner: $count"
}
close $stream
