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

# Legalization moved 300 cells of placement repair more than 10 um, up to
# 109.2 um, out of and into fenced regions, and the grade left the placement
# stage at -233.6 ps, which the tree stage then repaired with 550.9 um2 of
# cells. A second repair on the legal placement ends the stage at +34.3 ps.
set place_repair_after_legalize 1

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
# The tree stage's setup repair left with 14 clock gate enables of the tape
# write gates failing by up to 199 ps, and its first pass sized 23,122 cells for
# them (+436.7 um2). Without sizing moves the repair meets setup for 123.9 um2.
set cts_setup_moves {unbuffer swap remap clone vt_swap buffer}

# The same at global route, where ten failing endpoints had the repair size
# 25,294 cells: the stage then added 440.5 um2, and 368.4 um2 without sizing
# moves, most of it hold buffers in both cases.
set route_setup_moves $cts_setup_moves

# The tree stage's setup repair runs without an area cap, as in A. The grade's
# cells exceed its 13,400 um2 goal before this repair, and a cap at the goal
# stops the repair with an error.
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

# ---------------------------------------------------------------- gate lever trial
# The hold multiplexers of run f08 are built only where FAST_GATE_LEVER is 1.
# They ended the final layout 151.8 um2 over the area goal and 1.5 ps of setup
# under the grade without them, whose port-fed gates meet timing in the cone
# region, so the grade keeps its clock gates.
if {[info exists ::env(FAST_GATE_LEVER)] && $::env(FAST_GATE_LEVER) eq "1"} { source flow/fast/gate_lever.tcl }

# ---------------------------------------------------------------- spread runs
if {[info exists ::env(FAST_SPREAD)] && $::env(FAST_SPREAD) ne ""} { source flow/fast/spread.tcl }

# ---------------------------------------------------------------- late clock sinks
# The record buffer counted by record took the grade's latest clock pins to
# 361.7 ps in release run r32, over the 350 ps insertion cap: behind the clock
# gates of its columns the builder left a weak gate and heavy leaf nets. The
# tree stage sizes up the buffers and gates on the paths of sinks later than
# 328 ps in its own timer, and takes out padding buffers there, but only where
# no sink below them lies within 25 ps of the earliest, so that the skew does
# not grow from below (flow/cts.tcl). The routed layout reads the latest pins
# about 17 ps later than the tree stage: at a bound of 335 ps they read 352.6
# ps (trial layout f15), at 328 ps 344.1 ps with 62.5 ps of skew (f17); at 320
# ps the stage sized 1,160 tree cells and the route kept four violations (f16).
set cts_late_sink_arrival 328
set cts_late_sink_rounds  3
set cts_early_sink_margin 25
# A round's sizes are taken back on a net whose pins then switch slower than
# 80 ps in the tree stage's estimate: the sign-off transition limit is 100 ps,
# and the routed leaf net of release run r33 read 102.8 ps against 88.0 ps here.
set cts_late_sink_slew    80
set cts_late_sink_sizes   {BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}
