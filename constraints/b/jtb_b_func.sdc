# ============================================================================
# jtb_b_func.sdc : functional mode constraints, stepping B
# ============================================================================

source constraints/jtb_func.sdc

# ---------------------------------------------------------------- stepping B limits
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
