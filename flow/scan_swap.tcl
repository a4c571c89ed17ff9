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

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
        error "scan swap: $master [$inst getName] has no scan twin"
    }
}
