# ============================================================================
# align_tracks.tcl : routing tracks onto the cell grid
# ============================================================================

# Sourced by flow/floorplan.tcl through POST_TRACKS_TCL, after the platform tracks.
align_tracks
