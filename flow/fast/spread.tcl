# ============================================================================
# spread.tcl : perturbations of the grade for the spread runs
# ============================================================================

# The thread counts are set by make alone. The move of decode_clear takes the
# lane decode region just clear of the end FIFO region, as in run f06.
switch -- $::env(FAST_SPREAD) {
    threads1       {}
    threads3       {}
    decode_west    { set region_offsets {lane_decode {-1.0 0.0}} }
    decode_clear   { set region_offsets {lane_decode {-2.541 0.0}} }
    fifo_east      { set region_offsets {end_fifo {1.0 0.0}} }
    cone_south     { set region_offsets {port_cone {0.0 -1.0}} }
    cone_west      { set region_offsets {port_cone {-1.0 0.0}} }
    density_low    { set place_density 0.60 }
    default        { error "spread: no perturbation named $::env(FAST_SPREAD)" }
}
