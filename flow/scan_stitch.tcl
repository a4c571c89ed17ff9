# ============================================================================
# scan_stitch.tcl : stitch the scan chains by placed location
# ============================================================================

# Chain 0 holds the reg_clk flops. The clk flops are cut into vertical strips of
# equal count, one chain each, which run north up one half of the strip and back
# south down the other, so that every chain starts and ends near the south edge.
# Within each half the flops of one clock branch (behind one clock gate, or on the
# free clock) follow each other, since a hop between branches is skewed and takes
# hold cells on its QN to SI path.

set block [ord::get_db_block]

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A flop is a synchronizer's first stage when its D comes, through buffers and
# inverters only, from a flop of the other clock or from an asynchronous reset port.
proc first_stage {inst domain} {
    global flop_domain
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {rst_n reg_rst_n}} { return 1 }
        }
        set driver [output_driver $net]
        if {$driver eq ""} { return 0 }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[dict exists $flop_domain [$source getName]]} {
            return [expr {[dict get $flop_domain [$source getName]] ne $domain}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# ---------------------------------------------------------------- flops by clock
set flop_domain {}
foreach domain {clk reg_clk} {
    foreach cell [all_registers -clock $domain -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flop_domain [$inst getName] $domain }
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $flop_domain [$inst getName]]} {
        error "scan stitch: [$inst getName] is clocked by neither clk nor reg_clk"
    }
}

set core_flops {}
set register_flops {}
dict for {name domain} $flop_domain {
    set inst [$block findInst $name]
    lassign [location $inst] x y
    set branch [[[$inst findITerm CLK] getNet] getName]
    if {$domain eq "clk"} { lappend core_flops [list $inst $x $y $branch] } else { lappend register_flops [list $inst $x $y] }
}

# ---------------------------------------------------------------- chain order
set chains {}
lappend chains [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $register_flops]] { lindex $entry 0 }]

set core_flops [lsort -integer -index 1 $core_flops]
set strips [expr {$scan_chains - 1}]
set count  [llength $core_flops]
for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last  [expr {($strip + 1) * $count / $strips - 1}]
    set members [lrange $core_flops $first $last]
    set half [expr {[llength $members] / 2}]
    set north [lsort -index 3 [lsort -integer -increasing -index 2 [lrange $members 0 [expr {$half - 1}]]]]
    set south [lsort -index 3 [lsort -integer -decreasing -index 2 [lrange $members $half end]]]
    lappend chains [lmap entry [concat $north $south] { lindex $entry 0 }]
}

# ---------------------------------------------------------------- stitch
set index 0
foreach chain $chains {
    set domain [expr {$index == 0 ? "reg_clk" : "clk"}]

    # End no chain on a synchronizer's first stage: the last flop that is none
    # moves to the end. Synchronizers stand together, so several can close a chain.
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        if {![first_stage [lindex $chain $last] $domain]} break
    }
    if {$last < 0} { error "scan stitch: chain $index holds only synchronizer first stages" }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set in_port [$block findBTerm "scan_in\[$index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $net
    }
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }

    # The scan output was tied low in the RTL: its tie and port buffer go, and the port joins the last QN.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    if {$old ne "NULL"} {
        set driver [output_driver $old]
        odb::dbNet_destroy $old
        while {$driver ne ""} {
            set inst [$driver getInst]
            set input [$inst findITerm A]
            set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $inst
            set driver ""
            if {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
                set driver [output_driver $upstream]
                odb::dbNet_destroy $upstream
            }
        }
    }
    puts [format "scan chain %2d: %5d flops (%s)" $index [llength $chain] $domain]
    incr index
}
