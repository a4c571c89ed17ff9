# ============================================================================
# synth.tcl : synthesis of jtb at the slow corner
# ============================================================================

set out      $::env(SYNTH_OUT)
set sources  $::env(RTL_FILES)
set sdc      $::env(SYNTH_SDC)
set platform $::env(PLATFORM_DIR)
set liberty  $platform/lib/NLDM

file mkdir $out
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
# LVT first: it sets the units (ps, fF) and gives the flops. RVT is read for the
# instantiated clock gate and the port driver only. Macros come last.
set libraries {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib
               INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
    lappend libraries $liberty/asap7sc7p5t_$group
}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64} {
    lappend libraries $liberty/$macro.lib
}
read_liberty {*}$libraries

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}

# ---------------------------------------------------------------- cell choice
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH after the floorplan.
# HB delay cells are kept for hold repair. The fractional-drive cells are free: the router
# reached all of them without a marker in the densest bins (plan section 5).
set_dont_use {HB* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASR* *_ASAP7_75t_R}
# Enables shared by four bits or more become clock gates.
unset_dont_use ICGx1_ASAP7_75t_L
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ---------------------------------------------------------------- design
# Registers keep their polarity. Constant and equal ones go, which the RTL check of
# sign-off and the equivalence job follow.
set_register_policy free
set_design_rules -same_polarity

read_rtl -top jtb -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort max -goal area -stages $out/stages

# ---------------------------------------------------------------- results
report_results                 > $out/results.rpt
report_cell_usage              > $out/cells.rpt
report_checks -path_count 20   > $out/paths.rpt
report_estimate                > $out/estimate.rpt
write_netlist $out/jtb.v
write_hints $out/hints
