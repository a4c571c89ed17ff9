# ============================================================================
# jtb_func.sdc : functional mode constraints, ps and fF
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk     -period 1176  [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# ---------------------------------------------------------------- mode
# Scan shift is off in functional mode; the shift mode holds scan_en at 1.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [get_ports {s_idx_*}]
set_load 4  [get_ports {m_desc*}]
set_load 10 [get_ports {m_tape_* m_patch_*}]
set_load 5  [get_ports {reg_* clk rst_n scan_*}]

source constraints/jtb_common.sdc
