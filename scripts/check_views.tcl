# ============================================================================
# check_views.tcl : read-back of the block views at a top
# ============================================================================

set views        $::env(VIEWS_DIR)
set out_dir      $::env(CHECK_DIR)
set view_name    $::env(VIEW_NAME)
set platform_dir $::env(PLATFORM_DIR)
set view_corners {SS TT FF}

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "FAULT: $text"
}

proc finish {} {
    global faults
    if {[llength $faults] > 0} {
        puts "block views: [llength $faults] faults"
        exit 1
    }
    puts "block views: PASS"
    exit 0
}

# Runs a command and returns its messages; unlike with_output_to_variable it
# passes the command's errors on instead of swallowing them.
proc capture {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} result options]
    set text [sta::redirect_string_end]
    if {$failed} { return -options $options $result }
    return $text
}

# Reads by a command whose warnings are faults too.
proc read_quiet {what command} {
    if {[catch {uplevel 1 [list capture $command]} messages]} {
        fault "$what: $messages"
        return 0
    }
    foreach line [split $messages "\n"] {
        if {[regexp -nocase {warning|error} $line]} { fault "$what: $line" }
    }
    return 1
}

set needed [list jtb.gds jtb.lef jtb.v ${view_name}_func.sdc ${view_name}_shift.sdc]
foreach corner $view_corners { lappend needed jtb_$corner.lib jtb_$corner.spef }
foreach file $needed {
    if {![file isfile $views/$file] || [file size $views/$file] == 0} { fault "missing or empty: $views/$file" }
}
if {![file isfile $out_dir/ports.txt]} { fault "no port list of the netlist in $out_dir" }
if {[llength $faults] > 0} finish

# ---------------------------------------------------------------- netlist ports
set ports [dict create]
set stream [open $out_dir/ports.txt]
while {[gets $stream line] >= 0} {
    lassign $line direction name
    dict set ports $name $direction
}
close $stream

# ---------------------------------------------------------------- LEF
if {[catch {read_lef $platform_dir/lef/asap7_tech_1x_201209.lef} message]} {
    fault "technology LEF: $message"
    finish
}
if {[catch {read_lef $views/jtb.lef} message]} { fault "jtb.lef: $message" }
set master [[ord::get_db] findMaster jtb]
if {$master eq "NULL"} {
    fault "jtb.lef has no macro jtb"
    finish
}

set lef_pins [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set supplies [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    $mterm getName
}]
if {[llength $supplies] < 2} { fault "jtb.lef has supply pins {$supplies}, wants VDD and VSS" }

dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
        fault "port $name is not a pin of jtb.lef"
    } elseif {[dict get $lef_pins $name] ne $direction} {
        fault "port $name is $direction in the netlist and [dict get $lef_pins $name] in jtb.lef"
    }
}
dict for {name direction} $lef_pins {
    if {![dict exists $ports $name]} { fault "jtb.lef pin $name is no port of the netlist" }
}
puts "jtb.lef: [dict size $lef_pins] signal pins, supplies $supplies, size\
      [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"

# ---------------------------------------------------------------- Liberty
# Timing groups of each related pin, by the direction of the pin they sit in.
# The pulse width checks of a clock pin on itself are left out.
proc liberty_arcs {file} {
    set counts [dict create]
    set stream [open $file]
    set pin ""
    set direction ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            set direction ""
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> word]} {
            set direction $word
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] && $related ne $pin} {
            dict incr counts $related,$direction
        }
    }
    close $stream
    return $counts
}

# The constraints name a kit buffer as port driver and derate the SRAM cells
# inside the block, so those libraries are read first.
define_corners {*}$view_corners
foreach corner $view_corners {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    foreach master {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
    set file $views/jtb_$corner.lib
    if {![read_quiet $file [list read_liberty -corner $corner $file]]} continue
    set cell [get_lib_cells -quiet ${view_name}_$corner/jtb]
    if {[llength $cell] != 1} {
        fault "$file has no cell jtb in a library ${view_name}_$corner"
        continue
    }

    set lib_pins [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
        dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
    dict for {name direction} $ports {
        if {![dict exists $lib_pins $name]} {
            fault "port $name is not a pin of $file"
        } elseif {[dict get $lib_pins $name] ne $direction} {
            fault "port $name is $direction in the netlist and [dict get $lib_pins $name] in $file"
        }
    }
    # A bus of the Liberty is listed beside its bits and is not a port of its own.
    dict for {name direction} $lib_pins {
        if {[dict exists $ports $name] || [llength [dict filter $ports key "$name\\\[*"]] > 0} continue
        fault "$file pin $name is no port of the netlist"
    }

    # The arcs are counted from the text: the timer's arc objects of a model
    # this size crashed the session when listed.
    set counts [liberty_arcs $file]
    foreach clock {clk reg_clk} {
        set pin [get_lib_pins -quiet ${view_name}_$corner/jtb/$clock]
        if {[llength $pin] != 1 || ![get_property $pin is_register_clock]} {
            fault "$file: $clock is no clock pin"
            continue
        }
        set outputs [expr {[dict exists $counts $clock,output] ? [dict get $counts $clock,output] : 0}]
        set inputs  [expr {[dict exists $counts $clock,input] ? [dict get $counts $clock,input] : 0}]
        if {$outputs == 0} { fault "$file: no arc from $clock to an output" }
        if {$inputs == 0}  { fault "$file: no check of an input against $clock" }
        puts "$file: $clock has $outputs arcs to outputs and $inputs checks on inputs"
    }
}
if {[llength $faults] > 0} finish

# ---------------------------------------------------------------- top
set buses [dict create]
dict for {name direction} $ports {
    if {[regexp {^(\S+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set bus_direction $base $direction
    } else {
        dict set buses $name {}
        dict set bus_direction $name $direction
    }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
    set range ""
    if {[llength $bits] > 0} {
        set bits [lsort -integer $bits]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend declarations "  [dict get $bus_direction $base] $range$base;"
    lappend connections "    .$base\($base\)"
}
set top $out_dir/jtb_top.v
set stream [open $top w]
puts $stream "module jtb_top ([join [dict keys $buses] ", "]);"
puts $stream [join $declarations "\n"]
puts $stream "  jtb u_jtb (\n[join $connections ",\n"]\n  );"
puts $stream "endmodule"
close $stream

if {[catch {read_verilog $top; link_design jtb_top} message]} {
    fault "top with the block does not link: $message"
    finish
}
set block_cell [get_cells u_jtb]
if {[get_property $block_cell ref_name] ne "jtb" || [get_property $block_cell is_hierarchical]} {
    fault "u_jtb is not linked to the jtb view"
}
set block_pins [get_pins -quiet u_jtb/*]
if {[llength $block_pins] != [dict size $ports]} {
    fault "u_jtb has [llength $block_pins] pins, the netlist [dict size $ports] ports"
}

# ---------------------------------------------------------------- constraints at the top
# Both modes are read for their objects, so an SDC that names a port the views
# lack fails here. The clocks are taken from the func mode.
if {[read_quiet ${view_name}_func.sdc [list read_sdc $views/${view_name}_func.sdc]]} {
    foreach clock {clk reg_clk} {
        if {[llength [get_clocks -quiet $clock]] != 1} { fault "${view_name}_func.sdc defines no clock $clock" }
    }
    # Clocks are ideal at this top, while the budgets count from the mean arrival
    # inside the block, so the slacks only show that every corner is timed.
    foreach corner $view_corners {
        set setup [worst_slack -max -corner $corner]
        set hold  [worst_slack -min -corner $corner]
        if {abs($setup) > 1e9 || abs($hold) > 1e9} { fault "no path through the $corner view is timed" }
        puts [format "top through the %s view, ideal clocks: setup %.2f ps, hold %.2f ps" $corner $setup $hold]
    }
}
read_quiet ${view_name}_shift.sdc [list read_sdc $views/${view_name}_shift.sdc]

finish
