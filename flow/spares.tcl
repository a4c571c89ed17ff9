# ============================================================================
# spares.tcl : spare cell clusters over the placed logic
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/metrics.tcl

read_db $build_dir/3_1_global.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- tiles
set columns [expr {int(ceil([$core dx] / double($spare_pitch * $dbu)))}]
set rows    [expr {int(ceil([$core dy] / double($spare_pitch * $dbu)))}]
set tile_width  [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($rows)}]

# Placed cells by tile as {x y weighted_area}, taps and macros aside
set tiles [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
    set row    [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_height))}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match $spare_register_pattern [$inst getName]]} {
        set area [expr {$area * $spare_register_weight}]
    }
    dict lappend tiles "$column $row" [list $x $y $area]
}

# ---------------------------------------------------------------- cluster sites
# A tile with n clusters is cut into n slices of equal weighted area from west
# to east. Each cluster goes to the placed cell nearest the centroid of its
# slice, so that it starts on rows that hold logic.
set sites {}
set clusters_in_tile [dict create]
dict for {tile cells} $tiles {
    lassign $tile column row
    set total 0.0
    foreach cell $cells { set total [expr {$total + [lindex $cell 2]}] }
    set count [expr {int(ceil($total / $spare_share))}]
    set cells [lsort -integer -index 0 $cells]
    set slice {}
    set sum 0.0
    set index 0
    set taken 0
    foreach cell $cells {
        lappend slice $cell
        incr taken
        set sum [expr {$sum + [lindex $cell 2]}]
        if {$sum < ($index + 1) * $total / $count - 1e-6 && $taken < [llength $cells]} continue
        set cx 0.0
        set cy 0.0
        set weight 0.0
        foreach member $slice {
            lassign $member x y area
            set cx [expr {$cx + $x * $area}]
            set cy [expr {$cy + $y * $area}]
            set weight [expr {$weight + $area}]
        }
        set cx [expr {$cx / $weight}]
        set cy [expr {$cy / $weight}]
        set best ""
        set best_distance 1e30
        foreach member $slice {
            lassign $member x y
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $x $y]
            }
        }
        lappend sites [list "c${column}_${row}_$index" {*}$best]
        incr index
        set slice {}
    }
    dict set clusters_in_tile $tile $index
}

# ---------------------------------------------------------------- reach
# Later stages place cells where global placement left none, such as port and
# repair buffers in the router gap and delay cells in the pin channels, so the
# reach is held over the free rows and not only over the cells of this stage.
# The rows are sampled every fourth row and every 1.08 um. While a sample lies
# farther than the cover distance from every site, a site is added at the
# sample outside every placement blockage that lies nearest to it, or at the
# sample itself where no such sample lies within the cover distance.
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage isSoft]} { lappend soft $corners } else { lappend hard $corners }
}
proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}
set row_step [expr {round($row_height * $dbu)}]
set step     [expr {4 * $row_step}]
set samples {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] - [$core yMin]) % $step != 0} continue
    set y [expr {[$box yMin] + $row_step / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        if {[inside $x $y $hard]} continue
        lappend samples [list $x $y [expr {![inside $x $y $soft]}]]
    }
}

set nearest [lrepeat [llength $samples] 1e30]
set cover [expr {$spare_cover * $dbu}]
set new_sites $sites
while {[llength $new_sites]} {
    set farthest 0.0
    set updated {}
    foreach sample $samples distance $nearest {
        lassign $sample x y
        foreach site $new_sites {
            set distance [expr {min($distance, hypot($x - [lindex $site 1], $y - [lindex $site 2]))}]
        }
        lappend updated $distance
        if {$distance > $farthest} {
            set farthest $distance
            set far_sample $sample
        }
    }
    set nearest $updated
    set new_sites {}
    if {$farthest <= $cover} break

    lassign $far_sample fx fy
    set best_distance 1e30
    foreach sample $samples {
        lassign $sample x y open
        set distance [expr {hypot($x - $fx, $y - $fy)}]
        if {$open && $distance < $best_distance} {
            set best_distance $distance
            lassign $sample sx sy
        }
    }
    if {$best_distance > $cover} {
        set sx $fx
        set sy $fy
    }
    set column [expr {min($columns - 1, int(($sx - [$core xMin]) / $tile_width))}]
    set row    [expr {min($rows - 1, int(($sy - [$core yMin]) / $tile_height))}]
    set index  [expr {[dict exists $clusters_in_tile "$column $row"] ? [dict get $clusters_in_tile "$column $row"] : 0}]
    dict set clusters_in_tile "$column $row" [expr {$index + 1}]
    set new_sites [list [list "c${column}_${row}_$index" $sx $sy]]
    lappend sites {*}$new_sites
    puts [format "spares: cluster c%d_%d_%d added at (%.2f, %.2f) for the row at (%.2f, %.2f), %.2f um from the nearest" \
        $column $row $index [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] \
        [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}] [expr {$farthest / $dbu}]]
}

# ---------------------------------------------------------------- named clusters
# Sites that the settings name, in um, join those of the tiles and the reach.
foreach {cluster x y} $spare_named_sites {
    lappend sites [list $cluster [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

# ---------------------------------------------------------------- clusters
# The cells of a cluster start side by side on the row of its site, and
# legalization then spreads them over the free sites nearby.
set site_step [expr {round($site_width * $dbu)}]
set width 0
foreach {function name} $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: the kit has no $name" }
    set width [expr {$width + [$master getWidth]}]
}
set spare_area 0.0
foreach site $sites {
    lassign $site cluster x y
    set left [expr {[$core xMin] + ($x - $width / 2 - [$core xMin]) / $site_step * $site_step}]
    set left [expr {max([$core xMin], min($left, [$core xMax] - $width))}]
    set bottom [expr {[$core yMin] + ($y - [$core yMin]) / $row_step * $row_step}]

    set high [odb::dbNet_create $block spare_${cluster}_high]
    set low  [odb::dbNet_create $block spare_${cluster}_low]
    foreach {function name} $spare_cells {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master spare_${cluster}_$function]
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        set left [expr {$left + [$master getWidth]}]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

        # inputs tied
        switch -- $function {
            tiehi { [$inst findITerm H] connect $high }
            tielo { [$inst findITerm L] connect $low }
            default {
                set tie [expr {$function in $spare_high_inputs ? $high : $low}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $tie }
                }
            }
        }
    }
}
global_connect

# ---------------------------------------------------------------- legalize and hold
detailed_placement
check_placement

# The spares are also made FIRM, because dont_touch leaves a cell free to the
# legalizers of later stages and the cells must stay where they were placed.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
set held 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![$inst isDoNotTouch]} { error "spares: [$inst getName] is not kept from optimization" }
    $inst setPlacementStatus FIRM
    incr held
}
puts [format "spares: %d tiles of %.2f by %.2f um, %d clusters, %d cells, %.2f um2" \
    [expr {$columns * $rows}] [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] \
    [llength $sites] $held $spare_area]

estimate_parasitics -placement
write_metrics 3_2_spares
write_db  $build_dir/3_2_spares.odb
write_def $build_dir/3_2_spares.def
write_verilog $build_dir/3_2_spares.v
