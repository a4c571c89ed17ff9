# ============================================================================
# macros.tcl : SRAM placement along the north and south edges
# ============================================================================

# Every macro has its pins on the west edge (M4) in orientation R0. MY turns them
# to the east edge, so a MY and R0 macro side by side face one channel.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

proc macros_of {block master} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

# The router runs M5 along a pin column that lies on an M5 track and shorts the
# pins' vias, so each macro moves right until its pin column is midway between tracks.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [expr {$m5_origin / double($dbu)}]
set m5_step   [expr {$m5_step / double($dbu)}]

proc clear_of_tracks {x width orient} {
    global m5_origin m5_step
    set pin [expr {$orient eq "MY" ? $x + $width - 0.012 : $x + 0.012}]
    set phase [expr {fmod($pin - $m5_origin, $m5_step) / $m5_step}]
    set shift [expr {fmod(1.5 - $phase, 1.0) * $m5_step}]
    return [expr {round(($x + $shift) * 1000) / 1000.0}]
}

proc put_macro {name x y orient} {
    lassign [master_size [[[[ord::get_db_block] findInst $name] getMaster] getName]] width height
    set x [clear_of_tracks $x $width $orient]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    return [expr {$x + $width}]
}

# Places a row of facing pairs from x start, flush with the south or north core edge.
proc place_pairs {names start edge} {
    global core_bottom core_top macro_channel
    set master [[[[ord::get_db_block] findInst [lindex $names 0]] getMaster] getName]
    lassign [master_size $master] width height
    set y [expr {$edge eq "south" ? $core_bottom : $core_top - $height}]
    set x $start
    global pair_gap
    foreach {left right} $names {
        set x [expr {[put_macro $left $x $y MY] + $macro_channel}]
        set x [expr {[put_macro $right $x $y R0] + $pair_gap}]
    }
    return [expr {$x - $pair_gap}]
}

set stack_banks [macros_of $block fakeram7_128x64]
set tape_banks  [macros_of $block fakeregfile_128x64]
set patch_rams  [macros_of $block fakeram_256x64]
if {[llength $stack_banks] != 8 || [llength $tape_banks] != 8 || [llength $patch_rams] != 2} {
    error "macros: expected 8 stack banks, 8 tape banks and 2 patch RAMs, found [llength $stack_banks], [llength $tape_banks] and [llength $patch_rams]"
}

# ---------------------------------------------------------------- patch queue, east end
lassign [master_size fakeram_256x64] patch_width patch_height
set patch_x [expr {$core_right - $east_strip - $patch_width}]
put_macro [lindex $patch_rams 0] $patch_x $core_bottom R0
put_macro [lindex $patch_rams 1] $patch_x [expr {$core_top - $patch_height}] R0

# ---------------------------------------------------------------- tape banks, east half
# Banks 0 to 3 on the south edge and 4 to 7 on the north, in the order of their tape entries.
lassign [master_size fakeregfile_128x64] tape_width tape_height
set tape_x [expr {$patch_x - $macro_channel - 4 * $tape_width - 2 * $macro_channel - $pair_gap - 0.2}]
place_pairs [lrange $tape_banks 0 3] $tape_x south
place_pairs [lrange $tape_banks 4 7] $tape_x north

# ---------------------------------------------------------------- stack banks, west half
# The southwest corner stays free for the clock, register port and scan pins.
set stack_end_south [place_pairs [lrange $stack_banks 0 3] [expr {$core_left + $south_clearance}] south]
set stack_end_north [place_pairs [lrange $stack_banks 4 7] [expr {$core_left + $west_strip}] north]
if {max($stack_end_south, $stack_end_north) + $macro_channel > $tape_x} {
    error "macros: stack banks end at [format %.2f [expr {max($stack_end_south, $stack_end_north)}]] um, too close to the tape banks at [format %.2f $tape_x] um"
}

# ---------------------------------------------------------------- channels
# Fix every macro and block its halo. Global placement keeps out of the pin channels,
# which stay for the wires and for the SRAM input delay cells that legalization puts
# there; that soft blockage stops short of the end taps.
set row_end [expr {$macro_halo + 0.216}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set left   [expr {[$box xMin] / double($dbu)}]
    set right  [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top    [expr {[$box yMax] / double($dbu)}]
    create_blockage -region [list [expr {max($left - $macro_halo, $core_left)}] [expr {max($bottom - $macro_halo, $core_bottom)}] \
                                  [expr {min($right + $macro_halo, $core_right)}] [expr {min($top + $macro_halo, $core_top)}]]
    if {[$inst getOrient] eq "MY"} {
        create_blockage -region [list [expr {$right + $row_end}] $bottom [expr {$right + $macro_channel / 2}] $top] -soft
    } else {
        create_blockage -region [list [expr {$left - $macro_channel / 2}] $bottom [expr {$left - $row_end}] $top] -soft
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
        error "macros: [$inst getName] is not flush with the north or south core edge"
    }
}
