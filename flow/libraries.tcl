# ============================================================================
# libraries.tcl : timing libraries and corners for every stage
# ============================================================================

set lib_dir $platform_dir/lib/NLDM

# SS is the setup corner; FF joins it for hold from the clock tree on.
# The SRAMs have one typical view, which serves every corner.
if {![info exists corners]} { set corners {SS} }
define_corners {*}$corners
foreach corner $corners {
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach master $sram_masters {
        lappend files $lib_dir/$master.lib
    }
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
