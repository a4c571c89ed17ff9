# ============================================================================
# gate_clones.tcl : port-fed clock gates cloned down to the leaves
# ============================================================================

# Study alternative to the hold multiplexers, sourced after flow/fast/gate_enables.tcl
# in the clock tree stage, before the trunk. Sets leaf_gates, the gates that the
# tree builder keeps at leaf level.

set gate_clone_size 24

set block [ord::get_db_block]

# ---------------------------------------------------------------- flop groups
# Splits the loads at the median of the longer side until each group fits.
proc split_loads {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 $half-1] $size] [split_loads [lrange $sorted $half end] $size]
}

# ---------------------------------------------------------------- clones
set leaf_gates {}
set clone_count 0
foreach name $short_gates {
    set gate   [$block findInst $name]
    set master [$gate getMaster]
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    set index 0
    foreach group [split_loads $loads $gate_clone_size] {
        set xs [lmap load $group { lindex $load 1 }]
        set ys [lmap load $group { lindex $load 2 }]
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        if {$index == 0} {
            set clone $gate
        } else {
            # Clone and net take their own names, because a netlist reader refuses a
            # net and a cell of the same name.
            set clone [odb::dbInst_create $block $master ${name}_clone_$index]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_clone_net_$index]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clone_count
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        lappend leaf_gates [$clone getName]
        incr index
    }
}
puts "port-fed gates moved to the leaves: [llength $short_gates], clones added: $clone_count"
