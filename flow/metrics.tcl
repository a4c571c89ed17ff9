# ============================================================================
# metrics.tcl : stage figures for the run table
# ============================================================================

# Writes reports/STAGE.metrics as name and value lines. Cells and area leave out
# taps, fill and macros; utilization counts cells, taps and macros over the core.
proc write_metrics {stage {extra {}}} {
    global build_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set used_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        set class [$master getType]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set used_area [expr {$used_area + $area}]
        if {[$master isBlock] || $class eq "CORE_WELLTAP"} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
    set file [open $build_dir/reports/$stage.metrics w]
    puts $file "stage $stage"
    puts $file [format "wns %.1f" [worst_slack -max]]
    puts $file [format "tns %.1f" [total_negative_slack -max]]
    puts $file [format "hold_wns %.1f" [worst_slack -min]]
    puts $file "cells $cells"
    puts $file [format "cell_area %.1f" $cell_area]
    puts $file [format "utilization %.1f" [expr {100.0 * $used_area / $core_area}]]
    dict for {name value} $extra { puts $file "$name $value" }
    close $file
}

# Markers in a congestion or DRC report of the router, one per violation.
proc count_markers {file} {
    set count 0
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $stream
    return $count
}
