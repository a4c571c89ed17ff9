# ============================================================================
# check_clock.tcl : clock insertion delay and skew after extraction
# ============================================================================

# The limits hold at SS; TT and FF are read for the integration notes.
set corners [expr {[info exists ::env(CHECK_CORNER)] ? [list $::env(CHECK_CORNER)] : {SS}}]
source flow/settings.tcl
source flow/libraries.tcl

set def_file  $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)
set out_file  $::env(CHECK_OUT)

# ---------------------------------------------------------------- design
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

# ---------------------------------------------------------------- parasitics
# A clock net without parasitics times as a bare wire and makes the tree look
# faster than it is, so such nets are counted and fail the check.
set block [ord::get_db_block]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare_clock_nets {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "check_clock: no pin or port $name in the parasitic annotation report" }
    foreach net [get_nets -quiet -of_objects $pin] {
        if {$net in {"" NULL}} continue
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} { lappend bare_clock_nets [get_full_name $net] }
    }
}
if {![regexp {^Found (\d+) } [lindex [split $annotation "\n"] 0] -> listed]} {
    error "check_clock: unread parasitic annotation report"
}

# ---------------------------------------------------------------- sinks
# Every flop clock pin and every SRAM clock pin; the clock gates are part of the tree.
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach port {clk rclk wclk} {
        set pin [get_pins -quiet [$inst getName]/$port]
        if {[llength $pin]} { dict set sinks [get_full_name $pin] $pin }
    }
}

# Late arrival of the rising edge, with the slow corner's derates, in ps.
proc arrivals {sinks clock} {
    set found {}
    dict for {name pin} $sinks {
        if {$clock ni [lmap item [get_property $pin clocks] { get_name $item }]} continue
        dict set found $name [expr {[get_property $pin arrival_max_rise] * 1.0}]
    }
    return $found
}

# ---------------------------------------------------------------- report
set out [open $out_file w]
puts $out "bare_clock_nets [llength $bare_clock_nets] [lrange $bare_clock_nets 0 9]"
foreach clock {clk reg_clk} {
    set found [arrivals $sinks $clock]
    set count [dict size $found]
    if {$count == 0} {
        puts $out "clock $clock sinks 0"
        continue
    }
    set ranked [lsort -real -stride 2 -index 1 $found]
    set values [dict values $found]
    set least  [lindex $ranked 1]
    set most   [lindex $ranked end]
    set mean   [expr {[tcl::mathop::+ {*}$values] / $count}]
    puts $out [format "clock %s sinks %d min %.1f mean %.1f max %.1f skew %.1f" \
                   $clock $count $least $mean $most [expr {$most - $least}]]
    foreach {name time} [lrange $ranked end-9 end] { puts $out [format "late  %s %.1f %s" $clock $time $name] }
    foreach {name time} [lrange $ranked 0 9]       { puts $out [format "early %s %.1f %s" $clock $time $name] }
}

# Nominal figures, for comparison only: the check is made on the derated ones.
unset_timing_derate
foreach clock {clk reg_clk} {
    set values [dict values [arrivals $sinks $clock]]
    if {![llength $values]} continue
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    puts $out [format "nominal %s min %.1f max %.1f skew %.1f" $clock $least $most [expr {$most - $least}]]
}
close $out
