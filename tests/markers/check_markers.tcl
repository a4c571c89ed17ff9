# ============================================================================
# check_markers.tcl : router marker reports, good and damaged
# ============================================================================

# tclsh tests/markers/check_markers.tcl OUT_DIR, from the top of the repository.
# The damaged copies are written to OUT_DIR and kept there.
source flow/metrics.tcl

set here [file dirname [info script]]
set out  [lindex $argv 0]
if {$out eq ""} { error "usage: tclsh tests/markers/check_markers.tcl OUT_DIR" }
file mkdir $out
set failed 0

proc read_lines {file} {
    set stream [open $file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    return $lines
}

proc write_lines {file lines} {
    set stream [open $file w]
    puts -nonewline $stream [join [concat $lines {{}}] \n]
    close $stream
}

proc expect_count {name file total count} {
    global failed
    if {[catch {count_markers $file $total} result]} {
        puts "FAIL  $name: stopped on a good report: $result"
        incr failed
    } elseif {$result != $count} {
        puts "FAIL  $name: read $result markers, expected $count"
        incr failed
    } else {
        puts "pass  $name: $result markers"
    }
}

proc expect_stop {name file total pattern} {
    global failed
    if {![catch {count_markers $file $total} result]} {
        puts "FAIL  $name: read $result markers from a damaged report"
        incr failed
    } elseif {![string match $pattern $result]} {
        puts "FAIL  $name: stopped for another reason: $result"
        incr failed
    } else {
        puts "pass  $name: stopped: $result"
    }
}

# ---------------------------------------------------------------- good reports
# Both come from one route stage of the A layout. The totals are those of the
# router's own marker categories in the database of that stage (DRC and Global
# route), read with router_markers.
set drc        $here/route_drc.rpt
set congestion $here/congestion.rpt
set drc_total        3
set congestion_total 152

expect_count drc        $drc        $drc_total        3
expect_count congestion $congestion $congestion_total 152
write_lines $out/clean.rpt {}
expect_count clean      $out/clean.rpt 0 0

# Nets named at the markers, as the ECO reroutes them
set nets [lsort [marker_nets [read_markers $drc]]]
if {$nets eq {VDD _017531_}} {
    puts "pass  drc nets: $nets"
} else {
    puts "FAIL  drc nets: $nets"
    incr failed
}

# ---------------------------------------------------------------- damaged reports
set lines [read_lines $drc]

write_lines $out/renamed_type.rpt [lreplace $lines 6 6 "violation: Short"]
expect_stop renamed_type $out/renamed_type.rpt $drc_total "*renamed_type.rpt:7: expected a violation type*"

write_lines $out/cut.rpt [lrange $lines 0 end-1]
expect_stop cut $out/cut.rpt $drc_total "*cut.rpt ends inside the marker of line 7"

write_lines $out/marker_lost.rpt [lrange $lines 0 end-3]
expect_stop marker_lost $out/marker_lost.rpt $drc_total "*holds 2 markers, the router counts 3"

write_lines $out/box_changed.rpt [lreplace $lines 8 8 "\tbbox = 226.3440 119.0880 226.3800 119.1120 on Layer M4"]
expect_stop box_changed $out/box_changed.rpt $drc_total "*box_changed.rpt:9: expected a box and layer*"

write_lines $out/unknown_source.rpt [lreplace $lines 7 7 "\tsrcs: net:_017531_ pin:VDD"]
expect_stop unknown_source $out/unknown_source.rpt $drc_total "*unknown_source.rpt:8: expected sources of the known kinds*"

write_lines $out/summary_line.rpt [concat $lines {{Total violations: 3}}]
expect_stop summary_line $out/summary_line.rpt $drc_total "*summary_line.rpt:10: expected a violation type*"

# The same three markers written as JSON
set json [list "\{" "  \"DRC\": \{" "    \"violations\": \["]
foreach marker [read_markers $drc] {
    lassign $marker type sources comment box layer
    lappend json "      \{\"type\": \"$type\", \"layer\": \"$layer\", \"box\": \[[join $box {, }]\]\},"
}
lappend json "    \]" "  \}" "\}"
write_lines $out/json.rpt $json
expect_stop json $out/json.rpt $drc_total "*json.rpt:1: expected a violation type*"

expect_stop missing $out/missing.rpt $drc_total "*cannot read*missing.rpt*"
expect_stop never_written $out/clean.rpt $drc_total "*holds 0 markers, the router counts 3"

set lines [read_lines $congestion]
write_lines $out/congestion_line_lost.rpt [lreplace $lines 201 201]
expect_stop congestion_line_lost $out/congestion_line_lost.rpt $congestion_total \
    "*congestion_line_lost.rpt:202: expected the sources*"

# ---------------------------------------------------------------- result
if {$failed > 0} {
    puts "$failed cases failed"
    exit 1
}
puts "all cases passed"
