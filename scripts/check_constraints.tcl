# ============================================================================
# check_constraints.tcl : constraints as the timer applies them
# ============================================================================

set corners {SS}
source flow/settings.tcl
source flow/libraries.tcl

# ---------------------------------------------------------------- design
read_verilog $::env(CHECK_NETLIST)
link_design jtb

# ---------------------------------------------------------------- constraints
# Written back after reading, so that a value set twice shows only as it binds.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
write_sdc -no_timestamp $::env(CHECK_OUT)

# The written values are in the library's time unit.
set out [open $::env(CHECK_OUT) a]
puts $out "# time_unit_s [sta::unit_scale time]"
close $out
