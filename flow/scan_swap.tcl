# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================

# SDFH has only QN, like the DFFHQN it replaces, so each flop keeps its polarity.
set scan_twin {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} { lappend flops $inst }
}

# The instance keeps its name, so registers still pair with the RTL by name.
foreach inst $flops {
    set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops"

# Clock gates that synthesis inferred have their test enable tied low. It goes to
# scan_en, as on the instantiated gates, so that shift clocks every flop.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set tie NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tie [$iterm getInst] }
    }
    if {$tie eq "NULL"} { error "scan swap: clock gate [$inst getName] has SE on [$net getName], neither scan_en nor tied low" }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "scan swap: $gates inferred clock gates on scan_en"

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
        error "scan swap: $master [$inst getName] has no scan twin"
    }
}
