# ============================================================================
# hold_scan.tcl : B timing of one corner in a session of its own
# ============================================================================

# With several corners loaded, the reference-pin latency of the port delays
# takes the slow corner's value at the fast one too, so a port path at FF reads
# the slow clock arrival and hides its hold miss. Sign-off times one corner at a
# time; this session does the same for the ECO. It writes the worst setup and
# hold slack of each scene, and each endpoint under the hold target:
#   scene MODE SCENE SETUP_PS HOLD_PS
#   hold  MODE SCENE ENDPOINT SLACK_PS

set corners [list $::env(SCAN_CORNER)]
source flow/settings.tcl
source flow/libraries.tcl

set hold_target $::env(SCAN_HOLD_TARGET)
read_db $::env(SCAN_DB)
source eco/scenes.tcl
foreach scene $all_scenes {
    read_spef -corner $scene $::env(SCAN_SPEF)
}

set out [open $::env(SCAN_OUT).part w]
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
close $out
file rename -force $::env(SCAN_OUT).part $::env(SCAN_OUT)
