# ============================================================================
# hold_scan.tcl : B timing of one corner in a session of its own
# ============================================================================

# With several corners loaded, the reference-pin latency of the port delays
# takes the slow corner's value at the fast one too, so a port path at FF reads
# the slow clock arrival and hides its hold miss. Sign-off times one corner at a
# time; this session does the same for the ECO. SCAN_TASK picks the output:
#   timing  scene MODE SCENE SETUP_PS HOLD_PS
#           hold  MODE SCENE ENDPOINT SLACK_PS
#   chains  endpoint, chain and edge lines of the hold budget, for the
#           endpoints of SCAN_PINS ("PIN SLACK_PS" a line)
#   setup   setup lines of the hold budget, and a fanout line giving the
#           pins of SCAN_PINS in the fan-out cone of each

set corners [list $::env(SCAN_CORNER)]
source flow/settings.tcl
source flow/libraries.tcl

set hold_target $::env(SCAN_HOLD_TARGET)
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
source eco/scenes.tcl
foreach scene $all_scenes {
    read_spef -corner $scene $::env(SCAN_SPEF)
}

proc read_pins {} {
    set pins {}
    if {[catch {open $::env(SCAN_PINS)} stream]} { error "hold_scan: cannot read the pin list: $stream" }
    while {[gets $stream line] >= 0} {
        if {[llength $line] < 1 || [get_pins -quiet [lindex $line 0]] eq ""} {
            close $stream
            error "hold_scan: $::env(SCAN_PINS): no pin '$line'"
        }
        lappend pins $line
    }
    close $stream
    return $pins
}

set out [open $::env(SCAN_OUT).part w]
switch $::env(SCAN_TASK) {
    timing {
        dict for {mode scenes} $mode_scenes {
            foreach scene $scenes {
                set setup [worst_slack -max -scene $scene]
                set hold  [worst_slack -min -scene $scene]
                if {![string is double -strict $setup] || ![string is double -strict $hold]
                    || abs($setup) > 1e9 || abs($hold) > 1e9} {
                    error "hold_scan: scene $scene of mode $mode has no timed path"
                }
                puts $out [format "scene %s %s %.3f %.3f" $mode $scene $setup $hold]
                dict for {endpoint slack} [hold_endpoints [list $scene] $hold_target] {
                    puts $out [format "hold %s %s %s %.3f" $mode $scene $endpoint $slack]
                }
            }
        }
    }

    chains {
        # Each endpoint is followed back from its pin while exactly one input of
        # the driving gate is under the target in either mode of this corner, so
        # that every pin of the chain carries all the short paths to it.
        set chain_depth 6
        set loop_units  {u_depth.* u_bracket.*}
        foreach line [read_pins] {
            lassign $line endpoint slack
            set loop 0
            foreach pattern $loop_units {
                if {[string match $pattern $endpoint]} { set loop 1 }
            }
            set endpoint_master [[[$block findITerm $endpoint] getInst] getMaster]
            puts $out "endpoint $endpoint $slack $loop [$endpoint_master isBlock]"
            set pin $endpoint
            set depth 0
            set branch 1
            while {1} {
                puts $out "chain $endpoint $pin $depth $branch"
                if {$depth >= $chain_depth} break
                set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
                if {[llength $driver] != 1} break
                set cell [get_cells -of_objects $driver]
                set master [[$block findInst [get_full_name $cell]] getMaster]
                if {[$master isSequential] || [$master isBlock]} break
                set short {}
                foreach input [get_pins -of_objects $cell -filter "direction==input"] {
                    set slack [get_property $input slack_min]
                    if {[string is double -strict $slack] && $slack < $hold_target} { lappend short $input }
                }
                if {[llength $short] != 1} break
                set fanout [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]]
                set next [get_full_name [lindex $short 0]]
                puts $out "edge $next $pin"
                set pin $next
                incr depth
                set branch [expr {$branch && $fanout == 1}]
            }
        }
    }

    setup {
        # Every pin is timed in both modes, whatever mode its endpoint failed hold
        # in, because its delay cell slows both. Two pins on one setup path share
        # its slack, so the budget is also given which pins each pin reaches.
        set pins [lmap line [read_pins] { lindex $line 0 }]
        set listed [dict create]
        foreach pin $pins { dict set listed $pin 1 }
        foreach pin $pins {
            dict for {mode scenes} $mode_scenes {
                set worst none
                foreach path [find_timing_paths -through [get_pins $pin] -path_delay max -scenes $scenes \
                                  -group_path_count 1 -endpoint_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "none" || $slack < $worst} { set worst $slack }
                }
                puts $out "setup $pin $mode $worst"
            }
            set reached {}
            foreach other [get_fanout -from [get_pins $pin] -flat -trace_arcs all] {
                set name [get_full_name $other]
                if {$name ne $pin && [dict exists $listed $name]} { lappend reached $name }
            }
            puts $out "fanout $pin [join [lsort -unique $reached]]"
        }
    }

    default { error "hold_scan: no task '$::env(SCAN_TASK)'" }
}
close $out
file rename -force $::env(SCAN_OUT).part $::env(SCAN_OUT)
