# ============================================================================
# jtb_b.tcl : stepping B hold and transition ECO
# ============================================================================

set corners {SS FF}
source flow/settings.tcl
source flow/libraries.tcl

set a_build $::env(A_BUILD)
set reports $build_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- ECO settings
# Targets sit inside the B limits of 100 ps transition and 0 ps hold. Sign-off,
# with minimum RC at FF, read the worst hold slack of A 4.4 ps below this
# extraction, and the hold target of 8 ps covers that.
set b_func_sdc      constraints/b/jtb_b_func.sdc
set b_max_slew      100
set slew_target     95
set hold_target     8
set setup_margin    15
set split_buffer    BUFx2_ASAP7_75t_L
set split_length    8.0
set delay_cells     [concat $hold_cells BUFx2_ASAP7_75t_L]
set eco_rounds      5
set legal_distance  20

# ---------------------------------------------------------------- A database
read_db $a_build/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $b_func_sdc
set_load $shift_output_load [all_outputs]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach corner $corners {
    read_spef -corner $corner $a_build/6_final.spef
}

# ---------------------------------------------------------------- reports
# Pins over a slew limit, taken from the violator report under a temporary limit.
# scan_en is freed from its case analysis here, because sign-off checks the slew
# of its buffer tree although the tree is constant in either mode.
proc slew_violations {limit} {
    global reports b_max_slew
    set file $reports/eco_slew.tmp
    set_max_transition $limit [current_design]
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -violators > $file
    set_case_analysis 0 [get_ports scan_en]
    set_max_transition $b_max_slew [current_design]
    set pins {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)} $line -> pin slew]} {
            lappend pins $pin $slew
        }
    }
    close $stream
    file delete $file
    return $pins
}

proc hold_endpoints {limit} {
    set result {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
        lappend result [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $result
}

proc set_mode {mode} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

proc report_stepping {file title} {
    global b_max_slew corners
    set out [open $file w]
    puts $out $title
    foreach corner $corners {
        puts $out [format "func   %-3s setup %8.2f ps   hold %8.2f ps" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    puts $out "func   setup TNS [total_negative_slack -max] ps"
    puts $out "func   hold endpoints under 0 ps: [expr {[llength [hold_endpoints 0]] / 2}]"
    set_mode shift
    foreach corner $corners {
        puts $out [format "scan_en 1, %-3s           hold %8.2f ps" $corner [worst_slack -min -corner $corner]]
    }
    puts $out "scan_en 1, hold endpoints under 0 ps: [expr {[llength [hold_endpoints 0]] / 2}]"
    set_mode func
    set pins [slew_violations $b_max_slew]
    set nets {}
    foreach {pin slew} $pins {
        if {[string first / $pin] < 0} {
            dict set nets $pin 1
        } else {
            dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
        }
    }
    puts $out "pins over $b_max_slew ps transition: [expr {[llength $pins] / 2}] on [dict size $nets] nets"
    foreach {pin slew} [lrange $pins 0 19] {
        puts $out [format "  %-60s %7.2f ps" $pin $slew]
    }
    close $out
    report_checks -path_delay max -group_path_count 5 -format end >> $file
    report_checks -path_delay max -fields {slew capacitance fanout} >> $file
}

report_stepping $reports/eco_before.rpt "A database under the B constraints, A parasitics"

# ---------------------------------------------------------------- fill
# The fill is taken out so that new cells find room; each old filler is put back
# afterwards where it still fits, to keep the base layers of A.
set old_fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    lappend old_fillers [list [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
}
remove_fillers

# ---------------------------------------------------------------- start state
set start_master [dict create]
foreach inst [$block getInsts] {
    dict set start_master [$inst getName] [[$inst getMaster] getName]
}
set added_cells {}
set resized_cells {}

# ---------------------------------------------------------------- edit helpers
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

# Next stronger cell of the same function and threshold, or nothing.
proc stronger_cell {master} {
    global dont_use_cells
    if {![regexp {^(.+?)x(\d+)(f?)_(ASAP7_75t_[LRS]+)$} $master -> function drive fast suffix]} { return "" }
    set best ""
    set best_drive 1000
    foreach lib_cell [get_lib_cells */${function}x*_$suffix] {
        set name [get_name $lib_cell]
        if {![regexp "^${function}x(\\d+)f?_$suffix\$" $name -> other]} continue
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

proc resize {inst_name master} {
    global resized_cells added_cells
    replace_cell [get_cells $inst_name] $master
    if {[lsearch -exact $added_cells $inst_name] < 0 && [lsearch -exact $resized_cells $inst_name] < 0} {
        lappend resized_cells $inst_name
    }
}

# ---------------------------------------------------------------- transition repair
# A net over the target is split first: a buffer near its far loads, or ahead of
# the single load of a delay cell. Only a short net whose driver has a stronger
# size, or a net already split by this ECO, gets a stronger driver, because a
# larger driver loads its own fan-in.
proc repair_transition {} {
    global slew_target split_buffer split_length added_cells block
    set done {}
    set split 0
    set upsized 0
    set first_new [llength $added_cells]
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
        if {[llength $driver] != 1} {
            puts "eco: no single driver on $net_name, left as it is"
            continue
        }
        set driver_cell [get_cells -of_objects $driver]
        set driver_name [get_full_name $driver_cell]
        set driver_master [get_property $driver_cell ref_name]
        lassign [pin_location [get_full_name $driver]] driver_x driver_y
        set loads {}
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            lassign [pin_location [get_full_name $load]] x y
            lappend loads [list [get_full_name $load] $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        }
        set loads [lsort -real -index 3 $loads]
        set farthest [lindex $loads end 3]
        # A net split earlier in this round has no timing yet and waits for the next round.
        set own_driver [lsearch -exact $added_cells $driver_name]
        if {$own_driver >= $first_new} continue
        set own_driver [expr {$own_driver >= 0}]
        # A register is never upsized: the legalizer on the routed layout left an
        # upsized scan flop on its neighbour.
        set stronger [expr {[string match *DF* $driver_master] ? "" : [stronger_cell $driver_master]}]
        if {!$own_driver && ([string match HB* $driver_master] || $farthest > $split_length || $stronger eq "")} {
            set far [lrange $loads [expr {[llength $loads] / 2}] end]
            set sum_x 0.0
            set sum_y 0.0
            set far_pins {}
            foreach load $far {
                lappend far_pins [lindex $load 0]
                set sum_x [expr {$sum_x + [lindex $load 1]}]
                set sum_y [expr {$sum_y + [lindex $load 2]}]
            }
            # A delay cell is too weak for any wire, so its buffer stands beside it.
            # Other buffers stand halfway to their loads.
            if {[string match HB* $driver_master]} {
                set location [list $driver_x $driver_y]
            } else {
                set location [list [expr {($driver_x + $sum_x / [llength $far]) / 2}] \
                                   [expr {($driver_y + $sum_y / [llength $far]) / 2}]]
            }
            insert_before $far_pins $split_buffer $location slew
            incr split
        } else {
            if {$stronger eq ""} {
                puts "eco: $driver_name ($driver_master) has no stronger cell for $net_name"
                continue
            }
            resize $driver_name $stronger
            incr upsized
        }
    }
    puts "eco: transition repair split $split nets and upsized $upsized drivers"
    return [expr {$split + $upsized}]
}

# ---------------------------------------------------------------- hold repair
# The fan-in cones of the failing endpoints go to the budget script, which puts
# each delay cell where setup slack pays for it. Endpoints of the depth loop and
# of stack forwarding only take cells on branches that feed them alone.
set loop_units {u_depth.* u_bracket.*}

proc cell_delays {out} {
    global delay_cells
    foreach master $delay_cells {
        set fastest 1e9
        set slowest 0.0
        set samples 0
        foreach inst [get_cells -quiet -filter "ref_name==$master" *] {
            set in  [get_pins -of_objects $inst -filter "direction==input"]
            set out_pin [get_pins -of_objects $inst -filter "direction==output"]
            set times {}
            foreach pin [list $out_pin $in] {
                foreach kind {arrival_min_rise arrival_max_rise} {
                    lappend times [get_property $pin $kind]
                }
            }
            if {[catch {lassign [lmap time $times {expr {double($time)}}] out_early out_late in_early in_late}]
                || [lsearch -regexp $times {(?i)inf}] >= 0} continue
            set early [expr {$out_early - $in_early}]
            set late  [expr {$out_late - $in_late}]
            set fastest [expr {min($fastest, $early)}]
            set slowest [expr {max($slowest, $late)}]
            if {[incr samples] >= 50} break
        }
        if {$samples == 0} { error "eco: no $master in the design to measure its delay" }
        puts $out [format "cell %s %.2f %.2f" $master $fastest $slowest]
    }
}

proc pin_slack {pin kind} {
    set slack [get_property [get_pins $pin] $kind]
    if {![string is double -strict $slack]} { return 1e6 }
    return $slack
}

proc write_cones {out mode depth_limit} {
    global hold_target loop_units block
    set_mode $mode
    set endpoints [hold_endpoints $hold_target]
    foreach {endpoint slack} $endpoints {
        set loop 0
        foreach pattern $loop_units {
            if {[string match $pattern $endpoint]} { set loop 1 }
        }
        puts $out "endpoint $endpoint $slack $loop"
        set front [list [list $endpoint 0 1]]
        while {[llength $front] > 0} {
            set front [lassign $front item]
            lassign $item pin depth branch
            puts $out "node $pin [pin_slack $pin slack_max] $branch"
            puts $out "cone $endpoint $pin $depth"
            if {$depth >= $depth_limit} continue
            set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
            if {[llength $driver] != 1} continue
            set cell [get_cells -of_objects $driver]
            set master [[$block findInst [get_full_name $cell]] getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            set fanout [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]]
            foreach input [get_pins -of_objects $cell -filter "direction==input"] {
                set input_name [get_full_name $input]
                puts $out "edge $input_name $pin"
                lappend front [list $input_name [expr {$depth + 1}] [expr {$branch && $fanout == 1}]]
            }
        }
    }
    set_mode func
    return [expr {[llength $endpoints] / 2}]
}

proc repair_hold {round} {
    global reports hold_target setup_margin
    set cones $reports/eco_cones_$round.txt
    set fixes $reports/eco_hold_fixes_$round.txt
    set out [open $cones w]
    cell_delays $out
    set count [write_cones $out func 4]
    incr count [write_cones $out shift 4]
    close $out
    if {$count == 0} {
        puts "eco: no hold endpoint under $hold_target ps"
        return 0
    }
    puts [exec python3 eco/hold_budget.py $cones $fixes --hold-target $hold_target --setup-margin $setup_margin]
    set inserted 0
    set stream [open $fixes]
    while {[gets $stream line] >= 0} {
        lassign $line pin cell
        insert_before [list $pin] $cell [pin_location $pin] hold
        incr inserted
    }
    close $stream
    return $inserted
}

# ---------------------------------------------------------------- legalization
# Every cell that this ECO did not add or resize is locked, so only those move.
proc legalize_changes {} {
    global block legal_distance added_cells resized_cells
    set free [dict create]
    foreach name [concat $added_cells $resized_cells] { dict set free $name 1 }
    set status [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $free $name]} continue
        dict set status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement -max_displacement $legal_distance
    dict for {name state} $status {
        [$block findInst $name] setPlacementStatus $state
    }
    check_placement -verbose
}

proc snapshot {} {
    global block
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

# Nets of every cell added, resized or moved in this round lose their wires and are routed again.
proc touched_nets {before} {
    global block
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# ---------------------------------------------------------------- ECO rounds
set extract_rules $platform_dir/rcx_patterns.rules
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set before [snapshot]
    global_route -start_incremental
    set changes [repair_transition]
    incr changes [repair_hold $round]
    if {$changes == 0} {
        global_route -end_incremental
        break
    }
    legalize_changes
    set touched [touched_nets $before]
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: round $round, $changes changes, [llength $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_route_drc_$round.rpt -droute_end_iter 64 -verbose 0

    extract_parasitics -ext_model_file $extract_rules
    write_spef $build_dir/eco_round.spef
    foreach corner $corners {
        read_spef -corner $corner $build_dir/eco_round.spef
    }
    report_stepping $reports/eco_round_$round.rpt "B database after round $round"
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

# ---------------------------------------------------------------- B database
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

extract_parasitics -ext_model_file $extract_rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}
report_stepping $reports/eco_after.rpt "B database under the B constraints, B parasitics"
check_antennas -report_file $reports/eco_antenna.rpt
set changes [open $reports/eco_changes.txt w]
foreach name $added_cells   { puts $changes "added $name [[[$block findInst $name] getMaster] getName]" }
foreach name $resized_cells { puts $changes "resized $name [dict get $start_master $name] [[[$block findInst $name] getMaster] getName]" }
close $changes
