# ============================================================================
# gate_lever.tcl : hold multiplexer trial of the fast grade
# ============================================================================

# The DC clock gates are barred, because their enable setup is 35 to 40 ps
# above that of the plain ICGx1 to ICGx5 at the same clock and enable slew,
# and repair gave two port-fed gates of A such cells.
lappend dont_use_cells ICG*DC_ASAP7_75t_*

# ---------------------------------------------------------------- clock tree
set cts_gate_steps {flow/fast/gate_enables.tcl}
