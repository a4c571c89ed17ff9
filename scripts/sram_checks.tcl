# ============================================================================
# sram_checks.tcl : SRAM input slack with and without the check derate
# ============================================================================

set corners [list $::env(SRAM_CORNER)]
source flow/settings.tcl
if {[info exists ::env(SRAM_SDC)]} { set func_sdc $::env(SRAM_SDC) }
source flow/libraries.tcl

read_db $::env(SRAM_ODB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SRAM_SPEF)

set macros [get_cells -filter "ref_name =~ fake*"]
set pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[get_property $pin name] ne "clk"} { lappend pins $pin }
}
if {[llength $pins] == 0} { error "sram_checks: no SRAM input pin" }
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeram_256x64}]

# Worst slack over the SRAM inputs in both modes; the second pair of columns
# sets the check derate back to 1.
proc worst {side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -to $::pins -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "sram_checks: no $side path to an SRAM input" }
    return $worst
}

set side [expr {$::env(SRAM_CORNER) eq "FF" ? "min" : "max"}]
set stream [open $::env(SRAM_OUT) w]
foreach {mode level} {func 0 shift 1} {
    set_case_analysis $level [get_ports scan_en]
    set derated [worst $side]
    set_timing_derate -early -cell_check 1.0 $sram_cells
    set_timing_derate -late  -cell_check 1.0 $sram_cells
    set plain [worst $side]
    set_timing_derate -early -cell_check 1.10 $sram_cells
    set_timing_derate -late  -cell_check 1.10 $sram_cells
    puts $stream [format "%s %s %s derated %.2f plain %.2f pins %d" $mode $::env(SRAM_CORNER) \
                      [expr {$side eq "min" ? "hold" : "setup"}] $derated $plain [llength $::pins]]
}
close $stream
