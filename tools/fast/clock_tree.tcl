# ============================================================================
# clock_tree.tcl : study clock trees with leaf-level clock gates
# ============================================================================

# Sourced by flow/cts.tcl through CLOCK_TREE_TCL, after flow/fast/gate_clones.tcl
# has set leaf_gates. The builder keeps those gates at the leaves, so that their
# clock pins arrive next to the flops that they drive.
if {[info exists leaf_gates] && [llength $leaf_gates]} {
    set_cts_config -leaf_gates $leaf_gates
}
clock_tree_synthesis -root_buf $trunk_buffer -buf_list $clock_buffers -max_skew $clock_skew_limit \
    -sink_clustering_size 24
