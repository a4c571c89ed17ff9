# ============================================================================
# router_extract.tcl : the router's extraction of a final layout
# ============================================================================

# For the comparison of the two extractions only: the flow itself times and
# repairs on the sign-off extraction.
source flow/settings.tcl

read_db $::env(ROUTER_ODB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ROUTER_SPEF)
