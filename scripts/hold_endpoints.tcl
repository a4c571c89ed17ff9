# ============================================================================
# hold_endpoints.tcl : hold slack of every register pin at FF
# ============================================================================

set corners {FF}
source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef -corner FF $::env(FINAL_SPEF)
set_case_analysis $::env(SCAN_EN) [get_ports scan_en]

set stream [open $::env(HOLD_OUT) w]
foreach pin [get_pins -hierarchical */D] { lappend pins $pin }
foreach pin [get_pins -hierarchical */SI] { lappend pins $pin }
foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e5} continue
    puts $stream "[get_full_name $pin]\t$slack"
}
close $stream
