# ============================================================================
# gate_report.tcl : timing of clock gates enabled from input ports
# ============================================================================

# Sourced on a timed design. Writes one line per gate of clk whose enable cone
# starts at an input port, to gate_report_file if set, else to the log.
proc clock_edges {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [list $early $late] }
    return {nan nan}
}

# Timing is brought up to date before the fan-in walk. Walked first, the graph
# later gave clock arrivals up to 9 ps and slacks 1.5 ps away from report_checks.
proc port_fed_gates {} {
    worst_slack -max
    set found {}
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
        set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
        set ports {}
        foreach start [get_fanin -to $enable -startpoints_only -flat] {
            set name [get_full_name $start]
            if {![string match */* $name] && [llength [get_ports -quiet $name]] && $name ne "scan_en"} { lappend ports $name }
        }
        if {[llength $ports]} { lappend found [list $gate [lsort -unique $ports]] }
    }
    return $found
}

# ---------------------------------------------------------------- port-fed gates
set gate_lines {}
lappend gate_lines [format "%-36s %-16s %5s %5s %7s %7s %7s %7s %7s %7s %8s" \
    gate port flops depth logic setup gate_clk flop_min flop_max spread slack]
foreach entry [port_fed_gates] {
    lassign $entry gate ports
    set name [get_full_name $gate]
    set path [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max -scene SS] 0]
    if {$path eq "" || [get_full_name [get_property $path endpoint_clock]] ne "clk"} continue
    set points [get_property $path points]
    set depth 0
    foreach point [lrange $points 1 end] {
        if {[get_property [get_property $point pin] direction] eq "output"} { incr depth }
    }
    set logic [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set start [get_full_name [get_property $path startpoint]]
    set gate_clock [lindex [clock_edges [get_pins $name/CLK] SS] 0]
    set flop_clocks {}
    foreach pin [get_fanout -from [get_pins $name/GCLK] -endpoints_only -flat] {
        if {[get_property $pin direction] ne "input"} continue
        lappend flop_clocks [lindex [clock_edges $pin SS] 0]
    }
    set flops [llength $flop_clocks]
    set low  [expr {$flops ? [tcl::mathfunc::min {*}$flop_clocks] : "nan"}]
    set high [expr {$flops ? [tcl::mathfunc::max {*}$flop_clocks] : "nan"}]
    with_output_to_variable text {report_checks -to [get_pins $name/ENA] -scenes SS -path_delay max}
    set setup nan
    regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> setup
    lappend gate_lines [format "%-36s %-16s %5d %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f" \
        $name $start $flops $depth $logic [expr {-$setup}] $gate_clock $low $high [expr {$low - $gate_clock}] \
        [get_property $path slack]]
}

# ---------------------------------------------------------------- held registers
# Registers that keep an enable multiplexer in place of a gate, by family.
if {[info exists held_registers] && [llength $held_registers]} {
    lappend gate_lines "" [format "%-36s %-16s %5s %7s %7s %8s" family start flops flop_min flop_max slack]
    foreach pattern $held_registers {
        set cells [get_cells -quiet "${pattern}*"]
        set data  [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
        if {![llength $data]} {
            lappend gate_lines [format "%-36s %-16s %5d" $pattern none 0]
            continue
        }
        set path [lindex [find_timing_paths -to $data -path_delay max -scene SS] 0]
        set clocks [lmap pin [get_pins -of_objects $cells -filter "lib_pin_name == CLK"] { lindex [clock_edges $pin SS] 0 }]
        lappend gate_lines [format "%-36s %-16s %5d %7.1f %7.1f %8.1f" $pattern \
            [get_full_name [get_property $path startpoint]] [llength $cells] \
            [tcl::mathfunc::min {*}$clocks] [tcl::mathfunc::max {*}$clocks] [get_property $path slack]]
    }
}

# ---------------------------------------------------------------- record ports
lappend gate_lines "" [format "%-36s %-44s %8s" port endpoint slack]
foreach port {m_tape_tready m_patch_tready} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -scene SS] 0]
    lappend gate_lines [format "%-36s %-44s %8.1f" $port [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# The drain's hold register is the worst end of the tape ready cone in every
# run of the gate study, so its path is given on its own.
set hold_data [get_pins -quiet -of_objects [get_cells -quiet {u_tape.u_drain.hold$*}] -filter "lib_pin_name == D"]
set path ""
if {[llength $hold_data]} {
    set path [lindex [find_timing_paths -from [get_ports m_tape_tready] -to $hold_data -path_delay max -scene SS] 0]
}
if {$path eq ""} {
    lappend gate_lines [format "%-36s %-44s %8s" m_tape_tready u_tape.u_drain.hold none]
} else {
    lappend gate_lines [format "%-36s %-44s %8.1f" m_tape_tready [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
}

if {[info exists gate_report_file]} {
    set file [open $gate_report_file w]
    puts $file [join $gate_lines \n]
    close $file
} else {
    puts [join $gate_lines \n]
}
