# ============================================================================
# jtb_fast_shift.sdc : scan shift mode constraints, fast grade, ps and fF
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------- mode
# Every scan flop takes SI and every clock gate is held open while shifting.
# scan_en is not timed to the scan-enable pins at the shift clock. The tester
# must change it only while clk and reg_clk are stopped, and leave at least one
# shift period (10,000 ps) before the next clock edge, so that its buffer tree
# settles at every flop and clock gate with no timing check.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_inputs]
set_load 10 [all_outputs]

source constraints/fast/jtb_fast_common.sdc

# ---------------------------------------------------------------- ports
# No port has a budget while shifting. Each gets an arrival at the clock edge of
# its domain; chain 0 shifts on reg_clk, the other chains on clk.
set core_in  [get_ports {s_idx_tdata* s_idx_tvalid s_idx_tlast m_tape_tready m_patch_tready m_desc0_ready m_desc1_ready
                         scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
                         scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_out [get_ports {s_idx_tready m_tape_tdata* m_tape_tkeep* m_tape_tlast m_tape_tvalid m_patch_tdata* m_patch_tvalid
                         m_desc0_data* m_desc0_keep* m_desc0_last m_desc0_valid m_desc1_data* m_desc1_keep* m_desc1_last m_desc1_valid
                         scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
                         scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set register_in  [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[0]}]
set register_out [get_ports {reg_ack reg_rdata* scan_out[0]}]
set_input_delay  {*}$core_clock 0 $core_in
set_output_delay {*}$core_clock 0 $core_out
set_input_delay  {*}$reg_clock  0 $register_in
set_output_delay {*}$reg_clock  0 $register_out
# Shift mode ports: bounded to one shift period in place of a port budget, which this mode does not give.
set_max_delay 10000 -from [concat $core_in $register_in]
set_max_delay 10000 -to   [concat $core_out $register_out]
