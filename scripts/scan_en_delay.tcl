# ============================================================================
# scan_en_delay.tcl : settling of the scan enable tree at SS
# ============================================================================

# The case analysis of the shift mode is taken off, so that the tree is timed
# as an unconstrained path to every scan-enable pin.
set corners {SS}
source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(SCAN_EN_DB)
set ::clock_tree_built 1
read_sdc constraints/jtb_shift.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SCAN_EN_SPEF)
unset_case_analysis [get_ports scan_en]
report_checks -from [get_ports scan_en] -unconstrained -path_delay max -format end -group_path_count 3
report_checks -from [get_ports scan_en] -unconstrained -path_delay max
