# ============================================================================
# jtb_shift.sdc : scan shift mode constraints, ps and fF
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# ---------------------------------------------------------------- mode
# Every scan flop takes SI and every clock gate is held open while shifting.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_inputs]
set_load 10 [all_outputs]

source constraints/jtb_common.sdc
