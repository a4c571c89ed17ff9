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
# Placement repair swaps threshold voltage and does not buffer. Its buffering
# pass added 5.5% of cell area for 22 ps, and legalization then lost more.
set place_setup_moves {unbuffer swap remap clone vt_swap}

# The cone of the tape ready input stands beside its pin, because its 650 ps
# budget leaves 367 ps of the period and the drain control lay 157 um away.
set port_cone_ports    {m_tape_tready m_patch_tready}

# ---------------------------------------------------------------- clock tree
set hold_margin        6
set routed_hold_margin 6
