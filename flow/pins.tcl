# ============================================================================
# pins.tcl : port placement by edge
# ============================================================================

set die [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Spreads the ports evenly from start to end along one edge, alternating the two layers.
proc spread_pins {ports edge start end layers} {
    global die_left die_bottom die_right die_top
    set step [expr {($end - $start) / double([llength $ports])}]
    set index 0
    foreach port $ports {
        set along [expr {$start + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list $die_left $along] }
            east  { set location [list $die_right $along] }
            south { set location [list $along $die_bottom] }
            north { set location [list $along $die_top] }
        }
        place_pin -pin_name $port -layer [lindex $layers [expr {$index % 2}]] -location $location -force_to_die_boundary
        incr index
    }
}

# ---------------------------------------------------------------- west: index stream
set west_ports [concat [bits s_idx_tdata 0 143] {s_idx_tvalid s_idx_tready s_idx_tlast} [bits s_idx_tdata 144 287]]
spread_pins $west_ports west $core_bottom $core_top $edge_layers_horizontal

# ---------------------------------------------------------------- east: tape and patch records
# Tape entries 0 to 3 face the south tape banks, 4 to 7 the north ones; the patch record sits between.
set east_ports {}
for {set entry 0} {$entry < 4} {incr entry} {
    lappend east_ports {*}[bits m_tape_tdata [expr {64 * $entry}] [expr {64 * $entry + 63}]]
    lappend east_ports {*}[bits m_tape_tkeep [expr {8 * $entry}] [expr {8 * $entry + 7}]]
}
lappend east_ports {*}[bits m_patch_tdata 0 63]
lappend east_ports m_tape_tlast m_tape_tvalid m_tape_tready m_patch_tvalid m_patch_tready
lappend east_ports {*}[bits m_patch_tdata 64 127]
for {set entry 4} {$entry < 8} {incr entry} {
    lappend east_ports {*}[bits m_tape_tdata [expr {64 * $entry}] [expr {64 * $entry + 63}]]
    lappend east_ports {*}[bits m_tape_tkeep [expr {8 * $entry}] [expr {8 * $entry + 7}]]
}
spread_pins $east_ports east $core_bottom $core_top $edge_layers_horizontal

# ---------------------------------------------------------------- north: descriptor links
# Between the stack banks and the tape banks, next to the scalar router.
set north_ports {}
foreach link {m_desc0 m_desc1} {
    lappend north_ports {*}[bits ${link}_data 0 63] {*}[bits ${link}_keep 0 1] ${link}_last ${link}_valid ${link}_ready
}
spread_pins $north_ports north [expr {$stack_end_north + 1.0}] [expr {$tape_x - 1.0}] $edge_layers_vertical

# ---------------------------------------------------------------- south: clock, resets, register port, scan
# The core clock takes the corner itself, on M7 and as wide as the trunk wire that
# meets it, since M7 allows rectangles only.
place_pin -pin_name clk -layer M7 -location [list [expr {$core_left + 0.3}] $die_bottom] \
    -pin_size [list $trunk_width [expr {2 * $trunk_width}]] -force_to_die_boundary
set south_ports [concat {rst_n reg_clk reg_rst_n reg_req reg_we} [bits reg_addr 0 15] [bits reg_wdata 0 31] \
                     reg_ack [bits reg_rdata 0 31] scan_en [bits scan_in 0 15] [bits scan_out 0 15]]
spread_pins $south_ports south [expr {$core_left + 1.0}] [expr {$core_left + $south_pin_span}] $edge_layers_vertical

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: [llength $unplaced] ports left unplaced: [lrange $unplaced 0 9]" }
