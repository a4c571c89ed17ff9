# ============================================================================
# settings.tcl : settings of the 950 MHz fast grade
# ============================================================================

set func_sdc constraints/fast/jtb_fast_func.sdc

# ---------------------------------------------------------------- cells
# SLVT is free outside the clock tree too. Placement repair may swap the cells
# of failing cones to it, and the share is read at each stage against the
# specification's 32%.
set dont_use_cells {HB* DFFHQx4* DFFLQ* DHL* DLL* DFFASR* *_ASAP7_75t_R}

# ---------------------------------------------------------------- placement
lappend place_setup_moves vt_swap

# ---------------------------------------------------------------- clock tree
set hold_margin        6
set routed_hold_margin 6
