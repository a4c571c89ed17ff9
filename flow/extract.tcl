# ============================================================================
# extract.tcl : sign-off extraction of a routed layout
# ============================================================================

# Runs in OpenROAD on a DEF written by the flow, and writes the SPEF that the
# flow's sessions read back. The router's own extraction reads about 12% more
# wire capacitance than sign-off on every net class, and none of its settings
# closes that gap, so this step is taken from sign-off's own extraction.
source flow/settings.tcl

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
}
read_def $::env(EXTRACT_DEF)

# ---------------------------------------------------------------- via resistance
# Ohms a cut, as sign-off sets them on the technology before it extracts.
dict for {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ---------------------------------------------------------------- extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
