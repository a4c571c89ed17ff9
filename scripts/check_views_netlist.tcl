# ============================================================================
# check_views_netlist.tcl : read-back of the view netlist and SPEF
# ============================================================================

set views     $::env(VIEWS_DIR)
set out_dir   $::env(CHECK_DIR)
set view_name $::env(VIEW_NAME)
set corners   {SS}
source flow/settings.tcl
source flow/libraries.tcl

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "FAULT: $text"
}

proc finish {} {
    global faults
    if {[llength $faults] > 0} {
        puts "netlist views: [llength $faults] faults"
        exit 1
    }
    puts "netlist views: PASS"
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

set view_corners {SS TT FF}
set needed [list jtb.v ${view_name}_func.sdc]
foreach corner $view_corners { lappend needed jtb_$corner.spef }
foreach file $needed {
    if {![file isfile $views/$file] || [file size $views/$file] == 0} { fault "missing or empty: $views/$file" }
}
if {[llength $faults] > 0} finish

# ---------------------------------------------------------------- netlist
# The tap cells have no timing view and are linked as empty boxes. Any other
# master that no library holds is a fault.
set physical_only {TAPCELL_ASAP7_75t_L}
if {[catch {capture {read_verilog $views/jtb.v; link_design jtb}} messages]} {
    fault "netlist does not link: $messages"
    finish
}
set boxes [dict create]
foreach line [split $messages "\n"] {
    if {[regexp {module (\S+) not found} $line -> master] && $master in $physical_only} {
        dict incr boxes $master
    } elseif {[regexp -nocase {warning|error} $line]} {
        fault "jtb.v: $line"
    }
}
if {[dict size $boxes] > 0} { puts "jtb.v: [join [dict keys $boxes]] linked as empty boxes" }
if {[catch {current_design} design] || $design ne "jtb"} {
    fault "netlist does not link to jtb"
    finish
}

set ports [open $out_dir/ports.txt w]
set count 0
foreach port [get_ports *] {
    puts $ports "[get_property $port direction] [get_full_name $port]"
    incr count
}
close $ports
puts "netlist ports: $count bits, [llength [get_cells *]] instances"
if {$count == 0} { fault "netlist has no ports" }

# ---------------------------------------------------------------- parasitics
# The SS file is read for the timing of this session, the others under their
# own names. A driver that a file leaves out is a fault when its net has a load;
# the unused outputs of adders and SRAMs drive nets without wires, which the
# extraction leaves out.
proc loaded_drivers {pins} {
    set loaded {}
    foreach name $pins {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {[llength $net] != 1 || $net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0
            || [llength [get_ports -quiet -of_objects $net]] > 0} {
            lappend loaded $name
        }
    }
    return $loaded
}

foreach corner $view_corners {
    set file $views/jtb_$corner.spef
    set name [expr {$corner eq "SS" ? {} : [list -name $corner]}]
    if {[catch {read_spef {*}$name $file} message]} {
        fault "$file does not parse: $message"
        continue
    }
    set report [capture [list report_parasitic_annotation -report_unannotated {*}$name]]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        fault "$file: no annotation summary in\n$report"
        continue
    }
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> pin]} { lappend pins $pin }
    }
    set loaded [loaded_drivers $pins]
    if {[llength $loaded] > 0} { fault "$file: no parasitics for [llength $loaded] loaded drivers, first [lindex $loaded 0]" }
    if {$partial > 0} { fault "$file: $partial drivers partly without parasitics" }
    puts "$file: $unannotated drivers without parasitics, [llength $loaded] of them loaded, $partial in part"
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
if {[catch {capture [list read_sdc $views/${view_name}_func.sdc]} messages]} {
    fault "${view_name}_func.sdc does not read on the netlist: $messages"
    finish
}
foreach line [split $messages "\n"] {
    if {[regexp -nocase {warning|error} $line]} { fault "${view_name}_func.sdc: $line" }
}
foreach clock {clk reg_clk} {
    if {[llength [get_clocks -quiet $clock]] != 1} { fault "${view_name}_func.sdc defines no clock $clock" }
}
puts "worst setup slack at SS: [format %.2f [worst_slack -max]] ps"
puts "worst hold slack at SS: [format %.2f [worst_slack -min]] ps"

finish
