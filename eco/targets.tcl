# ============================================================================
# targets.tcl : repair targets of stepping B, shared by the B and C ECOs
# ============================================================================

# Targets sit inside the B limits of 100 ps transition and 0 ps hold. Every
# session of the B and C ECOs times on the sign-off extraction, so the targets
# cover only the residual between the ECO's timer and sign-off's on the same
# parasitics (at most 0.34 ps of hold on the B of release 1.4) and an allowance:
# 1 ps of hold, rounded up to 0.5 ps, and 2% of the transition limit beside the
# transition residual. The correlation runs confirm both on three B databases.
set b_max_slew        100
set slew_target       97
set hold_target       1.5
