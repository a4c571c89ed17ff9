# ============================================================================
# targets.tcl : repair targets of stepping B, shared by the B and C ECOs
# ============================================================================

# Targets sit inside the B limits of 100 ps transition and 0 ps hold. The hold
# target is the largest gap, FF session minus sign-off, at the endpoints under
# 30 ps of ECO slack of two B databases, rounded up to 0.5 ps: 6.82 ps on the B
# of the 10% slew A and 5.21 ps on that of the 5% slew A (run b07), both at SRAM
# write pins. The 7 ps target leaves 0.18 ps over the larger. At the endpoints
# under 12 ps the gap was at most 1.99 ps, so an endpoint left at the target
# keeps about 5 ps at sign-off.
# The gap is the router's extraction, which reads more capacitance than sign-off's.
set b_max_slew        100
set slew_target       95
set hold_target       7
