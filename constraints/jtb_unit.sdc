# ============================================================================
# jtb_unit.sdc : clocks of one unit synthesized alone
# ============================================================================

# Only the clocks are given, so a unit's size can be set beside its share of the
# flat netlist. Ports have no budgets, and a clock that the unit lacks matches
# no port and is dropped with a warning.

# ---------------------------------------------------------------- clocks
create_clock -name clk     -period 1176  [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_groups -asynchronous -group clk -group reg_clk

# ---------------------------------------------------------------- mode
set_case_analysis 0 [get_ports scan_en]
