# ============================================================================
# cts.tcl : clock trunk, clock trees and timing repair
# ============================================================================

set corners {SS FF}
source flow/settings.tcl
source flow/libraries.tcl
source flow/metrics.tcl

read_db $build_dir/3_place.odb
read_sdc $func_sdc
set_load $shift_output_load [all_outputs]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The platform prices clock wires at 51 ohm/um; the tree runs on M4 to M7, at about 20.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- grade steps
# Steps named in cts_gate_steps run before the trunk is built, none in A.
if {[info exists cts_gate_steps]} {
    foreach step $cts_gate_steps { source $step }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- SRAM clock pins
# The SRAM clock pins leave the tree while it is built and join its leaves afterwards,
# so that they take the latency of the flops next to them.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            lappend sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}

# Flops clocked straight from the port, before any gate: their leaves take the SRAMs.
set clock_net [[$block findBTerm clk] getNet]
set free_flops {}
foreach iterm [$clock_net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { lappend free_flops [[$iterm getInst] getName] }
}

# ---------------------------------------------------------------- trunk
# Two buffers, one at the southwest clock pin and one at the die centre, routed on
# M6 and M7 wide and at double spacing. The first one stands at the pin, so that the
# tree builder sees no long port wire. The builder buffers the long leg between them
# itself.
# The width table of M6 and M7 has no width between 0.032 and 0.16 um, so twice
# the least width cannot be drawn: the router tapered such wires to the minimum.
create_ndr -name clock_trunk -width [list M6 $trunk_width M7 $trunk_width] -spacing {M6 *2 M7 *2}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set pin_x    [expr {[lindex [[$block findBTerm clk] getFirstPinLocation] 1] / double($dbu)}]
set trunk_points [list \
    [list [expr {$pin_x + 1.0}] [expr {[$core yMin] / double($dbu) + 1.0}]] \
    [list $centre_x $centre_y]]

set loads [$clock_net getITerms]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set net $clock_net
set trunk_nets [list [$clock_net getName]]
set index 0
foreach point $trunk_points {
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$index]
    $buffer setLocation [expr {int([lindex $point 0] * $dbu)}] [expr {int([lindex $point 1] * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    # Nets take their own names, because a netlist reader refuses a net and a
    # cell of the same name.
    set net [odb::dbNet_create $block clock_trunk_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend trunk_nets [$net getName]
    incr index
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
foreach name [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr clock_trunk -net $name
}
set upper_clock_nets [lrange $trunk_nets 0 end-1]
if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
    source $::env(TRUNK_ROUTING_TCL)
}
detailed_placement
for {set index 0} {$index < [llength $trunk_points]} {incr index} {
    [$block findInst clock_trunk_$index] setPlacementStatus FIRM
}

# ---------------------------------------------------------------- trees
# Built from the clock sources, so that the branches behind the clock gates are
# balanced against the free ones; the trunk buffers are kept as they stand.
# The hook bounds the skew with the router's own option. Without it the builder
# has no skew limit.
unset_dont_use $clock_buffers
if {[info exists ::env(CLOCK_TREE_TCL)]} {
    source $::env(CLOCK_TREE_TCL)
} else {
    clock_tree_synthesis -root_buf $trunk_buffer -buf_list $clock_buffers -sink_clustering_size 24
}
set_dont_use $dont_use_cells

# ---------------------------------------------------------------- serial leaf stages
# The builder leaves some leaf buffers as the only load of another buffer of its
# own, a stage more than their neighbours with no wire to drive between the two.
# Run r12c had its latest clock pin behind such a pair. The upper buffer is taken
# out and the leaf joins the net that fed it.
set serial_pairs {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getITerms]] != 2 || [llength [$input getBTerms]]} continue
    foreach iterm [$input getITerms] {
        set upper [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match clkbuf_* [$upper getName]]} {
            lappend serial_pairs [list $inst $upper $input]
        }
    }
}
foreach pair $serial_pairs {
    lassign $pair leaf upper input
    set above [[$upper findITerm A] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $above
    odb::dbInst_destroy $upper
    odb::dbNet_destroy $input
}
puts "serial leaf stages taken out: [llength $serial_pairs]"

# ---------------------------------------------------------------- root buffer at the port
# The builder puts its root buffer on the port's net, beside the first trunk
# buffer at the pin, and that stage of about 23 ps delays every sink. The trunk
# buffer takes the port again.
set port_net [[$block findBTerm clk] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] == 1} {
    set root [[lindex $port_loads 0] getInst]
    set root_output [[$root findITerm Y] getNet]
    set root_loads [lmap iterm [$root_output getITerms] { if {[$iterm getInst] eq $root} continue; set iterm }]
    if {[string match clkbuf_* [$root getName]] && [llength $root_loads] == 1
        && [[[lindex $root_loads 0] getInst] getName] eq "clock_trunk_0"} {
        set root_name [$root getName]
        [lindex $root_loads 0] disconnect
        odb::dbInst_destroy $root
        odb::dbNet_destroy $root_output
        [[$block findInst clock_trunk_0] findITerm A] connect $port_net
        puts "root buffer at the port taken out: $root_name"
    }
}

# ---------------------------------------------------------------- SRAM clock pins on leaves
# Each SRAM clock pin gets a buffer of its own, fed from the same net as the nearest
# leaf buffer of the free flops, so it sits at leaf level. The pin takes 25 fF, so
# that buffer is stronger than the leaves. It stands beside that leaf buffer and drives
# the wire to the macro itself: placed at the macro, it left that wire on the leaf
# level's net, whose slew then reached 156 ps. Each buffer already on a leaf-level
# net counts as 15 um more distance, because the ten pins of the northeast macros
# on one such net loaded it so much that they arrived 55 ps after the earliest flops.
set leaves {}
foreach name $free_flops {
    set leaf [[[$block findInst $name] findITerm CLK] getNet]
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        if {$input ne "NULL"} { dict set leaves [$driver getName] [list [$driver getLocation] [$input getNet] [$driver getMaster]] }
    }
}

# A pin farther than sram_clock_reach from its leaf gets a second buffer beside the
# macro, so that the long wire carries one buffer input and the pin a short wire.
# With one buffer, the pin of the low patch queue, 58 um away, saw 131 ps of slew
# at SS, over the 100 ps limit of stepping B, which cannot change the tree.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set near_master   [[ord::get_db] findMaster $sram_near_buffer]
set index 0
set far_pins 0
set middle_pins 0
set far_nets {}
set taken [dict create]
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set distance 1e30
    dict for {name leaf} $leaves {
        lassign $leaf place parent
        set crowd [expr {[dict exists $taken [$parent getName]] ? [dict get $taken [$parent getName]] : 0}]
        lassign $place leaf_x leaf_y
        set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y) + 15.0 * $dbu * $crowd}]
        if {$gap < $distance} { set best $name; set distance $gap }
    }
    lassign [dict get $leaves $best] place parent master
    dict incr taken [$parent getName]
    lassign $place leaf_x leaf_y
    set far [expr {abs($leaf_x - $x) + abs($leaf_y - $y) > $sram_clock_reach * $dbu}]

    # A far pin's two buffers start one tree level higher, beside the driver of
    # the leaf-level net, so that the pin keeps the stage count of the flops.
    # Where the wire from there to the macro is longer than sram_clock_far_reach,
    # the buffers start one level higher again, and a third buffer halfway down
    # the wire keeps the stage count.
    set levels_up [expr {$far ? 1 : 0}]
    for {set level 0} {$level < $levels_up} {incr level} {
        foreach other [$parent getITerms] {
            if {![$other isOutputSignal]} continue
            set upper [[$other getInst] findITerm A]
            if {$upper ne "NULL" && [$upper getNet] ne "NULL"} {
                set place  [[$other getInst] getLocation]
                set parent [$upper getNet]
            }
        }
        lassign $place place_x place_y
        if {$levels_up == 1 && abs($place_x - $x) + abs($place_y - $y) > $sram_clock_far_reach * $dbu} {
            set levels_up 2
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_$index]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block sram_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {$far} {
        set near_x [expr {int($x - ($macro_halo + 2.0) * $dbu)}]
        if {$levels_up == 2} {
            lassign $place place_x place_y
            set middle [odb::dbInst_create $block $buffer_master sram_clock_middle_$index]
            $middle setLocation [expr {($place_x + $near_x) / 2}] [expr {($place_y + $y) / 2}]
            $middle setPlacementStatus PLACED
            [$middle findITerm A] connect $net
            lappend far_nets [$net getName]
            set net [odb::dbNet_create $block sram_clock_middle_net_$index]
            $net setSigType CLOCK
            [$middle findITerm Y] connect $net
            incr middle_pins
        }
        set near [odb::dbInst_create $block $near_master sram_clock_near_$index]
        $near setLocation $near_x $y
        $near setPlacementStatus PLACED
        [$near findITerm A] connect $net
        lappend far_nets [$net getName]
        set net [odb::dbNet_create $block sram_clock_near_net_$index]
        $net setSigType CLOCK
        [$near findITerm Y] connect $net
        incr far_pins
    }
    $iterm connect $net
    incr index
}
puts "SRAM clock pins: [llength $sram_clock_pins] on [dict size $leaves] leaf buffers, $far_pins with a buffer at the macro, $middle_pins of them with one halfway"
detailed_placement

# The long wires of the far pins, up to 174 um in run r29, where the read clock
# of tape bank 6 came 10 ps after every flop at 352.9 ps, over the 350 ps cap,
# take the trunk's rule and layers.
foreach name $far_nets {
    assign_ndr -ndr clock_trunk -net $name
}
set upper_clock_nets $far_nets
if {[llength $far_nets] && [info exists ::env(TRUNK_ROUTING_TCL)]} {
    source $::env(TRUNK_ROUTING_TCL)
}

# ---------------------------------------------------------------- timing after the tree
# Port budgets now count from the mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc
set_load $shift_output_load [all_outputs]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- late clock sinks
# A grade may name a clock arrival (cts_late_sink_arrival, in ps of this stage's
# timer, derates included) above which the clock buffers and gates on a sink's
# path are sized up one step (cts_late_sink_sizes) and a padding buffer there is
# taken out, in rounds (cts_late_sink_rounds), where no sink below the cell lies
# within cts_early_sink_margin of the earliest sink. The builder balances the
# branches behind the clock gates coarsely: in release run r32 the grade's
# latest pins, 361.7 ps against the 350 ps insertion cap, lay behind a BUFx4
# leaf of eight gates (55 ps) and a BUFx4 leaf of 14 flops (48 ps) behind a
# staging gate. SRAM clock pins count as sinks too.
if {[info exists cts_late_sink_arrival]} {
    set next_size [dict create]
    foreach {from to} $cts_late_sink_sizes {
        foreach flavor {L SL} { dict set next_size ${from}_ASAP7_75t_$flavor ${to}_ASAP7_75t_$flavor }
    }
    set clock_sinks {}
    foreach pin [all_registers -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
        lappend clock_sinks $pin
    }
    set sink_names [dict create]
    foreach pin $clock_sinks { dict set sink_names [get_full_name $pin] 1 }
    foreach iterm $sram_clock_pins {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] && ![dict exists $sink_names [get_full_name $pin]]} { lappend clock_sinks $pin }
    }
    # The cells of the tree above a cell, nearest first, up to the port.
    proc tree_above {cell} {
        global tree_cache
        if {[dict exists $tree_cache $cell]} { return [dict get $tree_cache $cell] }
        set input [get_pins -quiet $cell/A]
        if {![llength $input]} { set input [get_pins -quiet $cell/CLK] }
        set above {}
        if {[llength $input]} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
            if {[llength $driver]} {
                set upper [get_full_name [get_cells -of_objects $driver]]
                set above [concat [list $upper] [tree_above $upper]]
            }
        }
        dict set tree_cache $cell $above
        return $above
    }
    # The net at a tree cell's clock input, and the nets among those of the
    # given cells where an input pin switches slower than a limit.
    proc input_pin {cell} {
        set input [get_pins -quiet $cell/A]
        if {![llength $input]} { set input [get_pins -quiet $cell/CLK] }
        return $input
    }
    proc input_net {cell} {
        set input [input_pin $cell]
        if {![llength $input]} { return {} }
        return [get_full_name [get_nets -of_objects $input]]
    }
    proc slow_input_nets {cells limit} {
        set slow {}
        foreach cell $cells {
            set input [input_pin $cell]
            if {![llength $input]} continue
            set net [get_nets -of_objects $input]
            if {[get_full_name $net] in $slow} continue
            foreach load [get_pins -of_objects $net -filter "direction==input"] {
                if {[get_property $load slew_max] > $limit} { lappend slow [get_full_name $net]; break }
            }
        }
        return $slow
    }
    # A tree buffer's net of four or more loads is split in two across its
    # wider extent, and the far half is driven by a copy of the buffer placed
    # at the middle of that half. A net is split once.
    proc split_clock_net {block name} {
        set net [$block findNet $name]
        if {$net eq "NULL" || [string match *_split $name]} { return 0 }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
        }
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $loads] < 4} { return 0 }
        if {[$block findInst [$driver getName]_split] ne "NULL" || [$block findNet ${name}_split] ne "NULL"} { return 0 }
        set places {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend places [list $iterm $x $y]
        }
        set xs [lmap place $places { lindex $place 1 }]
        set ys [lmap place $places { lindex $place 2 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set places [lsort -integer -index $axis $places]
        set far [lrange $places [expr {[llength $places] / 2}] end]
        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
        set sum_x 0
        set sum_y 0
        foreach place $far { incr sum_x [lindex $place 1]; incr sum_y [lindex $place 2] }
        $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        set copy_net [odb::dbNet_create $block ${name}_split]
        $copy_net setSigType CLOCK
        [$copy findITerm Y] connect $copy_net
        foreach place $far {
            set iterm [lindex $place 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        return 1
    }
    set frozen [dict create]
    for {set round 1} {$round <= $cts_late_sink_rounds} {incr round} {
        # Each tree cell's earliest sink. A cell may change only where that
        # sink stays clear of the earliest of all by cts_early_sink_margin, so
        # that the skew does not grow from below.
        set tree_cache [dict create]
        set arrival [dict create]
        set earliest [dict create]
        set least 1e30
        foreach pin $clock_sinks {
            set time [get_property $pin arrival_max_rise]
            set least [expr {min($least, $time)}]
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            if {![llength $driver]} continue
            set cell [get_full_name [get_cells -of_objects $driver]]
            dict set arrival $pin [list $time [concat [list $cell] [tree_above $cell]]]
            foreach upper [concat [list $cell] [tree_above $cell]] {
                if {![dict exists $earliest $upper] || [dict get $earliest $upper] > $time} { dict set earliest $upper $time }
            }
        }
        set floor [expr {$least + $cts_early_sink_margin}]
        set late 0
        set sized [dict create]
        set removed [dict create]
        dict for {pin entry} $arrival {
            lassign $entry time path
            if {$time <= $cts_late_sink_arrival} continue
            incr late
            # The first buffer of the tree's own that drives a single load is
            # taken out, since the builder adds such buffers as padding. Other
            # buffers are sized up one step.
            set padding_found 0
            foreach cell $path {
                if {[dict get $earliest $cell] < $floor} break
                set master [get_property [get_cells $cell] ref_name]
                set output [get_pins -quiet $cell/Y]
                set single [expr {[llength $output] && [llength [get_pins -of_objects [get_nets -of_objects $output]]] == 2}]
                if {!$padding_found && $single && [string match clkbuf_* $cell] && [string match BUF* $master]} {
                    dict set removed $cell 1
                    set padding_found 1
                } elseif {[dict exists $next_size $master] && ![dict exists $removed $cell] && ![dict exists $frozen $cell]} {
                    dict set sized $cell [dict get $next_size $master]
                }
            }
        }
        puts [format "late clock sinks, round %d: %d sinks over %.1f ps, earliest %.1f ps, %d clock buffers sized up, %d taken out" \
                  $round $late $cts_late_sink_arrival $least [dict size $sized] [dict size $removed]]
        if {$late == 0 || [dict size $sized] + [dict size $removed] == 0} break
        set old_master [dict create]
        dict for {name master} $sized {
            if {[dict exists $removed $name]} continue
            set inst [$block findInst $name]
            dict set old_master $name [[$inst getMaster] getName]
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        dict for {name unused} $removed {
            set inst [$block findInst $name]
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] eq $inst} continue
                $iterm disconnect
                $iterm connect $input
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
        estimate_parasitics -placement
        # A larger cell loads the net above it. Where a pin of that net now
        # switches slower than cts_late_sink_slew (ps, this stage's estimate),
        # the net's loads are split between its buffer and a copy of it, and
        # where that is not enough the round's sizes on the net are taken back
        # and kept from later rounds.
        if {[info exists cts_late_sink_slew]} {
            set over_nets [slow_input_nets [dict keys $old_master] $cts_late_sink_slew]
            set split 0
            foreach name $over_nets {
                if {[split_clock_net $block $name]} { incr split }
            }
            if {$split} {
                estimate_parasitics -placement
                set over_nets [slow_input_nets [dict keys $old_master] $cts_late_sink_slew]
            }
            set reverted 0
            dict for {name master} $old_master {
                if {[input_net $name] ni $over_nets} continue
                [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
                dict set frozen $name 1
                incr reverted
            }
            if {$reverted} { estimate_parasitics -placement }
            puts [format "late clock sinks, round %d: %d nets split, %d sizes taken back on %d nets over %.1f ps" \
                      $round $split $reverted [llength $over_nets] $cts_late_sink_slew]
        }
    }

    # A clock gate whose sinks stay late after sizing is moved one level up the
    # tree, onto the input net of the buffer that drives it, where its earliest
    # sink then stays cts_late_gate_margin clear of the earliest sink. The builder hangs gates of 60 to 130
    # flops at the same level as single flops and then adds a buffer level
    # behind them, so the staging and end FIFO gates of release run r36 ended
    # about 30 ps after the mean. Latest gates go first, at most
    # cts_late_gate_net_limit onto one net, and the gates on a net whose pins
    # then switch slower than cts_late_sink_slew go back.
    if {[info exists cts_late_gate_hoist] && $cts_late_gate_hoist} {
        set tree_cache [dict create]
        set earliest [dict create]
        set late_paths {}
        set least 1e30
        foreach pin $clock_sinks {
            set time [get_property $pin arrival_max_rise]
            set least [expr {min($least, $time)}]
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            if {![llength $driver]} continue
            set cell [get_full_name [get_cells -of_objects $driver]]
            set path [concat [list $cell] [tree_above $cell]]
            foreach upper $path {
                if {![dict exists $earliest $upper] || [dict get $earliest $upper] > $time} { dict set earliest $upper $time }
            }
            if {$time > $cts_late_sink_arrival} { lappend late_paths [list $time $path] }
        }
        set floor [expr {$least + $cts_late_gate_margin}]
        set seen [dict create]
        set added [dict create]
        set moves {}
        foreach entry [lsort -real -decreasing -index 0 $late_paths] {
            set gate ""
            foreach cell [lindex $entry 1] {
                if {[string match ICG* [get_property [get_cells $cell] ref_name]]} { set gate $cell; break }
            }
            if {$gate eq "" || [dict exists $seen $gate]} continue
            dict set seen $gate 1
            set clock_pin [get_pins $gate/CLK]
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]]
            set driver_name [get_full_name $driver]
            if {![string match clkbuf_* $driver_name] || ![string match BUF* [get_property $driver ref_name]]} continue
            set stage [expr {[get_property $clock_pin arrival_max_rise] - [get_property [get_pins $driver_name/A] arrival_max_rise]}]
            if {[dict get $earliest $gate] - $stage < $floor} continue
            set upper_net [[[$block findInst $driver_name] findITerm A] getNet]
            set upper_name [$upper_net getName]
            if {[dict exists $added $upper_name] && [dict get $added $upper_name] >= $cts_late_gate_net_limit} continue
            dict incr added $upper_name
            set clock_iterm [[$block findInst $gate] findITerm CLK]
            lappend moves [list $clock_iterm [$clock_iterm getNet] $upper_name]
            $clock_iterm disconnect
            $clock_iterm connect $upper_net
        }
        estimate_parasitics -placement
        set slow {}
        dict for {name count} $added {
            foreach load [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
                if {[get_property $load slew_max] > $cts_late_sink_slew} { lappend slow $name; break }
            }
        }
        set returned 0
        foreach move $moves {
            lassign $move clock_iterm lower_net upper_name
            if {$upper_name ni $slow} continue
            $clock_iterm disconnect
            $clock_iterm connect $lower_net
            incr returned
        }
        if {$returned} { estimate_parasitics -placement }
        puts [format "late clock gates moved one level up: %d of %d, %d of them back on %d slow nets, floor %.1f ps" \
                  [llength $moves] [dict size $seen] $returned [llength $slow] $floor]
    }
    detailed_placement
    estimate_parasitics -placement
}

# The cells that setup repair adds are counted for the stage figures, because a
# placement that ends a few ps short can make this repair buffer and size the
# whole design (run f06). Its buffers are mostly inverter pairs.
proc cell_census {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells [dict create]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        dict set cells [$inst getName] [$master getName]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    return [list $cells $area]
}
lassign [cell_census $block] cells_before area_before

# A grade may cap the cell area that this repair reaches (cts_setup_area_limit).
# A sets none, so that its signed-off layout stays as it is. The cap is given to
# the repair as utilization of the core, which counts the macros and taps too.
if {[info exists cts_setup_area_limit]} {
    set dbu [$block getDbUnitsPerMicron]
    set used_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
    set setup_utilization [expr {100.0 * ($used_area - $area_before + $cts_setup_area_limit) / $core_area}]
    puts [format "setup repair: cell area capped at %.1f um2, %.3f%% of the core" $cts_setup_area_limit $setup_utilization]
    repair_timing -setup -max_utilization $setup_utilization
} elseif {[info exists cts_setup_moves]} {
    repair_timing -setup -sequence $cts_setup_moves
} else {
    repair_timing -setup
}

lassign [cell_census $block] cells_after area_after
set added_cells 0
set added_buffers 0
dict for {name master} $cells_after {
    if {[dict exists $cells_before $name]} continue
    incr added_cells
    if {[string match BUF* $master] || [string match INV* $master]} { incr added_buffers }
}
puts [format "setup repair: %d cells added, %d of them buffers and inverters, cell area %.1f to %.1f um2" \
    $added_cells $added_buffers $area_before $area_after]

# ---------------------------------------------------------------- hold
# One delay cell on every SRAM input: the macros need about 50 ps of hold at every
# corner, which skew must not provide. Tied inputs need none.
unset_dont_use $hold_cells
set delay_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$tied} continue
        insert_buffer -buffer_cell $sram_delay_cell -load_pins [list [$inst getName]/[[$iterm getMTerm] getName]] -buffer_name sram_hold
        incr delay_cells
    }
}
puts "SRAM input delay cells: $delay_cells"
repair_timing -hold -hold_margin $hold_margin

# The shift mode holds scan_en at 1: the chains from QN to SI and the clock gates'
# open arcs are repaired with that case, then the functional case comes back.
# Timing with scan_en left free uses neither case's clock-gate arcs and read hold
# into the SRAMs 18 ps better than the functional mode does.
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
set reports $build_dir/reports
report_cts -out_file $reports/4_cts_tree.rpt
report_clock_skew -scenes SS                              >  $reports/4_cts_clock.rpt
report_clock_skew -scenes FF -hold                        >> $reports/4_cts_clock.rpt
report_clock_latency -scenes SS                           >> $reports/4_cts_clock.rpt
report_worst_slack -max                                   >  $reports/4_cts_timing.rpt
report_tns                                                >> $reports/4_cts_timing.rpt
report_checks -path_delay min -scenes SS -format slack_only >> $reports/4_cts_timing.rpt
report_checks -path_delay min -scenes FF -format slack_only >> $reports/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $reports/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 5         >> $reports/4_cts_timing.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
set_case_analysis 0 [get_ports scan_en]

write_metrics 4_cts [list setup_repair_buffers $added_buffers setup_repair_area [format %.1f [expr {$area_after - $area_before}]]]
write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
