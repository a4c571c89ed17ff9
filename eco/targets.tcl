# ============================================================================
# targets.tcl : repair targets of stepping B, shared by the B and C ECOs
# ============================================================================

# Targets sit inside the B limits of 100 ps transition and 0 ps hold. Every
# session of the B and C ECOs times on the sign-off extraction, so the targets
# cover the residual between the ECO's timer and sign-off's on the same
# parasitics and an allowance. Over four B databases the ECO's FF session read
# hold at most 1.36 ps above sign-off, on a register port path of the B of the
# A placed at 0.64 density, and transitions at most 0.48 ps (0.48%) below it.
# The hold target adds 1 ps and rounds up to 0.5 ps, the transition target
# adds 2% of the limit and rounds up to 1%.
set b_max_slew        100
set slew_target       97
set hold_target       2.5
