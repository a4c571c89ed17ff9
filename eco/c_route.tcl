# ============================================================================
# c_route.tcl : stepping C nets routed with every other net held
# ============================================================================

source flow/settings.tcl
source flow/metrics.tcl
source eco/wires.tcl
set reports $build_dir/reports

# ---------------------------------------------------------------- patched layout
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
}
read_def $build_dir/eco_patched.def
set block [ord::get_db_block]
source $build_dir/eco_c_state.tcl

set changed [dict create]
set stream [open $reports/eco_c_nets.txt]
while {[gets $stream name] >= 0} {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "c_route: no net $name in eco_patched.def" }
    dict set changed $name $net
}
close $stream
if {[dict size $changed] == 0} { error "c_route: eco_c_nets.txt names no net" }

set held_top_level [[[[ord::get_db] getTech] findLayer $held_top_layer] getRoutingLevel]

proc upper_shapes {net} {
    global held_top_level
    if {[$net getWire] eq "NULL"} { return {} }
    return [lsort [lmap shape [wire_shapes [$net getWire]] {
        expr {[lindex $shape 0] > $held_top_level ? $shape : [continue]}
    }]]
}

set upper_before [dict map {name net} $changed { upper_shapes $net }]

# ---------------------------------------------------------------- held nets
# The router reroutes or moves any wire of an ordinary net, whatever its type
# or dont_touch says. Every net but the changed ones is made special, with each
# of its shapes copied into a special wire, so that it stands as an obstacle.
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net FIXED]
        set walk [odb::dbWireShapeItr]
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set origin [$via getBBox]
                set x [expr {[$shape xMin] - [$origin xMin]}]
                set y [expr {[$shape yMin] - [$origin yMin]}]
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "c_route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# ---------------------------------------------------------------- routing
# The router's own top layer stays at that of B, because it routes anew every
# net with wire above it, and a changed net can keep its wires of B there.
# The changed nets are then held to the low layers by the hook's per-net
# layers alone, so a session without that command stops before routing.
set_routing_layers -signal $min_routing_layer-$held_top_layer
source_hooks
if {[info commands keep_net_layers] eq ""} {
    error "c_route: ECO_C_HOOKS_TCL gives no keep_net_layers, so the changed nets cannot be held to $min_routing_layer-$held_top_layer"
}
keep_net_layers [dict keys $changed] $min_routing_layer $held_top_layer
global_route -congestion_iterations 50 -critical_nets_percentage 0
set route_drc $reports/eco_c_route_drc.rpt
detailed_route -output_drc $route_drc -droute_end_iter 64 -verbose 0 \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set violations [count_markers $route_drc [router_markers DRC]]

# Only the changed nets can be routed here, so a retry takes those that a
# marker names and never touches a held net.
for {set retry 1} {$retry <= 2 && $violations > 0} {incr retry} {
    set marked {}
    foreach name [marker_nets [read_markers $route_drc]] {
        set name [string map {\\ ""} $name]
        if {[dict exists $changed $name]} { lappend marked $name }
    }
    if {[llength $marked] == 0} { error "c_route: $route_drc holds $violations markers on held nets alone" }
    puts "c_route: $violations routing violations, [llength $marked] changed nets routed again"
    global_route -start_incremental
    foreach name $marked {
        set wire [[dict get $changed $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $route_drc -droute_end_iter 64 -verbose 0 \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    set violations [count_markers $route_drc [router_markers DRC]]
}
# Markers that remain stand where the held wires leave too little room at the
# inputs of a spare, such as two changed nets on neighbouring pins. Those spares
# are listed, and the next mapping leaves them out.
if {$violations > 0} {
    set window [ord::microns_to_dbu 1.0]
    set blocked {}
    foreach marker [read_markers $route_drc] {
        lassign [lindex $marker 3] x0 y0 x1 y1
        set x0 [expr {[ord::microns_to_dbu $x0] - $window}]
        set y0 [expr {[ord::microns_to_dbu $y0] - $window}]
        set x1 [expr {[ord::microns_to_dbu $x1] + $window}]
        set y1 [expr {[ord::microns_to_dbu $y1] + $window}]
        foreach source [lindex $marker 1] {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set name [string map {\\ ""} $name]
            if {![dict exists $changed $name]} continue
            foreach iterm [[dict get $changed $name] getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match spare_* [$inst getName]]} continue
                set box [$inst getBBox]
                if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
                if {[$inst getName] ni $blocked} { lappend blocked [$inst getName] }
            }
        }
    }
    if {[llength $blocked] > 0} {
        set stream [open $reports/eco_c_excluded.txt a]
        puts $stream [join $blocked "\n"]
        close $stream
        error "c_route: $violations routing violations left in $route_drc, at the inputs of [join $blocked {, }], which the next mapping leaves out"
    }
    error "c_route: $violations routing violations left in $route_drc"
}

# Above the held top layer a changed net keeps exactly the wires it came with.
set climbed {}
dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} { error "c_route: the changed net $name has no wires" }
    if {[upper_shapes $net] ne [dict get $upper_before $name]} { lappend climbed $name }
}
# A net of B that keeps its upper wires can still be routed anew below the
# held top layer, which changes the upper masks. The spares that it feeds are
# listed, and the next mapping reads the net at other spares.
if {[llength $climbed] > 0} {
    set blocked {}
    foreach name $climbed {
        foreach iterm [[dict get $changed $name] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match spare_* [$inst getName]] && [$inst getName] ni $blocked} {
                lappend blocked [$inst getName]
            }
        }
    }
    set message "c_route: new wires above $held_top_layer on [join $climbed {, }]"
    if {[llength $blocked] > 0} {
        set stream [open $reports/eco_c_excluded.txt a]
        puts $stream [join $blocked "\n"]
        close $stream
        error "$message, at the inputs of [join $blocked {, }], which the next mapping leaves out"
    }
    error $message
}
write_def $build_dir/eco_routed.def
