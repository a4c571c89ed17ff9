# ============================================================================
# global_place.tcl : global placement and scan stitching
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/metrics.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Timing-driven placement buffers only once the cells have settled, in place.tcl:
# its own repair passes at 30% and 18% overflow buffered for wires that were
# still far from their final length, and added 10% of cell area.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# ---------------------------------------------------------------- region offsets
# A setting region_offsets {NAME {DX DY} ...} in um moves the named regions off
# the place that the rules below give them. Only the spread runs of the grade
# set it, to see how far a small move of a region carries into the layout.
proc region_origin {name x0 y0} {
    global region_offsets dbu
    if {![info exists region_offsets] || ![dict exists $region_offsets $name]} { return [list $x0 $y0] }
    lassign [dict get $region_offsets $name] dx dy
    set x0 [expr {$x0 + int(round($dx * $dbu))}]
    set y0 [expr {$y0 + int(round($dy * $dbu))}]
    puts [format "region %s moved by (%.3f, %.3f) um" $name $dx $dy]
    return [list $x0 $y0]
}

# ---------------------------------------------------------------- document-end FIFO
# The FIFO of document ends is 64 entries of flops with few nets to the rest of
# the drain, so density spreading left it at the west edge, 150 um from the drain
# registers that read it, behind long wires, repair buffers and hold cells. It is
# held in a region centred on those registers and sized for its own cells at the
# placement density, and placed again from there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fifo_cells {}
foreach inst [$block getInsts] {
    if {[string match $end_fifo_pattern [$inst getName]]} { lappend fifo_cells $inst }
}

# The readers are the registers in the FIFO's fan-out cone, found through the
# logic cells behind its outputs.
set front {}
set seen [dict create]
foreach inst $fifo_cells { dict set seen [$inst getName] 1; lappend front $inst }
set reader_x 0.0
set reader_y 0.0
set readers 0
for {set level 0} {$level < $end_fifo_depth && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set cell [$load getInst]
                if {[dict exists $seen [$cell getName]] || ![$load isInputSignal]} continue
                dict set seen [$cell getName] 1
                if {[string match SDF* [[$cell getMaster] getName]]} {
                    set reader_x [expr {$reader_x + [lindex [$cell getLocation] 0]}]
                    set reader_y [expr {$reader_y + [lindex [$cell getLocation] 1]}]
                    incr readers
                } elseif {[[$cell getMaster] getType] eq "CORE"} {
                    lappend next $cell
                }
            }
        }
    }
    set front $next
}
if {![llength $fifo_cells] || !$readers} {
    error "global placement: no end FIFO cells ([llength $fifo_cells]) or readers ($readers)"
}
set fifo_area 0.0
foreach inst $fifo_cells {
    set master [$inst getMaster]
    set fifo_area [expr {$fifo_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set side [expr {int(sqrt($fifo_area * $end_fifo_spread / $place_density) * $dbu)}]
set centre_x [expr {int($reader_x / $readers)}]
set centre_y [expr {int($reader_y / $readers)}]
set core [$block getCoreArea]
set x0 [expr {max([$core xMin], min($centre_x - $side / 2, [$core xMax] - $side))}]
set y0 [expr {max([$core yMin], min($centre_y - $side / 2, [$core yMax] - $side))}]
lassign [region_origin end_fifo $x0 $y0] x0 y0
set region [odb::dbRegion_create $block end_fifo]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]
set group [odb::dbGroup_create $region end_fifo]
foreach inst $fifo_cells { $group addInst $inst }
puts [format "end FIFO: %d cells, %.0f um2, region %.1f um square at (%.1f, %.1f)" [llength $fifo_cells] $fifo_area \
    [expr {$side / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]

# ---------------------------------------------------------------- lane decode
# The class bits of the input head register feed the depth prefix, which timing
# drives south beside stack banks 2 and 3, while their D side comes from the skid
# buffer by the west pins. The class flops of the upper lanes stayed in the west
# strip, 60 um and more from the prefix, and led the worst path into decode_reach.
# These flops, the logic behind them and the depth registers they reach are held
# in a region centred on that logic, so the long wire falls on the one-cell path
# from the skid buffer instead of on the 30-cell one.
set class_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_in\.in_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] && $bit % $lane_bits >= $lane_class_low} {
        lappend class_flops $inst
    }
}
set decode_cells {}
set seen [dict create]
set front $class_flops
foreach inst $class_flops { dict set seen [$inst getName] 1 }
for {set level 0} {$level < $decode_levels && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set cell [$load getInst]
                if {[dict exists $seen [$cell getName]] || ![$load isInputSignal]} continue
                dict set seen [$cell getName] 1
                set master [$cell getMaster]
                if {[$master isBlock] || [$master getType] ne "CORE"} continue
                if {[string match SDF* [$master getName]]} {
                    if {[string match u_depth.* [$cell getName]]} { lappend decode_cells $cell }
                } else {
                    lappend decode_cells $cell
                    lappend next $cell
                }
            }
        }
    }
    set front $next
}
if {[llength $class_flops] != $lane_class_flops || [llength $decode_cells] < $lane_class_flops} {
    error "global placement: [llength $class_flops] lane class flops, [llength $decode_cells] decode cells"
}
set decode_area 0.0
set sum_x 0.0
set sum_y 0.0
foreach inst $decode_cells {
    set master [$inst getMaster]
    set decode_area [expr {$decode_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
foreach inst $class_flops {
    set master [$inst getMaster]
    set decode_area [expr {$decode_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set side [expr {int(sqrt($decode_area * $decode_spread / $place_density) * $dbu)}]
set centre_x [expr {int($sum_x / [llength $decode_cells])}]
set centre_y [expr {int($sum_y / [llength $decode_cells])}]
set x0 [expr {max([$core xMin], min($centre_x - $side / 2, [$core xMax] - $side))}]
set y0 [expr {max([$core yMin], min($centre_y - $side / 2, [$core yMax] - $side))}]
lassign [region_origin lane_decode $x0 $y0] x0 y0
set region [odb::dbRegion_create $block lane_decode]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]
set group [odb::dbGroup_create $region lane_decode]
foreach inst [concat $class_flops $decode_cells] { $group addInst $inst }
puts [format "lane decode: %d class flops, %d cells, %.0f um2, region %.1f um square at (%.1f, %.1f)" \
    [llength $class_flops] [llength $decode_cells] $decode_area [expr {$side / double($dbu)}] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
# ---------------------------------------------------------------- port cones
# Where the settings name ports, the cells that a port drives up to the first
# registers and clock gates, with those registers and gates, are held in one
# region beside the east edge at the mean height of the ports' pins. A grade
# whose port budget leaves little of the period for the cone takes the long
# wire on the register side of the cone, where it has the whole period.
if {[llength $port_cone_ports]} {
    set cone_cells [dict create]
    set pin_y 0.0
    foreach port $port_cone_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "global placement: no port $port" }
        set pin_y [expr {$pin_y + [lindex [$bterm getFirstPinLocation] 2]}]
        set front [list [$bterm getNet]]
        for {set level 0} {$level < $port_cone_levels && [llength $front]} {incr level} {
            set next {}
            foreach net $front {
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    set master [$cell getMaster]
                    if {![$load isInputSignal] || [$master isBlock] || [$master getType] ne "CORE"} continue
                    if {[dict exists $cone_cells [$cell getName]]} continue
                    dict set cone_cells [$cell getName] $cell
                    if {[string match SDF* [$master getName]] || [string match ICG* [$master getName]]} continue
                    foreach iterm [$cell getITerms] {
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
                    }
                }
            }
            set front $next
        }
    }
    set pin_y [expr {$pin_y / [llength $port_cone_ports]}]
    set cone_area 0.0
    dict for {name inst} $cone_cells {
        set master [$inst getMaster]
        set cone_area [expr {$cone_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    if {![dict size $cone_cells]} { error "global placement: the ports $port_cone_ports drive no cells" }
    set side [expr {int(sqrt($cone_area * $port_cone_spread / $place_density) * $dbu)}]
    set x1 [expr {[$core xMax] - int($port_cone_inset * $dbu)}]
    set x0 [expr {max([$core xMin], $x1 - $side)}]
    set y0 [expr {max([$core yMin], min(int($pin_y) - $side / 2, [$core yMax] - $side))}]
    lassign [region_origin port_cone $x0 $y0] moved_x0 y0
    set x1 [expr {$x1 + $moved_x0 - $x0}]
    set x0 $moved_x0
    set region [odb::dbRegion_create $block port_cone]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 [expr {$y0 + $side}]
    set group [odb::dbGroup_create $region port_cone]
    dict for {name inst} $cone_cells { $group addInst $inst }
    puts [format "port cone: %d cells, %.0f um2, region %.1f um square at (%.1f, %.1f)" [dict size $cone_cells] \
        $cone_area [expr {$side / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0

source flow/scan_stitch.tcl

# With the chains in place, every endpoint of the functional mode must be constrained.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks]} {
    error "constraints: the functional mode leaves endpoints or clocks unconstrained"
}

# A quick legalization lets the floorplan checks and the early sign-off read a legal placement.
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/3_1_global_slack.rpt
report_tns               >> $build_dir/reports/3_1_global_slack.rpt

write_metrics 3_1_global
write_db  $build_dir/3_1_global.odb
write_def $build_dir/3_1_global.def
write_verilog $build_dir/3_1_global.v
