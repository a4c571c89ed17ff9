# ============================================================================
# gate_enables.tcl : port-fed clock gate enables of the fast grade
# ============================================================================

# Sourced by flow/cts.tcl through cts_gate_steps, before the trunk.
source flow/fast/gate_report.tcl

# ---------------------------------------------------------------- port-fed enables
# An enable is captured at its own gate's clock pin, so a gate that the builder
# places high in the tree loses the depth of the tree below it, about 100 ps on
# this core. Gates of clk whose enable has less slack than this with ideal clocks
# are listed, since the tree will leave them short.
set gate_enable_margin 150

estimate_parasitics -placement
set short_gates {}
foreach entry [port_fed_gates] {
    set name [get_full_name [lindex $entry 0]]
    set path [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max] 0]
    if {$path eq "" || [get_full_name [get_property $path endpoint_clock]] ne "clk"} continue
    if {[get_property $path slack] < $gate_enable_margin} { lappend short_gates $name }
}
puts "port-fed gates of clk under $gate_enable_margin ps with ideal clocks: [llength $short_gates] $short_gates"
