# ============================================================================
# metrics.tcl : stage figures for the run table
# ============================================================================

# Writes reports/STAGE.metrics as name and value lines. Cells and area leave out
# taps, fill and macros; utilization counts cells, taps and macros over the core.
proc write_metrics {stage {extra {}}} {
    global build_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set used_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        set class [$master getType]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set used_area [expr {$used_area + $area}]
        if {[$master isBlock] || $class eq "CORE_WELLTAP"} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
    set file [open $build_dir/reports/$stage.metrics w]
    puts $file "stage $stage"
    puts $file [format "wns %.1f" [worst_slack -max]]
    puts $file [format "tns %.1f" [total_negative_slack -max]]
    puts $file [format "hold_wns %.1f" [worst_slack -min]]
    puts $file "cells $cells"
    puts $file [format "cell_area %.1f" $cell_area]
    puts $file [format "utilization %.1f" [expr {100.0 * $used_area / $core_area}]]
    dict for {name value} $extra { puts $file "$name $value" }
    close $file
}

# ---------------------------------------------------------------- router markers
# Reads a congestion or DRC report of the router into one entry per marker,
# {type sources comment {x0 y0 x1 y1} layer} with the box in um. A line of any
# other form, or a report that ends inside a marker, stops the run, so that a
# report in another format cannot pass as one without markers.
proc read_markers {file} {
    if {[catch {open $file} stream]} { error "markers: cannot read $file: $stream" }
    set number {[-+]?\d+(?:\.\d+)?}
    set corner "\\(\\s*($number),\\s*($number)\\s*\\)"
    set box_line "^\\s+bbox = $corner\\s*-\\s*$corner on Layer (\\S+)\$"
    set markers {}
    set expect type
    set line_number 0
    while {[gets $stream line] >= 0} {
        incr line_number
        set fault ""
        switch -- $expect {
            type {
                if {[string trim $line] eq ""} continue
                if {[regexp {^violation type: (\S.*)$} $line -> type]} {
                    set sources {}
                    set comment ""
                    set marker_line $line_number
                    set expect sources
                } else {
                    set fault "a violation type"
                }
            }
            sources {
                if {[regexp {^\s+srcs:(.*)$} $line -> list]} {
                    set sources [regexp -all -inline {\S+} $list]
                    foreach source $sources {
                        if {![regexp {^(net|inst|iterm|bterm|obstruction):} $source]} {
                            set fault "sources of the known kinds"
                        }
                    }
                    set expect comment
                } else {
                    set fault "the sources"
                }
            }
            comment - box {
                if {$expect eq "comment" && [regexp {^\s+(?:comment|congestion information): (.*)$} $line -> comment]} {
                    set expect box
                } elseif {[regexp $box_line $line -> x0 y0 x1 y1 layer]} {
                    lappend markers [list $type $sources $comment [list $x0 $y0 $x1 $y1] $layer]
                    set expect type
                } else {
                    set fault "a box and layer"
                }
            }
        }
        if {$fault ne ""} {
            close $stream
            error "markers: $file:$line_number: expected $fault, read '$line'"
        }
    }
    close $stream
    if {$expect ne "type"} { error "markers: $file ends inside the marker of line $marker_line" }
    return $markers
}

# Names of the nets among the sources of the markers, each once.
proc marker_nets {markers} {
    set nets [dict create]
    foreach marker $markers {
        foreach source [lindex $marker 1] {
            if {[regexp {^net:(.+)$} $source -> name]} { dict set nets $name 1 }
        }
    }
    return [dict keys $nets]
}

# Markers that the router keeps in the database under a category: DRC after
# detailed routing, Global route after global routing with overflow.
proc router_markers {category} {
    set found [[ord::get_db_block] findMarkerCategory $category]
    if {$found eq "NULL"} { error "markers: the database holds no $category markers" }
    return [$found getMarkerCount]
}

# Markers of a router report, held against the router's own total.
proc count_markers {file total} {
    set count [llength [read_markers $file]]
    if {$count != $total} { error "markers: $file holds $count markers, the router counts $total" }
    return $count
}

# The router can leave markers where new nets reach the SRAM pins, and where
# the wide wires of the far SRAM clock nets turn on M7, whose shapes must be
# rectangles. The signal and clock nets named at the markers lose their wires
# and are routed again, twice at most, and markers that remain stop the stage.
proc reroute_marked {report} {
    set block [ord::get_db_block]
    set violations [count_markers $report [router_markers DRC]]
    for {set retry 1} {$retry <= 3 && $violations > 0} {incr retry} {
        set marked [dict create]
        foreach name [marker_nets [read_markers $report]] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set marked [$net getName] $net
            }
        }
        if {[dict size $marked] == 0} { error "route: $report holds $violations markers but names no routed net" }
        # From the second try on, every signal net of a cell at a marker is
        # routed again too, so that the router can reach the cell's pins
        # another way: a marker between a net and a flop's own pin stayed
        # through two tries of the net alone, and through a try with the
        # flop's nets as well. A marker that names a net alone takes the cells
        # of that net where it joins at most four, so that the last try moves
        # the wire's ends: a spacing marker on the M7 trunk wire of an SRAM
        # clock stayed through three tries of the net alone.
        set cells [dict create]
        if {$retry > 1} {
            foreach marker [read_markers $report] {
                set at_marker {}
                foreach source [lindex $marker 1] {
                    if {[regexp {^inst:(.+)$} $source -> name]} { lappend at_marker $name }
                }
                if {![llength $at_marker]} {
                    foreach source [lindex $marker 1] {
                        if {![regexp {^net:(.+)$} $source -> name]} continue
                        set net [$block findNet $name]
                        if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
                        if {$net eq "NULL" || [llength [$net getITerms]] > 4} continue
                        foreach iterm [$net getITerms] {
                            if {![[[$iterm getInst] getMaster] isBlock]} { lappend at_marker [[$iterm getInst] getName] }
                        }
                    }
                }
                foreach name $at_marker {
                    set inst [$block findInst $name]
                    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
                    if {$inst eq "NULL"} continue
                    dict set cells [$inst getName] $inst
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                            dict set marked [$net getName] $net
                        }
                    }
                }
            }
        }
        puts "route: $violations routing violations, [dict size $marked] nets routed again"
        # Each marked net is connected again, so that the incremental global
        # route plans it afresh rather than keeping the guide that led into the
        # violation, as it did at one flop pin of the grade.
        global_route -start_incremental

        # The last try moves each cell at a marker by one site to a side where
        # the row is free, so that its pins meet the tracks another way, and
        # routes all its nets again. Mirroring the cell in place instead shut
        # in a neighbour's pin.
        if {$retry == 3} {
            set site [[[lindex [$block getRows] 0] getSite] getWidth]
            dict for {name inst} $cells {
                set box [$inst getBBox]
                set moved 0
                foreach shift [list $site [expr {-$site}]] {
                    set x0 [expr {[$box xMin] + $shift}]
                    set x1 [expr {[$box xMax] + $shift}]
                    set free [expr {$x0 >= [[$block getCoreArea] xMin] && $x1 <= [[$block getCoreArea] xMax]}]
                    foreach other [$block getInsts] {
                        if {!$free} break
                        if {$other eq $inst} continue
                        set near [$other getBBox]
                        if {[$near yMin] < [$box yMax] && [$box yMin] < [$near yMax] &&
                            [$near xMin] < $x1 && $x0 < [$near xMax]} { set free 0 }
                    }
                    if {!$free} continue
                    lassign [$inst getLocation] x y
                    $inst setLocation [expr {$x + $shift}] $y
                    puts "route: $name moved by [expr {$shift / double([$block getDbUnitsPerMicron])}] um"
                    set moved 1
                    break
                }
                if {!$moved} { puts "route: $name has no free site beside it" ; continue }
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} { dict set marked [$net getName] $net }
                }
            }

            # A marked net with a wide rule loses it, because a marker on the
            # trunk wire of an SRAM clock stayed at one place through three
            # tries, the last with its driver moved.
            dict for {name net} $marked {
                if {[$net getNonDefaultRule] eq "NULL"} continue
                $net setNonDefaultRule NULL
                puts "route: $name routed again without its non-default rule"
            }
        }
        dict for {name net} $marked {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            set iterm [lindex [$net getITerms] 0]
            if {$iterm ne ""} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 0
        set violations [count_markers $report [router_markers DRC]]
    }
    if {$violations > 0} { error "route: $violations routing violations remain in $report" }
    return $violations
}

# Markers after a routed repair stage. Where its passes routed nothing they
# wrote no report, and the wires are those of the stage before, whose count
# stands in its metrics.
proc routed_markers {report previous} {
    if {[file exists $report]} { return [reroute_marked $report] }
    if {[catch {open $previous} stream]} { error "markers: no report $report and no metrics $previous" }
    set count ""
    while {[gets $stream line] >= 0} { regexp {^drc (\d+)$} $line -> count }
    close $stream
    if {$count eq ""} { error "markers: $previous holds no drc line" }
    if {$count > 0} { error "markers: $previous counts $count routing violations" }
    return 0
}

# ---------------------------------------------------------------- repair without the router's hook
# Runs the repairs given as a script on extracted wires. They run inside an
# incremental global route, and every net whose pins changed master, place or
# orientation loses its wires and is routed again in detail, with the markers
# written to route_drc_report.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                              [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [list [expr {[$net getWire] ne "NULL"}] [lsort $list]]
    }
    return $pins
}

# ---------------------------------------------------------------- sign-off parasitics
# The router's extraction reads more wire capacitance than sign-off, so the
# sessions that repair hold and transition on routed wires take the sign-off
# extraction (flow/extract.tcl) in its place, run on a DEF of the session.
proc signoff_parasitics {spef {def ""} {scenes ""}} {
    global build_dir corners
    if {$scenes eq ""} { set scenes $corners }
    set stem [file rootname $spef]
    set own_def [expr {$def eq ""}]
    if {$own_def} {
        set def $stem.def
        write_def $def
    }
    file delete $spef
    set status [catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef BUILD_DIR=$build_dir \
                           openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl >$stem.log 2>@1} message]
    if {$own_def} { file delete $def }
    if {$status || ![file exists $spef] || [file size $spef] == 0} {
        error "parasitics: the sign-off extraction wrote no $spef (see $stem.log): $message"
    }
    foreach scene $scenes {
        read_spef -corner $scene $spef
    }
}

# Runs the repairs given as a script inside an incremental global route, and
# routes in detail every net whose pins changed master, place or orientation,
# with the markers written to route_drc_report. Returns the nets routed again.
# Only new, resized and moved cells are legalized, and every other cell is
# locked meanwhile. A net counts as changed also where it lost its wires with
# its pins as before, as a hold buffer taken back by the repair leaves it, and
# each changed net is connected again so that the incremental global route
# takes it: two such nets were left open on the first correlated A.
proc reroute_repairs {repairs} {
    global route_drc_report
    set block [ord::get_db_block]
    set before [net_pins]
    set masters [dict create]
    foreach inst [$block getInsts] { dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
    global_route -start_incremental
    uplevel #0 $repairs
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set changed {}
    set rewired 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [lindex $pins 1]} { incr rewired }
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
        lappend changed $net
    }
    global_route -end_incremental
    puts "repair: [llength $changed] nets routed again, $rewired of them with their pins as before"
    if {[llength $changed] > 0} {
        detailed_route -output_drc $route_drc_report -droute_end_iter 64 -verbose 0
    }
    set bare {}
    foreach net $changed {
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend bare [$net getName]
        }
    }
    if {[llength $bare] > 0} { error "repair: [llength $bare] nets routed again have no wires: [lrange $bare 0 4]" }
    return [expr {[llength $changed] - $rewired}]
}

proc repair_and_reroute {repairs} {
    global route_drc_report
    signoff_parasitics [file rootname $route_drc_report].spef
    reroute_repairs $repairs
}

# Repairs on the sign-off parasitics until a round changes no net's pins,
# extracting again after every round, so that the session ends on the
# parasitics of its own final wires. The hold repair strips the wires of the
# nets of each padding that it takes back, so a round that only routes those
# again counts as unchanged. More rounds than signoff_repair_rounds stop the
# stage.
proc signoff_repair {name repairs} {
    global reports signoff_repair_rounds
    set spef $reports/$name.spef
    for {set round 1} {$round <= $signoff_repair_rounds} {incr round} {
        signoff_parasitics $spef
        set changed [reroute_repairs $repairs]
        puts "$name: round $round, $changed nets with new pins"
        if {$changed == 0} { return $round }
    }
    signoff_parasitics $spef
    error "$name: the repair still changed nets after $signoff_repair_rounds rounds"
}
