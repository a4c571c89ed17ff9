# ============================================================================
# settings.tcl : settings of the 950 MHz fast grade
# ============================================================================

set func_sdc constraints/fast/jtb_fast_func.sdc

# ---------------------------------------------------------------- cells
# SLVT is free outside the clock tree too. Placement repair may swap the cells
# of failing cones to it, and the share is read at each stage against the
# specification's 32%.
# The DC clock gates are barred, because their enable setup is 35 to 40 ps
# above that of the plain ICGx1 to ICGx5 at the same clock and enable slew,
# and repair gave two port-fed gates of A such cells.
set dont_use_cells {HB* DFFHQx4* DFFLQ* DHL* DLL* DFFASR* *_ASAP7_75t_R ICG*DC_ASAP7_75t_*}

# ---------------------------------------------------------------- placement
# Placement repair swaps threshold voltage and does not buffer. Its buffering
# pass added 5.5% of cell area for 22 ps, and legalization then lost more.
set place_setup_moves {unbuffer swap remap clone vt_swap}

# The cone of the tape ready input stands beside its pin, because its 650 ps
# budget leaves 367 ps of the period and the drain control lay 157 um away.
set port_cone_ports    {m_tape_tready m_patch_tready}

# ---------------------------------------------------------------- spare cells
# One cluster each in the rows next to the two patch-queue macros at the east
# end, whose region holds no cluster by A's rules.
set spare_named_sites {
    east_south 253.0 46.6
    east_north 253.0 102.4
}

# ---------------------------------------------------------------- clock tree
set cts_gate_steps     {flow/fast/gate_enables.tcl}
set hold_margin        6
set routed_hold_margin 6

# ---------------------------------------------------------------- routing
# The end FIFO and lane decode regions of the grade overlap by 2.5 um.
set separate_region_cells 1

# ---------------------------------------------------------------- recovery
# The routed layout meets setup by about 6 ps in the flow's view, under A's
# 10 ps, so recovery sized nothing down. At 5 ps it runs, and sign-off read
# setup 0.4 ps above the flow on the routed layout of run f04.
set recover_setup_margin 5
