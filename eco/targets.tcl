# ============================================================================
# targets.tcl : repair targets of stepping B, shared by the B and C ECOs
# ============================================================================

# Targets sit inside the B limits of 100 ps transition and 0 ps hold. At the
# endpoints under 30 ps of hold, the FF session read up to 6.81 ps more slack
# than the sign-off slack check, at an SRAM input of the B database built on an
# A repaired to its own limits (run b06a), so hold is repaired to 7 ps.
set b_max_slew        100
set slew_target       95
set hold_target       7
