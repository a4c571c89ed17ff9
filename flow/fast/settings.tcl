# ============================================================================
# settings.tcl : settings of the 950 MHz fast grade
# ============================================================================

set func_sdc constraints/fast/jtb_fast_func.sdc

# ---------------------------------------------------------------- cells
set dont_use_cells {HB* DFFHQx4* DFFLQ* DHL* DLL* DFFASR* *_ASAP7_75t_R *_ASAP7_75t_SL}

# ---------------------------------------------------------------- clock tree
set hold_margin        6
set routed_hold_margin 6
