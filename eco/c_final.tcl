# ============================================================================
# c_final.tcl : stepping C timing, limits and database
# ============================================================================

set corners {SS FF}
set setup_corner SS
set hold_corner  FF
source flow/settings.tcl
source flow/libraries.tcl
source flow/metrics.tcl
source eco/targets.tcl
source eco/wires.tcl
set reports $build_dir/reports

# ---------------------------------------------------------------- routed layout
# The spliced DEF holds the wires of B on every held net, so it is read as it
# stands and becomes the C DEF unchanged.
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
}
read_def $build_dir/eco_spliced.def
set block [ord::get_db_block]
source eco/scenes.tcl
source eco/timing.tcl
source $build_dir/eco_c_state.tcl

set changed [dict create]
set stream [open $reports/eco_c_nets.txt]
while {[gets $stream name] >= 0} {
    if {$name ne ""} { dict set changed $name 1 }
}
close $stream

proc output_iterm {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend found $iterm }
    }
    return $found
}

# ---------------------------------------------------------------- C timing
signoff_parasitics $build_dir/eco_final.spef $build_dir/eco_spliced.def $all_scenes
set current_spef $build_dir/eco_final.spef
report_stepping $reports/eco_after.rpt "C database under the B constraints, C parasitics"
set timing [corner_timing final]
append_corner_table $reports/eco_after.rpt $timing
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
source_hooks
set wiring_faults [wiring_faults]

# Slew of the changed nets: every pin of them over 60 ps, worst scene
set slew_floor 60
set out [open $reports/eco_c_slew.rpt w]
puts $out "Pins of the changed nets over $slew_floor ps transition (worst scene)"
set listed 0
foreach {pin slew} [slew_violations $slew_floor] {
    if {[string first / $pin] < 0} continue
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {![dict exists $changed $net]} continue
    puts $out [format "  %-40s %-32s %7.2f ps" $pin $net $slew]
    incr listed
}
puts $out "$listed pins of [dict size $changed] changed nets"
close $out

# Worst slack of the paths through each changed gate, at each corner over both modes.
proc through_slack {pin delay corner} {
    global mode_scenes
    set scenes [lsearch -all -inline [concat {*}[dict values $mode_scenes]] *$corner]
    set worst ""
    foreach path [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $scenes -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
set out [open $reports/eco_c_paths.rpt w]
puts $out "Paths through the changed gates (ps, worst of both modes)"
puts $out [format "%-16s %-28s %-22s %9s %9s %9s %9s" gate spare cell "setup SS" "setup FF" "hold SS" "hold FF"]
set path_faults {}
dict for {name spare} $chosen_spares {
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} { error "eco: no spare $spare in the routed layout" }
    set pin $spare/[[[lindex [output_iterm $inst] 0] getMTerm] getName]
    set row {}
    foreach {delay corner} {max SS max FF min SS min FF} {
        set slack [through_slack $pin $delay $corner]
        lappend row [expr {$slack eq "" ? "-" : [format %.2f $slack]}]
        if {$slack ne "" && $slack < 0} { lappend path_faults "$name $delay $corner $slack" }
    }
    puts $out [format "%-16s %-28s %-22s %9s %9s %9s %9s" $name $spare [[$inst getMaster] getName] {*}$row]
}
close $out
foreach gate_name $enable_gates {
    report_checks -through [get_pins $gate_name/ENA] -path_delay max -scenes $all_scenes >> $reports/eco_c_paths.rpt
}
foreach {name delay} {latency_reset max latency_reset min data_1 max data_1 min} {
    report_checks -through [get_pins [dict get $chosen_spares $name]/*] -path_delay $delay -scenes $all_scenes \
        >> $reports/eco_c_paths.rpt
}

# ---------------------------------------------------------------- C limits
# A C database that misses a limit is kept only as eco_failed.odb.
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
set over [expr {[llength [slew_violations $b_max_slew]] / 2}]
if {$over > 0} { lappend faults "$over pins over $b_max_slew ps transition" }
if {$antennas > 0} { lappend faults "$antennas nets over the antenna rules" }
if {$wiring_faults > $b_wiring_faults} {
    lappend faults "$wiring_faults wiring faults against $b_wiring_faults in B (opens, dead ends, rings)"
}
if {[llength $faults] > 0} {
    write_db $build_dir/eco_failed.odb
    error "eco: the C database misses the B limits: [join $faults {, }]"
}

# ---------------------------------------------------------------- C database
write_db  $build_dir/6_final.odb
file rename -force $build_dir/eco_spliced.def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
file rename -force $build_dir/eco_final.spef $build_dir/6_final.spef
