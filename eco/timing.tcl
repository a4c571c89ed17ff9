# ============================================================================
# timing.tcl : slew and timing reports shared by the ECOs
# ============================================================================

# The caller sets reports, build_dir, corners, b_max_slew, hold_target and
# current_spef, and has read the scenes of eco/scenes.tcl.

# Pins over a slew limit, from the violator report under a temporary limit.
# scan_en is freed from its case analysis in both modes here, because sign-off
# checks the slew of its buffer tree although the tree is constant in either mode.
proc slew_violations {limit} {
    global reports b_max_slew all_scenes
    foreach mode {func shift} {
        set_mode $mode
        set_max_transition $limit [current_design]
        unset_case_analysis [get_ports scan_en]
    }
    set file $reports/eco_slew.rpt
    report_check_types -max_slew -violators -no_line_splits -scenes $all_scenes > $file
    set count [sta::max_slew_violation_count]
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        set_case_analysis $value [get_ports scan_en]
        set_max_transition $b_max_slew [current_design]
    }
    set_mode func
    return [read_slew_report $file $count]
}

# Every line of the report must be read, and the pins read must be those that
# the timer counts: a report in another format stops the ECO instead of passing.
proc read_slew_report {file count} {
    if {[catch {open $file} stream]} { error "eco: cannot read the slew report: $stream" }
    set pins {}
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        if {[string trim $line] in {"" "max slew"} || [regexp {^-+$} $line]
            || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
        if {![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)$} $line -> pin slew]} {
            close $stream
            error "eco: $file:$number: cannot read '$line'"
        }
        lappend pins $pin $slew
    }
    close $stream
    if {[llength $pins] / 2 != $count} {
        error "eco: $file lists [expr {[llength $pins] / 2}] pins over the slew limit, the timer counts $count"
    }
    return $pins
}

# One corner in a session of its own (eco/hold_scan.tcl), on the database last
# written to eco_scan.odb and the parasitics last read. With both corners in
# this session, the reference-pin latency of the port delays takes the slow
# value at FF as well, which hid a port hold miss of 0.13 ps at sign-off in run
# r13. Hold endpoints, their chains, the setup slack of the chain pins and the
# final check therefore come from these sessions, as sign-off times one corner
# at a time. Returns the file that the session wrote.
proc corner_session {corner task tag {pins {}}} {
    global build_dir reports hold_target current_spef
    if {![info exists ::env(ECO_SESSION)]} { error "eco: ECO_SESSION names no command for the corner sessions" }
    set file $reports/eco_${task}_${tag}_$corner.txt
    file delete $file
    set list [open $file.pins w]
    foreach pin $pins { puts $list $pin }
    close $list
    set ::env(SCAN_TASK)        $task
    set ::env(SCAN_CORNER)      $corner
    set ::env(SCAN_DB)          $build_dir/eco_scan.odb
    set ::env(SCAN_SPEF)        $current_spef
    set ::env(SCAN_OUT)         $file
    set ::env(SCAN_PINS)        $file.pins
    set ::env(SCAN_HOLD_TARGET) $hold_target
    if {[catch {exec {*}$::env(ECO_SESSION) eco/hold_scan.tcl > $reports/eco_${task}_${tag}_$corner.log 2>@1} message]} {
        error "eco: the $corner $task session failed ($message), see $reports/eco_${task}_${tag}_$corner.log"
    }
    if {![file exists $file]} { error "eco: the $corner $task session wrote no $file" }
    return $file
}

# Setup and hold of each corner on the database as it stands. Returns a dict of
# scenes {mode scene setup hold} and of endpoints {pin slack}, the least slack
# over the scenes.
proc corner_timing {tag} {
    global build_dir corners
    write_db $build_dir/eco_scan.odb
    set scenes {}
    set endpoints [dict create]
    foreach corner $corners {
        set file [corner_session $corner timing $tag]
        set stream [open $file]
        set number 0
        set scene_lines 0
        while {[gets $stream line] >= 0} {
            incr number
            if {[regexp {^scene (func|shift) (\S+) (-?[\d.]+) (-?[\d.]+)$} $line -> mode scene setup hold]} {
                lappend scenes [list $mode $scene $setup $hold]
                incr scene_lines
            } elseif {[regexp {^hold (func|shift) (\S+) (\S+) (-?[\d.]+)$} $line -> mode scene pin slack]} {
                if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
                    dict set endpoints $pin $slack
                }
            } else {
                close $stream
                error "eco: $file:$number: cannot read '$line'"
            }
        }
        close $stream
        if {$scene_lines != 2} { error "eco: $file gives $scene_lines scenes, not the 2 modes of $corner" }
    }
    file delete $build_dir/eco_scan.odb
    return [dict create scenes $scenes endpoints $endpoints]
}

# Endpoints of the corner sessions under the hold target. Ports are left to
# their outside driver or load by the repair, so only a port under 0 ps counts,
# and that one already fails the scene check. The budget stops within 0.01 ps.
proc hold_target_faults {timing target} {
    set under 0
    dict for {pin slack} [dict get $timing endpoints] {
        if {[string first / $pin] < 0 || $slack >= $target - 0.01} continue
        if {$under == 0 || $slack < $worst} { lassign [list $slack $pin] worst worst_pin }
        incr under
    }
    if {$under == 0} { return {} }
    return [list [format "%d endpoints under the %s ps hold target in their own sessions, worst %.2f ps at %s" \
                      $under $target $worst $worst_pin]]
}

proc append_corner_table {file timing} {
    global hold_target
    set out [open $file a]
    puts $out "\nEach corner in a session of its own (hold endpoints under $hold_target ps: [dict size [dict get $timing endpoints]])"
    puts $out [format "%-6s %-9s %10s %10s" mode scene "setup ps" "hold ps"]
    foreach scene [dict get $timing scenes] {
        puts $out [format "%-6s %-9s %10.2f %10.2f" {*}$scene]
    }
    dict for {pin slack} [dict get $timing endpoints] {
        puts $out [format "  %-70s %7.2f ps" $pin $slack]
    }
    close $out
}

proc report_stepping {file title} {
    global b_max_slew mode_scenes all_scenes
    set out [open $file w]
    puts $out $title
    puts $out [format "%-6s %-9s %10s %10s %14s" mode scene "setup ps" "hold ps" "hold ends < 0"]
    dict for {mode scenes} $mode_scenes {
        foreach scene $scenes {
            puts $out [format "%-6s %-9s %10.2f %10.2f %14d" $mode $scene [worst_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [dict size [hold_endpoints [list $scene] 0]]]
        }
    }
    puts $out [format "setup TNS %.2f ps" [total_negative_slack -max]]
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
    foreach {pin slew} [lrange $pins 0 39] {
        puts $out [format "  %-60s %7.2f ps" $pin $slew]
    }
    close $out
    report_checks -path_delay max -scenes $all_scenes -group_path_count 5 -format end >> $file
    report_checks -path_delay max -scenes $all_scenes -fields {slew capacitance fanout} >> $file
    report_checks -path_delay min -scenes $all_scenes -group_path_count 5 -format end >> $file
}
