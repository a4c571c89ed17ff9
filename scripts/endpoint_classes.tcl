# ============================================================================
# endpoint_classes.tcl : failing setup endpoints by class
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(CLASS_ODB)
if {[info exists ::env(CLASS_PROPAGATED)] && $::env(CLASS_PROPAGATED)} { set ::clock_tree_built 1 }
read_sdc $func_sdc
set_load $shift_output_load [all_outputs]
source $platform_dir/setRC.tcl
if {[info exists ::clock_tree_built]} {
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ---------------------------------------------------------------- classes
# The first pattern that matches the endpoint's instance names the class, for
# paths that start at a register. A clock gate's enable fed from an input port
# counts apart, and other paths from ports count as other.
set patterns {
    depth_loop       u_depth.*
    stack_forwarding u_bracket.*
    tape_crossbar    u_tape.*
}
set classes {depth_loop stack_forwarding tape_crossbar gate_enable_port other}
foreach class $classes {
    dict set counts $class 0
    dict set worst  $class ""
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set out [open $::env(CLASS_OUT) w]
foreach path $paths {
    set end    [get_property $path endpoint]
    set start  [get_property $path startpoint]
    set slack  [get_property $path slack]
    set name   [get_full_name $end]
    set inst   [expr {[get_property $end is_port] ? $name : [get_full_name [get_cells -of_objects $end]]}]
    set class  other
    if {![get_property $end is_port] && [string match ICG* [get_property [get_cells -of_objects $end] ref_name]]} {
        if {[get_property $start is_port]} { set class gate_enable_port }
    } elseif {![get_property $start is_port]} {
        foreach {candidate pattern} $patterns {
            if {[string match $pattern $inst]} { set class $candidate; break }
        }
    }
    dict incr counts $class
    if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} { dict set worst $class $slack }
    puts $out [format "endpoint %-16s %9.2f %s from %s" $class $slack $name [get_full_name $start]]
}
puts $out [format "failing endpoints: %d" [llength $paths]]
foreach class $classes {
    set value [dict get $worst $class]
    puts $out [format "class %-16s %6d  worst %s" $class [dict get $counts $class] \
        [expr {$value eq "" ? "none" : [format %.2f $value]}]]
}

# ---------------------------------------------------------------- threshold voltage share
set total 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match FILLER* [$master getName]]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts $out [format "slvt cells: %d of %d, %.2f%%" $slvt $total [expr {100.0 * $slvt / $total}]]
close $out
