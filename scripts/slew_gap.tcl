# ============================================================================
# slew_gap.tcl : pin transitions of a routed database at one corner
# ============================================================================

set corners [list $::env(GAP_CORNER)]
source flow/settings.tcl
if {[info exists ::env(GAP_SDC)]} { set func_sdc $::env(GAP_SDC) }
source flow/libraries.tcl

read_db $::env(GAP_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(GAP_SPEF)

# Every pin above the listing floor is written with its transition, so the
# sign-off command's worst pins can be looked up in the flow's own view.
unset_case_analysis [get_ports scan_en]
set_max_transition $::env(GAP_FLOOR) [current_design]
report_check_types -max_slew -violators > $::env(GAP_OUT)
