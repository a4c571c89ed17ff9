# ============================================================================
# jtb_b.tcl : stepping B hold and transition ECO
# ============================================================================

set corners {SS FF}
set setup_corner SS
set hold_corner  FF
source flow/settings.tcl
source flow/libraries.tcl
source flow/metrics.tcl

set a_build $::env(A_BUILD)
set reports $build_dir/reports
file mkdir $reports
foreach stale [glob -nocomplain $build_dir/6_final.*] { file delete $stale }

# ---------------------------------------------------------------- ECO settings
source eco/targets.tcl
# A record run may ask for more, to show the budgeted hold repair at work.
if {[info exists ::env(ECO_HOLD_TARGET)]} { set hold_target $::env(ECO_HOLD_TARGET) }
set setup_margin      15
set split_buffer      BUFx2_ASAP7_75t_L
set split_length      8.0
set delay_cells       [concat $hold_cells BUFx2_ASAP7_75t_L]
set macro_delay_cells {BUFx2_ASAP7_75t_L}
set eco_rounds        5
set legal_distance    20

# ---------------------------------------------------------------- A database
read_db $a_build/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- modes and scenes
source eco/scenes.tcl
set current_spef $a_build/6_final.spef
foreach scene $all_scenes {
    read_spef -corner $scene $current_spef
}

# ---------------------------------------------------------------- reports
source eco/timing.tcl

report_stepping $reports/eco_before.rpt "A database under the B constraints, A parasitics"
set timing [corner_timing before]
append_corner_table $reports/eco_before.rpt $timing

# ---------------------------------------------------------------- fill
# The fill is taken out so that new cells find room, and each old filler is put
# back afterwards where it still fits, to keep the base layers of A. The filler
# sites of each row also tell where a cell can grow in place.
set old_fillers {}
set filler_end [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    lappend old_fillers [list [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
    dict set filler_end [$box yMin],[$box xMin] [$box xMax]
}
remove_fillers

# ---------------------------------------------------------------- edit helpers
set start_master [dict create]
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
}
set added_cells {}
set resized_cells {}

proc pin_location {pin} {
    global block dbu
    lassign [[$block findITerm $pin] getAvgXY] found x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc insert_before {load_pins cell location kind} {
    global added_cells
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pins] -location $location \
                  -buffer_name eco_b_$kind -net_name eco_b_${kind}_net]
    lappend added_cells [get_full_name $inst]
    return $inst
}

# Drive strength of a cell name's size field: p33 is 0.33, 1p5 is 1.5.
proc drive_value {size} {
    return [expr {[string map {p .} [regsub {^p} $size 0p]]}]
}

# Next stronger cell of the same function and threshold, or nothing.
proc stronger_cell {master} {
    global dont_use_cells
    set size {(p\d+|\d+(?:p\d+)?)}
    if {![regexp "^(.+?)x$size\(f?\)_(ASAP7_75t_\[LRS\]+)\$" $master -> function drive fast suffix]} { return "" }
    set drive [drive_value $drive]
    set best ""
    set best_drive 1000
    foreach lib_cell [get_lib_cells */${function}x*_$suffix] {
        set name [get_name $lib_cell]
        if {![regexp "^${function}x${size}f?_$suffix\$" $name -> other]} continue
        set other [drive_value $other]
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {!$barred && $other > $drive && $other < $best_drive} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}

# A cell of A is resized only where the larger cell fits on the filler sites to
# its right. It then keeps its place, and legalization never moves a cell of A.
proc fits_in_place {inst_name master} {
    global block filler_end added_cells
    set box [[$block findInst $inst_name] getBBox]
    set row [$box yMin]
    set left [$box xMax]
    set right [expr {[$box xMin] + [[[ord::get_db] findMaster $master] getWidth]}]
    set end $left
    set claimed {}
    while {$end < $right} {
        if {![dict exists $filler_end $row,$end]} { return 0 }
        lappend claimed $row,$end
        set end [dict get $filler_end $row,$end]
    }
    foreach name $added_cells {
        set other [[$block findInst $name] getBBox]
        if {[$other yMin] == $row && [$other xMin] < $right && $left < [$other xMax]} { return 0 }
    }
    foreach key $claimed { dict unset filler_end $key }
    return 1
}

proc resize {inst_name master} {
    global resized_cells added_cells
    replace_cell [get_cells $inst_name] $master
    if {$inst_name ni $added_cells && $inst_name ni $resized_cells} {
        lappend resized_cells $inst_name
    }
}

# ---------------------------------------------------------------- delay cells
# Hold delay is the least early delay of the cell in this design, setup cost the
# largest late delay, both over all scenes.
set delay_table {}
foreach master $delay_cells {
    set fastest 1e9
    set slowest 0.0
    set samples 0
    foreach inst [get_cells -quiet -filter "ref_name==$master" *] {
        set in_pin  [get_pins -of_objects $inst -filter "direction==input"]
        set out_pin [get_pins -of_objects $inst -filter "direction==output"]
        set times [list [get_property $out_pin arrival_min_rise] [get_property $out_pin arrival_max_rise] \
                        [get_property $in_pin arrival_min_rise] [get_property $in_pin arrival_max_rise]]
        if {[llength [lsearch -all -not -regexp $times {^-?[\d.]+(e[-+]?\d+)?$}]] > 0} continue
        lassign $times out_early out_late in_early in_late
        set fastest [expr {min($fastest, $out_early - $in_early)}]
        set slowest [expr {max($slowest, $out_late - $in_late)}]
        if {[incr samples] >= 50} break
    }
    if {$samples == 0} { error "eco: no timed $master in the design to measure its delay" }
    lappend delay_table [list $master $fastest $slowest [expr {$master in $macro_delay_cells}]]
}

# ---------------------------------------------------------------- ECO rounds
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental

    # setup of this ECO's own buffers
    # A split takes no account of setup and can slow a path past its slack, as
    # one buffer of 11 loads did by 25.8 ps in run k01a. A buffer of this ECO on
    # a path that fails setup gets the next stronger size, and is legalized with
    # the other new cells, so no cell of A moves.
    set strengthened [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {[llength $cell] == 0} continue
            set name [get_full_name $cell]
            if {[dict exists $strengthened $name] || $name ni $added_cells} continue
            set master [get_property $cell ref_name]
            set stronger [expr {[string match BUF* $master] ? [stronger_cell $master] : ""}]
            if {$stronger eq ""} continue
            resize $name $stronger
            dict set strengthened $name $stronger
        }
    }
    puts "eco: round $round, [dict size $strengthened] buffers of this ECO made stronger on paths that fail setup"

    # transition repair
    # A net over the target is split first: a buffer near its far loads, or ahead
    # of the single load of a delay cell. Only a short net whose driver has a
    # stronger size that fits in place, or a net already split by this ECO, gets
    # a stronger driver, because a larger driver loads its own fan-in.
    set first_new [llength $added_cells]
    set done {}
    set split 0
    set upsized 0
    foreach {pin slew} [slew_violations $slew_target] {
        if {[string first / $pin] < 0} {
            puts "eco: port $pin over the target, left to its outside driver or load"
            continue
        }
        set net [get_nets -of_objects [get_pins $pin]]
        set net_name [get_full_name $net]
        if {[dict exists $done $net_name]} continue
        dict set done $net_name 1
        if {[[$block findNet $net_name] getSigType] eq "CLOCK"} {
            puts "eco: clock net $net_name over the target, left to the frozen tree"
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        set port [get_ports -quiet -of_objects $net -filter "direction==input"]
        # A net driven by an input port (scan_en behind its last buffer of A) can
        # only be split, from the port's own pin.
        if {[llength $driver] == 0 && [llength $port] == 1} {
            set driver_name [get_full_name $port]
            set driver_master port
            set own_driver 0
            set port_box [[$block findBTerm $driver_name] getBBox]
            set driver_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
            set driver_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
        } elseif {[llength $driver] != 1} {
            puts "eco: no single driver on $net_name, left as it is"
            continue
        } else {
            set driver_cell [get_cells -of_objects $driver]
            set driver_name [get_full_name $driver_cell]
            set driver_master [get_property $driver_cell ref_name]
            # A net split earlier in this round has no timing yet and waits for the next round.
            set own_driver [lsearch -exact $added_cells $driver_name]
            if {$own_driver >= $first_new} continue
            set own_driver [expr {$own_driver >= 0}]
            lassign [pin_location [get_full_name $driver]] driver_x driver_y
        }
        set loads {}
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            lassign [pin_location [get_full_name $load]] x y
            lappend loads [list [get_full_name $load] $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        }
        set loads [lsort -real -index 3 $loads]
        # A register is never upsized: the legalizer on the routed layout left an
        # upsized scan flop on its neighbour.
        set stronger [expr {[string match *DF* $driver_master] || $driver_master eq "port" ? "" : [stronger_cell $driver_master]}]
        if {$own_driver} {
            if {$stronger eq ""} {
                puts "eco: $driver_name ($driver_master) has no stronger cell for $net_name"
                continue
            }
            resize $driver_name $stronger
            incr upsized
            continue
        }
        if {![string match HB* $driver_master] && $stronger ne ""
            && ($round == 1 || [lindex $loads end 3] <= $split_length)
            && [fits_in_place $driver_name $stronger]} {
            resize $driver_name $stronger
            incr upsized
            continue
        }
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        set sum_x 0.0
        set sum_y 0.0
        foreach load $far {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        # A delay cell is too weak for any wire, so its buffer stands beside it.
        # So does the buffer of a register whose net is still over after an
        # earlier split of this ECO, and it takes every load: in the release run
        # r32 each further split of the far load alone left a flop's QN at
        # 104 ps. Other buffers stand halfway to their loads.
        set split_before 0
        foreach load $loads {
            set load_pin [lindex $load 0]
            if {[lsearch -exact $added_cells [string range $load_pin 0 [expr {[string last / $load_pin] - 1}]]] >= 0} {
                set split_before 1
            }
        }
        if {[string match *DF* $driver_master] && $split_before} {
            set far $loads
            set location [list $driver_x $driver_y]
        } elseif {[string match HB* $driver_master]} {
            set location [list $driver_x $driver_y]
        } else {
            set location [list [expr {($driver_x + $sum_x / [llength $far]) / 2}] \
                               [expr {($driver_y + $sum_y / [llength $far]) / 2}]]
        }
        insert_before [lmap load $far { lindex $load 0 }] $split_buffer $location slew
        incr split
    }
    puts "eco: round $round, transition repair split $split nets and upsized $upsized drivers"

    # hold chains
    # The chains are traced at the hold corner and their pins timed for setup at
    # the setup corner, each in a session of its own, on the database with the
    # transition buffers of this round.
    set endpoints {}
    dict for {endpoint slack} [dict get $timing endpoints] {
        if {[string first / $endpoint] < 0} {
            puts "eco: port $endpoint under the hold target, left to its outside driver or load"
            continue
        }
        lappend endpoints [list $endpoint $slack]
    }
    set hold_changes 0
    if {[llength $endpoints] > 0} {
        write_db $build_dir/eco_scan.odb
        set traced [corner_session $hold_corner chains round_$round $endpoints]
        set chain_pins [dict create]
        set stream [open $traced]
        while {[gets $stream line] >= 0} {
            if {[regexp {^chain \S+ (\S+) } $line -> pin]} { dict set chain_pins $pin 1 }
        }
        close $stream
        set timed [corner_session $setup_corner setup round_$round [dict keys $chain_pins]]
        file delete $build_dir/eco_scan.odb

        set chains $reports/eco_chains_$round.txt
        set fixes  $reports/eco_hold_fixes_$round.txt
        set out [open $chains w]
        foreach cell $delay_table {
            puts $out "cell [format {%s %.2f %.2f %d} {*}$cell]"
        }
        foreach file [list $traced $timed] {
            set stream [open $file]
            puts -nonewline $out [read $stream]
            close $stream
        }
        close $out
        puts [exec python3 eco/hold_budget.py $chains $fixes --hold-target $hold_target \
                  --setup-margin $setup_margin --budgets $reports/eco_budgets_$round.txt]
        set stream [open $fixes]
        while {[gets $stream line] >= 0} {
            lassign $line pin cell
            insert_before [list $pin] $cell [pin_location $pin] hold
            incr hold_changes
        }
        close $stream
    }
    puts "eco: round $round, [llength $endpoints] hold endpoints under $hold_target ps, $hold_changes delay cells"

    set changes [expr {$split + $upsized + $hold_changes + [dict size $strengthened]}]
    if {$changes == 0} {
        global_route -end_incremental
        break
    }

    # legalization
    # Only the cells added by this ECO move; every other cell is locked meanwhile
    # and gets its own status back afterwards.
    set free [dict create]
    foreach name $added_cells { dict set free $name 1 }
    set status {}
    foreach inst [$block getInsts] {
        if {[dict exists $free [$inst getName]]} continue
        lappend status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement -max_displacement $legal_distance
    foreach {inst state} $status {
        $inst setPlacementStatus $state
    }
    check_placement -verbose

    # routing
    # Nets of every cell added, resized or moved in this round lose their wires and are routed again.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: round $round, $changes changes, [dict size $touched] nets to route again"
    global_route -end_incremental
    set route_drc $reports/eco_route_drc_$round.rpt
    detailed_route -output_drc $route_drc -droute_end_iter 64 -verbose 0
    set violations [count_markers $route_drc [router_markers DRC]]

    # The router can leave violations where new nets reach the SRAM pins. The
    # signal and clock nets named at the markers lose their wires and are routed again,
    # which cleared all 238 markers of the first round of run b03b.
    for {set retry 1} {$retry <= 2 && $violations > 0} {incr retry} {
        set marked [dict create]
        foreach name [marker_nets [read_markers $route_drc]] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set marked [$net getName] $net
            }
        }
        if {[dict size $marked] == 0} {
            error "eco: $route_drc holds $violations markers but names no routed signal or clock net"
        }
        puts "eco: round $round, $violations routing violations, [dict size $marked] nets routed again"
        global_route -start_incremental
        dict for {name net} $marked {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route -output_drc $route_drc -droute_end_iter 64 -verbose 0
        set violations [count_markers $route_drc [router_markers DRC]]
    }

    signoff_parasitics $build_dir/eco_round.spef "" $all_scenes
    set current_spef $build_dir/eco_round.spef
    report_stepping $reports/eco_round_$round.rpt "B database after round $round"
    set timing [corner_timing round_$round]
    append_corner_table $reports/eco_round_$round.rpt $timing
}

# ---------------------------------------------------------------- fill again
set changed_by_row [dict create]
foreach name [concat $added_cells $resized_cells] {
    set box [[$block findInst $name] getBBox]
    dict lappend changed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $old_fillers {
    lassign $filler name master x0 y0 x1 y1 orient
    set clear 1
    if {[dict exists $changed_by_row $y0]} {
        foreach span [dict get $changed_by_row $y0] {
            lassign $span left right
            if {$x0 < $right && $left < $x1} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} continue
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix FILLER_B_ $fill_cells
global_connect
check_placement
puts "eco: [llength $old_fillers] fillers taken out, $restored put back"

# ---------------------------------------------------------------- B timing
signoff_parasitics $build_dir/eco_final.spef "" $all_scenes
set current_spef $build_dir/eco_final.spef
report_stepping $reports/eco_after.rpt "B database under the B constraints, B parasitics"
# A test run may hold the final view to a higher target than the repair's, so
# that the ECO is seen to stop on it.
if {[info exists ::env(ECO_CHECK_TARGET)]} { set hold_target $::env(ECO_CHECK_TARGET) }
set timing [corner_timing final]
append_corner_table $reports/eco_after.rpt $timing
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
set changes [open $reports/eco_changes.txt w]
foreach name $added_cells   { puts $changes "added $name [[[$block findInst $name] getMaster] getName]" }
foreach name $resized_cells { puts $changes "resized $name [dict get $start_master $name] [[[$block findInst $name] getMaster] getName]" }
close $changes

# ---------------------------------------------------------------- B limits
# A B database that misses a limit is kept only as eco_failed.odb, so that make
# finds no 6_final files and the ECO counts as failed.
set faults {}
foreach scene $all_scenes {
    set setup [worst_slack -max -scene $scene]
    set hold  [worst_slack -min -scene $scene]
    if {$setup < 0} { lappend faults [format "setup %.2f ps at %s" $setup $scene] }
    if {$hold < 0}  { lappend faults [format "hold %.2f ps at %s" $hold $scene] }
}
foreach scene [dict get $timing scenes] {
    lassign $scene mode name setup hold
    if {$setup < 0} { lappend faults [format "setup %.2f ps at %s in its own session" $setup $name] }
    if {$hold < 0}  { lappend faults [format "hold %.2f ps at %s in its own session" $hold $name] }
}
set faults [concat $faults [hold_target_faults $timing $hold_target]]
set over [expr {[llength [slew_violations $b_max_slew]] / 2}]
if {$over > 0} { lappend faults "$over pins over $b_max_slew ps transition" }
if {$antennas > 0} { lappend faults "$antennas nets over the antenna rules" }
if {[info exists route_drc]} {
    set violations [count_markers $route_drc [router_markers DRC]]
    if {$violations > 0} { lappend faults "$violations routing violations in [file tail $route_drc]" }
}
if {[llength $faults] > 0} {
    write_db $build_dir/eco_failed.odb
    error "eco: the B database misses the B limits: [join $faults {, }]"
}

# ---------------------------------------------------------------- B database
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
file rename -force $build_dir/eco_final.spef $build_dir/6_final.spef
