# ============================================================================
# settings.tcl : floorplan and flow settings of jtb
# ============================================================================

set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform_dir $::env(PLATFORM_DIR) }
set build_dir    $::env(BUILD_DIR)
set func_sdc     constraints/jtb_func.sdc
set sram_masters {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64}

# ---------------------------------------------------------------- cells
# RVT stays for the instantiated clock gates and the port driver only, and SLVT
# for the clock tree only. The HB delay cells are freed for hold repair alone.
set dont_use_cells {HB* DFFHQx4* DFFLQ* DHL* DLL* DFFASR* *_ASAP7_75t_R *_ASAP7_75t_SL}
set hold_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ---------------------------------------------------------------- floorplan
set target_utilization 0.52
# Final cell and tap area over the area of the scan netlist. Run r06c ended at
# 54.3% with 1.10, so the core is grown by 54.3/52 to land the final layout on target.
set placement_growth   1.16
set core_aspect        1.90
set core_margin        2.16
set site_name          asap7sc7p5t
set site_width         0.054
set row_height         0.270
# Outline fixed at RTL freeze: a core of 5,081 sites by 536 rows (274.374 by
# 144.72 um), die 278.694 by 149.040 um. The area rule above sized it then, and
# the floorplan only reports what that rule gives now.
set core_sites         5081
set core_rows          536

# ---------------------------------------------------------------- macros
set macro_channel      10.0
# Pairs stand apart by this much, since each macro is nudged onto its own track phase.
set pair_gap           1.0
set west_strip         20.0
set south_clearance    30.0
set router_gap         20.0
set east_strip         15.0
set macro_halo         2.0

# ---------------------------------------------------------------- pins
set edge_layers_horizontal {M4 M6}
set edge_layers_vertical   {M5 M7}
set south_pin_span         28.0

# ---------------------------------------------------------------- taps
set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25

# ---------------------------------------------------------------- power grid
set rail_width         0.018
set m5_strap_width     0.120
set m5_strap_pitch     5.400
set m6_strap_width     0.288
set m6_strap_pitch     5.400
set m7_strap_width     0.544
set m7_strap_pitch     10.800
set macro_strap_pitch  2.160

# ---------------------------------------------------------------- placement
set place_density      0.62
# Setup moves of placement repair; sizing waits for the clock tree
set place_setup_moves  {buffer unbuffer swap remap clone}
set place_setup_options {}
set end_fifo_pattern   {u_tape.u_drain.end_fifo_*}
set end_fifo_depth     16
# The region holds the FIFO's flops at twice their own area over the density,
# which leaves room for the read multiplexer that placement pulls in with them.
set end_fifo_spread    2.0
# Class bits of each 36-bit lane of the input head, 8 lanes of 4, and the logic
# levels searched behind them for the lane decode region
set lane_bits          36
set lane_class_low     32
set lane_class_flops   32
set decode_levels      48
set decode_spread      2.0
set scan_chains        16
# Ports whose fan-out cone is held beside the east edge, none in A, the logic
# levels searched, the region's spread and its inset from the core's east edge
set port_cone_ports    {}
set port_cone_levels   48
set port_cone_spread   2.0
set port_cone_inset    20.0

# ---------------------------------------------------------------- spare cells
# One cluster of the smallest LVT cell of each function, inputs held by its own ties.
set spare_cells {
    nand2  NAND2xp33_ASAP7_75t_L
    nor2   NOR2xp33_ASAP7_75t_L
    aoi22  AOI22xp33_ASAP7_75t_L
    oai22  OAI22xp33_ASAP7_75t_L
    xor2   XOR2xp5_ASAP7_75t_L
    inv    INVxp33_ASAP7_75t_L
    buf    BUFx2_ASAP7_75t_L
    tiehi  TIEHIx1_ASAP7_75t_L
    tielo  TIELOx1_ASAP7_75t_L
}
# Functions with inputs tied high, the others low
set spare_high_inputs  {nand2 aoi22 inv}
# Clusters by density: tiles of at most 36 um (34.30 by 28.94 um on this core)
# hold one cluster for each 400 um2 of cell area at global placement, rounded
# up, so the tiles of the middle band (400 to 600 um2) hold two. Register block
# cells count four times, which gives the tile of the register core, beside the
# register port corner, a third cluster for the register changes of stepping C.
set spare_pitch        36.0
set spare_share        400.0
set spare_register_weight 4.0
set spare_register_pattern {u_regs.*}
# Clusters for reach: every point of the free rows is kept within 20 um of a
# cluster site, 5 um inside the 25 um reach, for the spread of a cluster after
# legalization and the sampling of the rows. The spread reached 9.55 um on trial
# t1 (run r23), so check_spares measures the reach to the farthest cell of each
# cluster and holds it to 25 um.
set spare_cover        20.0
# Further clusters at named sites {name x y}. Stepping C rewires the read data
# of the register port, whose drivers stand near (18.5, 6.2) um, and the
# nearest cluster by the rules above lay 18.4 um away, too far for a buffer
# within B's 100 ps transition limit (run record c06).
set spare_named_sites  {regport_read 18.5 8.0}

# ---------------------------------------------------------------- electrical repair
# Percent of the slew and capacitance limits kept in hand by every repair. A is
# repaired to its own 140 ps limit, and B's 100 ps is left to the B ECO. On the A
# of run r26, built to 126 ps, the flow's extraction read 2,281 pins over 100 ps
# at SS 1.83 ps above the sign-off extraction on average, and 54 of them lower, by
# 3.46 ps at most (2.5% of the limit). At FF every pin over 70 ps read higher. An
# A built at 5% (133 ps, run r26d) under-read one hold cell input by 10.17 ps,
# and the B ECO on it then broke B's 100 ps limit at that pin in sign-off (run
# b07), so the margin stays at 10%, about four times the gap of the 126 ps A.
set slew_margin        10
set cap_margin         10

# The scan shift mode loads every output with 10 fF, more than the functional
# mode puts on the descriptor and register ports. Every repair step sizes the
# output drivers for it, because hold cells sized at 4 fF broke the shift
# mode's slew limit at the descriptor pins.
set shift_output_load  10

# ---------------------------------------------------------------- clock tree
# The tree is built of SLVT buffers, which are faster than LVT at SS and keep
# the insertion delay under its cap. They come to about 1% of the cells.
set trunk_buffer       BUFx16f_ASAP7_75t_SL
set trunk_width        0.16
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_skew_limit   60
set sram_clock_buffer  BUFx16f_ASAP7_75t_SL
set sram_near_buffer   BUFx12f_ASAP7_75t_SL
set sram_clock_reach   25.0
# A far pin whose wire from its first buffer is longer than this starts a level
# higher again: in run r29 the 144 um wire of tape bank 6's read clock put that
# pin 10 ps after every flop, at 352.9 ps.
set sram_clock_far_reach 100.0
set sram_delay_cell    HB1xp67_ASAP7_75t_L

# Late clock sinks (flow/cts.tcl). The tree of release run r36 read 388.2 ps at
# its latest pin after routing, against the 350 ps cap, and 389.8 ps in the tree
# stage's own timer: the latest pins sat behind the completion buffers' gates and
# at the far tape banks' read clocks. Cells on the paths of sinks later than the
# bound are sized up, where no sink below them lies within 25 ps of the earliest.
set cts_late_sink_arrival 335
set cts_late_sink_rounds  3
set cts_early_sink_margin 25
set cts_late_sink_slew    80
set cts_late_sink_sizes   {BUFx4 BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5}
set cts_late_gate_hoist   1
set cts_late_gate_net_limit 2
set cts_late_gate_margin  10
# Hold is repaired to the 5 ps uncertainty of the constraints and this margin.
# The flow's extraction reads about 11% more capacitance a net than the sign-off
# extraction, so the flow reads hold high where wires are long, most at SRAM
# inputs. With the sign-off parasitics the flow's FF session came within 0.34 ps
# of sign-off (run r26). On the A of run r26 the largest gap under 20 ps in either
# reading was 5.87 ps, at an SRAM input that sign-off reads at 16.74 ps, in both
# modes, and 3.87 ps on the A built with the 5% slew margin, so the margin stays
# at 6 ps. Paths from input ports read up to 13 ps
# high with SS loaded too, so a last hold pass runs at FF alone (flow/hold.tcl).
set hold_margin        6

# ---------------------------------------------------------------- parasitics
# Ohms a cut for the sign-off extraction, as the kit's RC settings give them
set via_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# ---------------------------------------------------------------- routing
set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M4
set routing_adjustment 0.25
# The router's own passes repair on its own extraction, which reads hold up to
# 7.4 ps high at SRAM inputs, so they keep the margins of release 1.4 (run
# r26), and the passes on the sign-off extraction repair what those leave.
set routed_hold_margin 6
set routed_slew_margin 10
# Cells of a region moved off the rows of another region, where regions overlap
set separate_region_cells 0

# ---------------------------------------------------------------- repair on sign-off parasitics
# The last transition pass of recovery and the last hold pass of the hold stage
# run on the sign-off extraction, round after round until nothing changes.
# On the grade the hold pass changed 364, 14 and then 3 nets, so five rounds
# are allowed.
# Each margin is the largest residual, flow less sign-off on the same
# parasitics, over the endpoints under 30 ps in the A databases of the
# correlation runs, and an allowance: 1 ps of hold, rounded up to 0.5 ps, and
# 2% of the transition limit, rounded up to 1%. The largest hold residual was
# 1.36 ps, on an input port path of the A built at 0.64 placement density, and
# the largest transition residual 0.70 ps (0.5%), where the flow read higher.
set signoff_hold_margin   2.5
set signoff_slew_margin   3
set signoff_repair_rounds 5

# ---------------------------------------------------------------- recovery
# Setup slack kept at SS when cells are sized down for area on the routed layout.
# The router takes a recovery back whole where one endpoint ends under the
# margin: at 10 ps it did so on the A of run r29 (12,882.7 um2 kept). At 5 ps
# the recovery of the same routed layout was kept (12,758.7 um2), and on a
# trial A built with it the sign-off timing checks read +7.1 ps of setup at SS
# (run r30).
set recover_setup_margin 5

# ---------------------------------------------------------------- finish
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ---------------------------------------------------------------- grade overlay
# A grade's own settings follow those above only where GRADE_SETTINGS names
# them, so that A, B and C build from these values alone.
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS) }
