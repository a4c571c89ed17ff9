# ============================================================================
# jtb_c.tcl : stepping C clear-on-read ECO on spare cells
# ============================================================================

set corners {SS FF}
set setup_corner SS
set hold_corner  FF
source flow/settings.tcl
source flow/libraries.tcl
source flow/metrics.tcl
source eco/wires.tcl

set b_build $::env(B_BUILD)
set reports $build_dir/reports
file mkdir $reports
foreach stale [glob -nocomplain $build_dir/6_final.*] { file delete $stale }

# ---------------------------------------------------------------- ECO settings
source eco/targets.tcl
# A spare of another function that does the work with a tied input costs this
# much more wire than one of the same function.
set substitute_cost 20.0
set place_passes    3

# Annealing moves and the temperature range, in units of placement cost
set anneal_moves    60000
set anneal_start    300.0
set anneal_end      0.2

# Load that a spare drives within the slew limit at SS with margin for the
# route (an xp33 output passes 100 ps near 2.7 fF), the wire capacitance of a
# routed micron, and the slew to which a net of B may be loaded.
set weak_load       2.0
set buffer_load     12.0
set wire_cap        0.14
set route_factor    1.25
set b_net_slew      90.0
set id_headroom     1.5
set overload_cost   100.0
set max_buffers     16

# New wires of C stay on M4 and below, so that M5 and the masks above it keep
# the shapes of B. A higher layer must leave the frozen layers of the C
# sign-off configuration too.
set held_top_layer  M4

# ID in stepping C, and the read data bits that CTRL and REG_STATUS also drive
set id_value_c      0x4A544203
set id_changed_bits 0x00000002
set local_bits      0x00007F07

# ---------------------------------------------------------------- B database
read_db $b_build/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source eco/scenes.tcl
set current_spef $b_build/6_final.spef
foreach scene $all_scenes {
    read_spef -corner $scene $current_spef
}
source eco/timing.tcl
source_hooks
set b_wiring_faults [wiring_faults]

report_stepping $reports/eco_before.rpt "B database under the B constraints, B parasitics"
set timing [corner_timing before]
append_corner_table $reports/eco_before.rpt $timing

# ---------------------------------------------------------------- cell functions
# Pin functions come from the timing libraries. Buffers and inverters are
# followed through, and a gate input's level is judged by whether it forces
# the output.
set function_cache [dict create]

proc pin_function {master pin} {
    global function_cache
    set key $master/$pin
    if {![dict exists $function_cache $key]} {
        set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
        set function ""
        if {$lib_pin ne ""} { set function [get_property $lib_pin function] }
        dict set function_cache $key $function
    }
    return [dict get $function_cache $key]
}

proc pin_cap {master pin} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin eq ""} { error "eco: no timing library pin $master/$pin" }
    return [get_property $lib_pin capacitance]
}

proc input_pins {master} {
    set pins {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
    }
    return $pins
}

proc evaluate {function values} {
    set text ""
    foreach token [regexp -all -inline {[A-Za-z_]\w*|\S} $function] {
        if {[regexp {^[A-Za-z_]} $token]} {
            if {![dict exists $values $token]} { error "eco: no value for $token in '$function'" }
            append text [dict get $values $token]
        } else {
            append text [string map {* " && " + " || " ^ " ^ " ! "!"} $token]
        }
    }
    return [expr "($text) ? 1 : 0"]
}

# Every assignment of the inputs of a master, as dicts.
proc assignments {pins} {
    set all [list [dict create]]
    foreach pin $pins {
        set next {}
        foreach partial $all {
            lappend next [dict merge $partial [dict create $pin 0]] [dict merge $partial [dict create $pin 1]]
        }
        set all $next
    }
    return $all
}

# The level of one input that alone sets the output, and the output it sets,
# or nothing.
proc forcing_level {master out_pin pin} {
    set function [pin_function $master $out_pin]
    set others [lsearch -all -inline -not -exact [input_pins $master] $pin]
    foreach level {0 1} {
        set outputs {}
        foreach values [assignments $others] {
            dict set values $pin $level
            dict set outputs [evaluate $function $values] 1
        }
        if {[dict size $outputs] == 1} { return [list $level [dict keys $outputs]] }
    }
    return {}
}

# Output of one input alone, the others held at the given values: 0 when it
# follows the input, 1 when it inverts it.
proc inversion {master out_pin pin held} {
    set function [pin_function $master $out_pin]
    set low  [evaluate $function [dict merge $held [dict create $pin 0]]]
    set high [evaluate $function [dict merge $held [dict create $pin 1]]]
    if {$low == $high} { error "eco: $master/$out_pin does not follow $pin with $held" }
    return $low
}

proc output_iterm {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend found $iterm }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Driver of a register's D net behind any buffers and hold cells that timing
# repair put in front of the register.
proc gate_driver {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set inputs [input_pins $master]
        if {[llength $inputs] != 1 || [pin_function $master [[$driver getMTerm] getName]] ne [lindex $inputs 0]} {
            return $driver
        }
        set net [[$inst findITerm [lindex $inputs 0]] getNet]
    }
}

# Load that the driver of a net of B can still take, from its slew in the B
# database and a slope set by its drive strength (an xp33 output rises about
# 35 ps per fF at SS, and the slope falls with the drive).
proc headroom {net} {
    global b_net_slew
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0.0 }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {x(p?)(\d+)_ASAP7} $master -> fraction digits]} { return 0.0 }
    set strength [expr {$fraction eq "p" ? double("0.$digits") : double($digits)}]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "eco: no slew at [get_full_name $pin]" }
    return [expr {max(0.0, ($b_net_slew - $slew) * $strength / 11.5)}]
}

# The register output behind an input pin, through buffers and inverters.
# Returns the register instance and 1 where the input carries the register's
# stored value inverted.
proc register_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [list NULL 0] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        set function [pin_function $master $pin]
        set inputs [input_pins $master]
        if {$function eq "IQN"} { return [list $inst [expr {!$inverted}]] }
        if {$function eq "IQ"}  { return [list $inst $inverted] }
        if {[llength $inputs] == 1 && $function in [list [lindex $inputs 0] "!$inputs"]} {
            if {[string index $function 0] eq "!"} { set inverted [expr {!$inverted}] }
            set net [[$inst findITerm [lindex $inputs 0]] getNet]
            continue
        }
        return [list NULL 0]
    }
}

# ---------------------------------------------------------------- registers
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_regs\.\S+?)\$_\w+$} [string map {\\ ""} [$inst getName]] -> base]} {
        dict set registers $base $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} { error "eco: no register $name in the B database" }
    return [dict get $registers $name]
}

# Output net of a register and 1 where that output is the inverted value.
proc register_output {name} {
    set inst [register $name]
    foreach {pin inverted} {Q 0 QN 1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [list [$iterm getNet] $inverted] }
    }
    error "eco: register $name drives no net"
}

# Clock gates in front of the registers of a bus. Every register on their
# gated clocks must belong to the bus, and all gates must share one enable net.
proc bus_gates {bus width} {
    set gates [dict create]
    set members {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set inst [register "$bus\[$bit\]"]
        lappend members [$inst getName]
        set driver [driver_of [[$inst findITerm CLK] getNet]]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
            error "eco: $bus\[$bit\] has no clock gate in front of it"
        }
        dict set gates [[$driver getInst] getName] [$driver getInst]
    }
    set enable ""
    dict for {name gate} $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $members} {
                error "eco: clock gate $name also clocks [[$iterm getInst] getName]"
            }
        }
        set net [[$gate findITerm ENA] getNet]
        if {$enable eq ""} { set enable $net }
        if {[$net getName] ne [$enable getName]} {
            error "eco: the clock gates of $bus have the enables [$enable getName] and [$net getName]"
        }
    }
    return [list $enable [dict values $gates]]
}

# Data input of each register of a bus: it must take the sample register of
# the same bit when its reset input is inactive. Returns the reset input pins
# and the level at which they reset.
proc bus_resets {bus sample width} {
    set pins {}
    set level ""
    for {set bit 0} {$bit < $width} {incr bit} {
        set flop [register "$bus\[$bit\]"]
        set driver [gate_driver [[$flop findITerm D] getNet]]
        if {$driver eq "NULL"} { error "eco: $bus\[$bit\] has no driven D" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set out_pin [[$driver getMTerm] getName]
        set data ""
        set reset ""
        foreach pin [input_pins $master] {
            lassign [register_source [$inst findITerm $pin]] source inverted
            if {$source ne "NULL" && [$source getName] eq [[register "$sample\[$bit\]"] getName]} {
                set data [list $pin $inverted]
            } else {
                lappend reset $pin
            }
        }
        if {$data eq "" || [llength $reset] != 1} {
            error "eco: [$inst getName] ($master) in front of $bus\[$bit\] is not a reset gate on $sample\[$bit\]"
        }
        lassign [forcing_level $master $out_pin $reset] active forced
        if {$active eq "" || $forced != 0} { error "eco: [$inst getName] input $reset does not reset $bus\[$bit\]" }
        if {$level ne "" && $level != $active} { error "eco: the reset inputs of $bus differ in level" }
        set level $active
        set held [dict create $reset [expr {!$active}]]
        if {[inversion $master $out_pin [lindex $data 0] $held] != [lindex $data 1]} {
            error "eco: $bus\[$bit\] does not load $sample\[$bit\] outside reset"
        }
        lappend pins [$inst findITerm $reset]
    }
    return [list $pins $level]
}

# Net behind any buffers and inverter pairs that repair put on a net, so that
# the branches of a split net count as the one net.
proc single_input {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs [input_pins $master]
    if {[llength $inputs] != 1} { return "" }
    set function [pin_function $master [[$driver getMTerm] getName]]
    set input [[$inst findITerm [lindex $inputs 0]] getNet]
    if {$function eq [lindex $inputs 0]} { return [list buffer $input] }
    if {$function eq "!$inputs"} { return [list inverter $input] }
    return ""
}

proc root_net {net} {
    while {1} {
        set step [single_input $net]
        if {$step eq ""} { return $net }
        lassign $step kind input
        if {$kind eq "buffer"} {
            set net $input
            continue
        }
        set second [single_input $input]
        if {$second eq "" || [lindex $second 0] ne "inverter"} { return $net }
        set net [lindex $second 1]
    }
}

# The net that puts the ID on the read data: an input of the D gate of every
# read data bit that only the ID sets, and of no bit that the ID leaves low.
# Nets are compared behind their repair buffers.
proc id_select {} {
    global id_value_c id_changed_bits local_bits
    set id_b [expr {$id_value_c & ~$id_changed_bits}]
    set common ""
    set others [dict create]
    set sample ""
    for {set bit 0} {$bit < 32} {incr bit} {
        if {($local_bits >> $bit) & 1} continue
        set driver [driver_of [[[register "u_regs.u_port.reg_rdata\[$bit\]"] findITerm D] getNet]]
        set nets {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [[root_net [$iterm getNet]] getName] }
        }
        if {($id_b >> $bit) & 1} {
            set common [expr {$common eq "" ? $nets : [lmap net $common { expr {$net in $nets ? $net : [continue]} }]}]
            if {$sample eq ""} { set sample $driver }
        } else {
            foreach net $nets { dict set others $net 1 }
        }
    }
    set found [lmap net $common { expr {[dict exists $others $net] ? [continue] : $net} }]
    if {[llength $found] != 1} { error "eco: the ID select is not one net: '$found'" }
    set inst [$sample getInst]
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[root_net [$iterm getNet]] getName] eq $found && [$iterm isInputSignal]} {
            lassign [forcing_level $master [[$sample getMTerm] getName] [[$iterm getMTerm] getName]] level forced
            if {$level eq "" || $forced != 1} { error "eco: $found does not set the ID bits at [$inst getName]" }
            return [list [$iterm getNet] $level]
        }
    }
}

lassign [bus_gates u_regs.u_core.latency_max 8] latency_enable latency_gates
lassign [bus_gates u_regs.u_core.depth_max 12] depth_enable depth_gates
lassign [bus_resets u_regs.u_core.latency_max u_regs.u_core.latency_q 8] latency_resets reset_level
bus_resets u_regs.u_core.depth_max u_regs.u_core.depth_q 12
lassign [id_select] id_net id_level
set data_1 [[register u_regs.u_port.reg_rdata\[1\]] findITerm D]

set trace [open $reports/eco_c_points.txt w]
puts $trace "latency enable [$latency_enable getName] on [lmap gate $latency_gates { $gate getName }]"
puts $trace "depth enable   [$depth_enable getName] on [lmap gate $depth_gates { $gate getName }]"
puts $trace "latency reset  level $reset_level on [lmap iterm $latency_resets { $iterm getName }]"
puts $trace "ID select      [$id_net getName] active at $id_level"
puts $trace "read data 1    [[$data_1 getNet] getName]"
close $trace

# ---------------------------------------------------------------- C logic
# Each gate is {function {pin source ...}}, a source being a net of B, another
# gate, or hi or lo for the cluster's tie cells. Loads are the pins of B that
# move to a gate's output.
set gates [dict create]
set loads [dict create]

proc gate {name function inputs} {
    global gates
    dict set gates $name [list $function $inputs]
    return gate:$name
}

# A register's value in the wanted polarity, through a spare inverter where
# the register has only the other output.
proc literal {name inverted} {
    lassign [register_output $name] net has_inverted
    if {$has_inverted == $inverted} { return net:[$net getName] }
    return [gate [string map {u_regs.u_core. "" [ _ ] ""} $name]_inv INV [list A net:[$net getName]]]
}

set busy_n    [literal u_regs.u_core.read_busy 1]
set address_n [lmap bit {0 1 2 3} { literal "u_regs.u_core.core_read_address\[$bit\]" 1 }]
set address_0 [literal "u_regs.u_core.core_read_address\[0\]" 0]
set valid_n   [literal u_regs.u_core.latency_valid_q 1]

# read_busy with address 8 or 9, low active
set busy_high   [gate busy_high NOR2 [list A $busy_n B [lindex $address_n 3]]]
set middle_n    [gate middle_n NAND2 [list A [lindex $address_n 2] B [lindex $address_n 1]]]
set middle      [gate middle INV [list A $middle_n]]
set marks_n     [gate marks_n NAND2 [list A $busy_high B $middle]]

# clock gate enables: the B enable or the clear of its mark
set latency_off [gate latency_off INV [list A net:[$latency_enable getName]]]
set depth_off   [gate depth_off INV [list A net:[$depth_enable getName]]]
gate latency_enable OAI22 [list A1 $marks_n A2 $address_0 B1 $latency_off B2 lo]
gate depth_enable OAI22 [list A1 $marks_n A2 [lindex $address_n 0] B1 $depth_off B2 lo]
foreach gate_inst $latency_gates { dict lappend loads latency_enable [$gate_inst findITerm ENA] }
foreach gate_inst $depth_gates   { dict lappend loads depth_enable [$gate_inst findITerm ENA] }

# latency restart: the clear with no valid sample resets the mark
set old_reset [[lindex $latency_resets 0] getNet]
set latency_clear [gate latency_clear NOR2 [list A $marks_n B $address_0]]
if {$reset_level == 1} {
    set reset_n [gate latency_reset_n AOI22 [list A1 net:[$old_reset getName] A2 hi B1 $latency_clear B2 $valid_n]]
    gate latency_reset INV [list A $reset_n]
} else {
    set reset_p [gate latency_reset_p INV [list A net:[$old_reset getName]]]
    gate latency_reset AOI22 [list A1 $reset_p A2 hi B1 $latency_clear B2 $valid_n]
}
dict set loads latency_reset $latency_resets

# Two-input NAND or NOR that drives a net of B, as {function inputs}, or
# nothing for any other driver.
proc simple_driver {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pins [input_pins $master]
    if {[llength $pins] != 2} { return {} }
    set function [pin_function $master [[$driver getMTerm] getName]]
    foreach {kind rule} {NAND2 {!($a && $b)} NOR2 {!($a || $b)}} {
        set match 1
        foreach values [assignments $pins] {
            set a [dict get $values [lindex $pins 0]]
            set b [dict get $values [lindex $pins 1]]
            if {[evaluate $function $values] != [expr $rule]} { set match 0 }
        }
        if {$match} {
            set inputs {}
            foreach pin $pins spare_pin {A B} {
                set input [[$inst findITerm $pin] getNet]
                if {$input eq "NULL"} { return {} }
                lappend inputs $spare_pin net:[$input getName]
            }
            return [list $kind $inputs]
        }
    }
    return {}
}

# ID bit 1 joins the read data of bit 1. Where the ID select of B has too
# little headroom for a wire to bit 1, a copy of its gate there takes the new
# load, provided the select is a plain NAND or NOR.
set id_source net:[$id_net getName]
set id_driver [simple_driver $id_net]
if {$id_driver ne "" && [headroom $id_net] < $id_headroom} {
    set id_source [gate id_select {*}$id_driver]
}
if {$id_level == 0} {
    set data_off [gate data_1_off INV [list A net:[[$data_1 getNet] getName]]]
    gate data_1 NAND2 [list A $data_off B $id_source]
} else {
    set data_or_n [gate data_1_n NOR2 [list A net:[[$data_1 getNet] getName] B $id_source]]
    gate data_1 INV [list A $data_or_n]
}
dict set loads data_1 [list $data_1]

# ---------------------------------------------------------------- spares
# Spares and their functions. A spare is free while its output drives nothing.
set spare_kinds {NAND2 NOR2 AOI22 OAI22 XOR2 INV BUF TIEHI TIELO}
set spares [dict create]
set ties {TIEHI {} TIELO {}}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+?)x} $master -> kind] || $kind ni $spare_kinds} {
        error "eco: spare [$inst getName] is a $master, of no known function"
    }
    set box [$inst getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {$kind in {TIEHI TIELO}} {
        dict lappend ties $kind [list $inst $location]
        continue
    }
    set used 0
    foreach iterm [output_iterm $inst] {
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} { set used 1 }
        }
    }
    if {!$used} { dict set spares [$inst getName] [list $inst $kind $location] }
}
puts "eco: [dict size $spares] free spares"

# Spares at whose inputs an earlier contained route left markers
set excluded_file $reports/eco_c_excluded.txt
if {[file exists $excluded_file]} {
    set stream [open $excluded_file]
    foreach name [split [string trim [read $stream]] "\n"] {
        if {![dict exists $spares $name]} { error "eco: $excluded_file names $name, which is no free spare" }
        dict unset spares $name
        puts "eco: spare $name left out, its inputs could not be routed"
    }
    close $stream
}

# Spare functions that can stand for each gate, with the pin of the gate or
# the tie level on each spare input.
set templates {
    BUF   {{BUF {A A}}}
    INV   {{INV {A A}} {NAND2 {A A B hi}} {NOR2 {A A B lo}}}
    NAND2 {{NAND2 {A A B B}} {OAI22 {A1 A A2 lo B1 B B2 lo}}}
    NOR2  {{NOR2 {A A B B}} {AOI22 {A1 A A2 hi B1 B B2 hi}}}
    AOI22 {{AOI22 {A1 A1 A2 A2 B1 B1 B2 B2}}}
    OAI22 {{OAI22 {A1 A1 A2 A2 B1 B1 B2 B2}}}
}

# Largest input capacitance of each spare function, in fF
set kind_cap [dict create]
dict for {spare_name spare} $spares {
    lassign $spare inst kind
    if {[dict exists $kind_cap $kind]} continue
    set master [[$inst getMaster] getName]
    set cap 0.0
    foreach pin [input_pins $master] {
        set cap [expr {max($cap, [pin_cap $master $pin])}]
    }
    dict set kind_cap $kind $cap
}

proc iterm_location {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Location and input capacitance of a pin of B
proc iterm_point {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set cap [expr {[$iterm isInputSignal] ? [pin_cap $master [[$iterm getMTerm] getName]] : 0.0}]
    return [concat [iterm_location $iterm] $cap]
}

# Nets of the change: the output of each gate and each net of B that a gate
# reads. A net's fixed pins are those of B that stay on it.
proc change_nets {} {
    global gates loads block
    set moving [dict create]
    dict for {name pins} $loads {
        foreach iterm $pins { dict set moving [$iterm getName] 1 }
    }
    set nets [dict create]
    dict for {name spec} $gates {
        set fixed {}
        if {[dict exists $loads $name]} {
            foreach iterm [dict get $loads $name] { lappend fixed [iterm_point $iterm] }
        }
        dict set nets gate:$name [dict create fixed $fixed gates [list $name]]
    }
    dict for {name spec} $gates {
        foreach {pin source} [lindex $spec 1] {
            if {$source in {hi lo}} continue
            if {![dict exists $nets $source]} {
                set fixed {}
                foreach iterm [[$block findNet [string range $source 4 end]] getITerms] {
                    if {![dict exists $moving [$iterm getName]]} { lappend fixed [iterm_point $iterm] }
                }
                dict set nets $source [dict create fixed $fixed gates {} \
                                           headroom [headroom [$block findNet [string range $source 4 end]]]]
            }
            dict set nets $source gates [linsert [dict get $nets $source gates] end $name]
        }
    }
    return $nets
}

# Wire and overload of a net of the change with the gates placed so far and
# the gate under trial at the given location. A gate's output net is costed
# by its routed length, estimated from the half-perimeter, and by the load
# past what its driver takes within the slew limit. A net of B is costed by
# the distance from each new load to its nearest pin, with the load past its
# driver's headroom counted as overload. Returns {length overload} in um and fF.
proc net_load {key net trial location trial_kind} {
    global chosen gates kind_cap wire_cap route_factor weak_load buffer_load
    set placed {}
    foreach name [dict get $net gates] {
        if {$name eq $trial} {
            set kind $trial_kind
            set point $location
        } elseif {[dict exists $chosen $name]} {
            set kind [lindex [dict get $chosen $name spare] 1]
            set point [dict get $chosen $name location]
        } else {
            continue
        }
        set cap [expr {"gate:$name" eq $key ? 0.0 : [dict get $kind_cap $kind]}]
        lappend placed [concat $point $cap]
    }
    set fixed [dict get $net fixed]
    if {[string match net:* $key]} {
        set length 0.0
        set added 0.0
        foreach point $placed {
            set nearest 1e30
            foreach pin $fixed {
                set nearest [expr {min($nearest, abs([lindex $pin 0] - [lindex $point 0]) + abs([lindex $pin 1] - [lindex $point 1]))}]
            }
            set length [expr {$length + $nearest}]
            set added [expr {$added + [lindex $point 2] + $wire_cap * $route_factor * $nearest}]
        }
        return [list $length [expr {max(0.0, $added - [dict get $net headroom])}]]
    }
    set points [concat $fixed $placed]
    if {[llength $points] < 2} { return {0.0 0.0} }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set length [expr {$route_factor * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set cap [expr {$wire_cap * $length}]
    foreach point $points { set cap [expr {$cap + [lindex $point 2]}] }
    set name [string range $key 5 end]
    if {$name eq $trial} {
        set driver $trial_kind
    } elseif {[dict exists $chosen $name]} {
        set driver [lindex [dict get $chosen $name spare] 1]
    } else {
        set driver [lindex [dict get $gates $name] 0]
    }
    set limit [expr {$driver eq "BUF" ? $buffer_load : $weak_load}]
    return [list $length [expr {max(0.0, $cap - $limit)}]]
}

proc net_cost {key net trial location trial_kind} {
    global overload_cost
    lassign [net_load $key $net $trial $location $trial_kind] length overload
    return [expr {$length + $overload_cost * $overload}]
}

proc overload {key net} {
    return [lindex [net_load $key $net "" {} ""] 1]
}

proc gate_nets {name} {
    global gates
    set keys [list gate:$name]
    foreach {pin source} [lindex [dict get $gates $name] 1] {
        if {$source ni {hi lo} && $source ni $keys} { lappend keys $source }
    }
    return $keys
}

# Each gate takes the free spare that costs least on its nets, over several
# passes, so that later passes see every neighbour placed.
proc place_gates {} {
    global gates spares chosen templates substitute_cost place_passes
    set nets [change_nets]
    for {set pass 1} {$pass <= $place_passes} {incr pass} {
        dict for {name spec} $gates {
            if {[dict exists $chosen $name]} {
                dict set spares [dict get $chosen $name name] [dict get $chosen $name spare]
                dict unset chosen $name
            }
            set keys [gate_nets $name]
            set anchored 0
            foreach key $keys {
                if {[llength [dict get $nets $key fixed]] > 0} { set anchored 1 }
                foreach other [dict get $nets $key gates] {
                    if {[dict exists $chosen $other]} { set anchored 1 }
                }
            }
            if {!$anchored} {
                if {$pass == $place_passes} { error "eco: gate $name has no placed neighbour" }
                continue
            }
            set best ""
            set best_cost 1e30
            set rank 0
            foreach template [dict get $templates [lindex $spec 0]] {
                lassign $template kind pin_map
                dict for {spare_name spare} $spares {
                    lassign $spare inst spare_kind location
                    if {$spare_kind ne $kind} continue
                    set cost [expr {$rank > 0 ? $substitute_cost : 0.0}]
                    foreach key $keys {
                        set cost [expr {$cost + [net_cost $key [dict get $nets $key] $name $location $kind]}]
                    }
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $spare_name $pin_map $location $rank]
                    }
                }
                incr rank
            }
            if {$best eq ""} { error "eco: no free spare can stand for gate $name ([lindex $spec 0])" }
            lassign $best spare_name pin_map location rank
            dict set chosen $name [dict create name $spare_name spare [dict get $spares $spare_name] pins $pin_map \
                                       location $location cost $best_cost rank $rank]
            dict unset spares $spare_name
        }
    }
    return $nets
}

# Greedy placement settles one gate at a time, so a driver and its buffer or
# a chain of weak gates can stay apart. Annealing then moves single gates to
# other spares and swaps pairs, on the summed cost of their nets.
proc template_for {function kind} {
    global templates
    set rank 0
    foreach template [dict get $templates $function] {
        if {[lindex $template 0] eq $kind} { return [list [lindex $template 1] $rank] }
        incr rank
    }
    return {}
}

proc nets_cost {keys nets} {
    set cost 0.0
    foreach key $keys {
        set cost [expr {$cost + [net_cost $key [dict get $nets $key] "" {} ""]}]
    }
    return $cost
}

proc substitutes_cost {names} {
    global chosen substitute_cost
    set cost 0.0
    foreach name $names {
        if {[dict get $chosen $name rank] > 0} { set cost [expr {$cost + $substitute_cost}] }
    }
    return $cost
}

proc anneal {nets} {
    global chosen spares gates anneal_moves anneal_start anneal_end
    set all [dict merge $spares {}]
    set owner [dict create]
    dict for {name choice} $chosen {
        dict set all [dict get $choice name] [dict get $choice spare]
        dict set owner [dict get $choice name] $name
    }
    set names [dict keys $chosen]
    if {[llength $names] < 2} return
    set candidates [dict create]
    foreach name $names {
        set function [lindex [dict get $gates $name] 0]
        lassign [dict get $chosen $name location] x y
        set found {}
        dict for {spare_name spare} $all {
            lassign $spare inst kind location
            if {[template_for $function $kind] eq ""} continue
            lappend found [list [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}] $spare_name]
        }
        dict set candidates $name [lmap item [lsort -real -index 0 $found] { lindex $item 1 }]
    }
    set temperature $anneal_start
    set cooling [expr {pow($anneal_end / $anneal_start, 1.0 / $anneal_moves)}]
    for {set move 0} {$move < $anneal_moves} {incr move} {
        set temperature [expr {$temperature * $cooling}]
        set name [lindex $names [expr {int(rand() * [llength $names])}]]
        set list [dict get $candidates $name]
        set target [lindex $list [expr {int(pow(rand(), 2) * [llength $list])}]]
        set current [dict get $chosen $name name]
        if {$target eq $current} continue
        set movers [list $name]
        set other ""
        if {[dict exists $owner $target]} {
            set other [dict get $owner $target]
            set back [template_for [lindex [dict get $gates $other] 0] [lindex [dict get $all $current] 1]]
            if {$back eq ""} continue
            lappend movers $other
        }
        set keys [lsort -unique [concat {*}[lmap mover $movers { gate_nets $mover }]]]
        set before [expr {[nets_cost $keys $nets] + [substitutes_cost $movers]}]
        set saved [lmap mover $movers { dict get $chosen $mover }]
        lassign [template_for [lindex [dict get $gates $name] 0] [lindex [dict get $all $target] 1]] pin_map rank
        dict set chosen $name [dict create name $target spare [dict get $all $target] pins $pin_map \
                                   location [lindex [dict get $all $target] 2] cost 0.0 rank $rank]
        if {$other ne ""} {
            lassign $back pin_map rank
            dict set chosen $other [dict create name $current spare [dict get $all $current] pins $pin_map \
                                        location [lindex [dict get $all $current] 2] cost 0.0 rank $rank]
        }
        set after [expr {[nets_cost $keys $nets] + [substitutes_cost $movers]}]
        set delta [expr {$after - $before}]
        if {$delta <= 0 || rand() < exp(-$delta / $temperature)} {
            dict set owner $target $name
            if {$other ne ""} {
                dict set owner $current $other
            } else {
                dict unset owner $current
                dict set spares $current [dict get $all $current]
                dict unset spares $target
            }
        } else {
            foreach mover $movers choice $saved { dict set chosen $mover $choice }
        }
    }
}

# The net most over its driver's load gets a spare buffer that takes over
# its spare and B loads, and the gates are placed again. The B pins of a net
# of B stay with their own driver.
proc free_kind {kind} {
    global spares
    dict for {spare_name spare} $spares {
        if {[lindex $spare 1] eq $kind} { return 1 }
    }
    return 0
}

# A new buffer starts at the free spare buffer nearest its driver, the
# gate's spare or the pin of B nearest the gate loads, before the gates are
# annealed again. A net is buffered once.
proc pin_buffer {buffer anchor} {
    global spares chosen
    set best ""
    set best_distance 1e30
    dict for {spare_name spare} $spares {
        lassign $spare inst kind location
        if {$kind ne "BUF"} continue
        set distance [expr {abs([lindex $location 0] - [lindex $anchor 0]) + abs([lindex $location 1] - [lindex $anchor 1])}]
        if {$distance < $best_distance} {
            set best $spare_name
            set best_distance $distance
        }
    }
    set spare [dict get $spares $best]
    dict set chosen $buffer [dict create name $best spare $spare pins {A A} location [lindex $spare 2] cost $best_distance rank 0]
    dict unset spares $best
}

proc buffer_anchor {key net} {
    global chosen
    if {[string match gate:* $key] && [dict exists $chosen [string range $key 5 end]]} {
        return [dict get $chosen [string range $key 5 end] location]
    }
    if {[string match gate:* $key]} {
        return [lrange [lindex [dict get $net fixed] 0] 0 1]
    }
    set readers [lmap name [dict get $net gates] { dict get $chosen $name location }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $readers { lindex $point 0 }]] / double([llength $readers])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $readers { lindex $point 1 }]] / double([llength $readers])}]
    set best {}
    set best_distance 1e30
    foreach pin [dict get $net fixed] {
        set distance [expr {abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y)}]
        if {$distance < $best_distance} {
            set best [lrange $pin 0 1]
            set best_distance $distance
        }
    }
    return $best
}

set chosen [dict create]
set buffers 0
set buffered {}
expr {srand(7)}
set nets [place_gates]
set best ""
while {1} {
    anneal $nets
    set nets [place_gates]
    set total [nets_cost [dict keys $nets] $nets]
    puts [format "eco: %d spare buffers, placement cost %.1f" $buffers $total]
    if {$best eq "" || $total < [dict get $best total]} {
        set best [dict create total $total gates $gates loads $loads chosen $chosen spares $spares]
    }
    set longest ""
    set longest_load 0.01
    dict for {key net} $nets {
        if {$key in $buffered} continue
        set excess [overload $key $net]
        if {$excess > $longest_load} {
            set longest $key
            set longest_load $excess
        }
    }
    if {$longest eq "" || $buffers >= $max_buffers || ![free_kind BUF]} break
    incr buffers
    lappend buffered $longest
    set anchor [buffer_anchor $longest [dict get $nets $longest]]
    set base [string map {gate: "" net: ""} $longest]
    set buffer [string map {\[ _ \] _ / _} $base]_buffer
    while {[dict exists $gates $buffer]} { append buffer _2 }
    puts [format "eco: %s has %.2f fF past its driver's load, a spare buffer takes its loads" $longest $longest_load]
    dict for {name spec} $gates {
        lassign $spec function inputs
        dict for {pin source} $inputs {
            if {$source eq $longest} { dict set inputs $pin gate:$buffer }
        }
        dict set gates $name [list $function $inputs]
    }
    dict set gates $buffer [list BUF [list A $longest]]
    lappend buffered gate:$buffer
    pin_buffer $buffer $anchor
    if {[string match gate:* $longest] && [dict exists $loads $base]} {
        dict set loads $buffer [dict get $loads $base]
        dict unset loads $base
    }
    set nets [change_nets]
}

# The cheapest placement seen is kept.
foreach item {gates loads chosen spares} { set $item [dict get $best $item] }
set nets [change_nets]
puts [format "eco: placement cost %.1f kept" [dict get $best total]]

set out [open $reports/eco_c_spares.txt w]
puts $out [format "%-22s %-6s %-28s %-22s %8s %8s %8s %8s" gate function spare cell "x um" "y um" "wire um" "over fF"]
dict for {name choice} $chosen {
    lassign [dict get $choice spare] inst kind location
    lassign [net_load gate:$name [dict get $nets gate:$name] "" {} ""] length excess
    puts $out [format "%-22s %-6s %-28s %-22s %8.3f %8.3f %8.1f %8.2f" $name [lindex [dict get $gates $name] 0] \
        [dict get $choice name] [[$inst getMaster] getName] {*}$location $length $excess]
}
puts $out ""
puts $out [format "%-22s %12s %8s %8s" "net of B" "headroom fF" "wire um" "over fF"]
dict for {key net} $nets {
    if {![string match net:* $key]} continue
    lassign [net_load $key $net "" {} ""] length excess
    puts $out [format "%-22s %12.2f %8.1f %8.2f" [string range $key 4 end] [dict get $net headroom] $length $excess]
}
close $out

# ---------------------------------------------------------------- netlist edits
# Spare inputs leave their tie nets for the gate's sources, or take the
# nearest tie cell of the level they need. Every net that gains or loses a pin
# is routed again.
set changed [dict create]

proc mark {net} {
    global changed
    if {$net ne "NULL"} { dict set changed [$net getName] $net }
}

# The spare stage holds its tie and output nets with dont_touch, which ODB
# enforces on every connect and disconnect, so the hold is lifted for the one
# edit and put back.
proc detach {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

proc attach {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc tie_net {kind location} {
    global ties block
    set best ""
    set best_distance 1e30
    foreach tie [dict get $ties $kind] {
        lassign $tie inst place
        set distance [expr {abs([lindex $place 0] - [lindex $location 0]) + abs([lindex $place 1] - [lindex $location 1])}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no spare $kind cell" }
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} break
    }
    if {[$iterm getNet] eq "NULL"} {
        $best setDoNotTouch 0
        $iterm connect [odb::dbNet_create $block [$best getName]_net]
        $best setDoNotTouch 1
    }
    return [$iterm getNet]
}

dict for {name choice} $chosen {
    set net [odb::dbNet_create $block eco_c_$name]
    if {$net eq "NULL"} { error "eco: net eco_c_$name exists already" }
    $net setSigType SIGNAL
}
dict for {name choice} $chosen {
    lassign [dict get $choice spare] inst kind location
    set inputs [lindex [dict get $gates $name] 1]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        mark [$iterm getNet]
        detach $iterm
        if {[$iterm isOutputSignal]} {
            set net [$block findNet eco_c_$name]
        } else {
            set role [dict get [dict get $choice pins] $pin]
            set source [expr {$role in {hi lo} ? $role : [dict get $inputs $role]}]
            switch -glob $source {
                hi     { set net [tie_net TIEHI $location] }
                lo     { set net [tie_net TIELO $location] }
                net:*  { set net [$block findNet [string range $source 4 end]] }
                gate:* { set net [$block findNet eco_c_[string range $source 5 end]] }
            }
        }
        attach $iterm $net
        mark $net
    }
    $inst setDoNotTouch 1
}
dict for {name pins} $loads {
    set net [$block findNet eco_c_$name]
    foreach iterm $pins {
        mark [$iterm getNet]
        detach $iterm
        attach $iterm $net
    }
}

# A spare whose output no longer drives a load goes back to its tie cell, at
# the level that the spare stage gives its function.
set released 0
dict for {spare_name spare} $spares {
    lassign $spare inst kind location
    set signal 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { set signal 1 }
    }
    if {!$signal} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
            mark [$iterm getNet]
            detach $iterm
        }
        if {[$iterm isInputSignal]} {
            set net [tie_net [expr {[string tolower $kind] in $spare_high_inputs ? "TIEHI" : "TIELO"}] $location]
            attach $iterm $net
            mark $net
        }
    }
    $inst setDoNotTouch 1
    incr released
}
puts "eco: [dict size $chosen] spares used, $released released, [dict size $changed] nets to route again"

# ---------------------------------------------------------------- patched database
# The changed nets are routed in a session of their own with every other net
# held, because the router moves the wires of neighbouring nets as well. New
# wires stay on the held top layer and below. A net with wire above that layer
# keeps its wires of B, so that the upper masks stay as they are, and the
# router cuts back what led to pins it lost. Every other changed net loses its
# wires, because kept wires let the router climb above the held top layer.
set held_top_level [[[[ord::get_db] getTech] findLayer $held_top_layer] getRoutingLevel]
set kept 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set upper 0
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] > $held_top_level} { set upper 1 }
    }
    if {$upper} {
        incr kept
        continue
    }
    odb::dbWire_destroy $wire
}
puts "eco: $kept changed nets keep the wires of B"
write_def $build_dir/eco_patched.def

set out [open $reports/eco_c_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $out $name }
close $out

set out [open $build_dir/eco_c_state.tcl w]
puts $out "set held_top_layer $held_top_layer"
puts $out "set b_wiring_faults $b_wiring_faults"
puts $out "set chosen_spares [list [dict map {name choice} $chosen { dict get $choice name }]]"
puts $out "set enable_gates [list [lmap gate_inst [concat $latency_gates $depth_gates] { $gate_inst getName }]]"
close $out
