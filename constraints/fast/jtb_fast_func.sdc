# ============================================================================
# jtb_fast_func.sdc : functional mode constraints, fast grade, ps and fF
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk     -period 1052  [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------- mode
# Scan shift is off in functional mode; the shift mode holds scan_en at 1.
# scan_en has no timed path in either mode because it is a static test-mode
# signal, changed by the tester only while both clocks are stopped.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [get_ports {s_idx_*}]
set_load 4  [get_ports {m_desc*}]
set_load 10 [get_ports {m_tape_* m_patch_*}]
set_load 5  [get_ports {reg_* clk rst_n scan_*}]

source constraints/fast/jtb_fast_common.sdc

# ---------------------------------------------------------------- index stream, west edge
set index_in [get_ports {s_idx_tdata* s_idx_tvalid s_idx_tlast}]
set_input_delay  {*}$core_clock -max 421 $index_in
set_input_delay  {*}$core_clock -min 0   $index_in
set_output_delay {*}$core_clock -max 421 [get_ports s_idx_tready]
set_output_delay {*}$core_clock -min 0   [get_ports s_idx_tready]

# ---------------------------------------------------------------- tape and patch records, east edge
set record_in  [get_ports {m_tape_tready m_patch_tready}]
set record_out [get_ports {m_tape_tdata* m_tape_tkeep* m_tape_tlast m_tape_tvalid m_patch_tdata* m_patch_tvalid}]
set_input_delay  {*}$core_clock -max 650 $record_in
set_input_delay  {*}$core_clock -min 0   $record_in
set_output_delay {*}$core_clock -max 650 $record_out
set_output_delay {*}$core_clock -min 0   $record_out

# ---------------------------------------------------------------- descriptor links, north edge
set link_in  [get_ports {m_desc0_ready m_desc1_ready}]
set link_out [get_ports {m_desc0_data* m_desc0_keep* m_desc0_last m_desc0_valid m_desc1_data* m_desc1_keep* m_desc1_last m_desc1_valid}]
set_input_delay  {*}$core_clock -max 475 $link_in
set_input_delay  {*}$core_clock -min 0   $link_in
set_output_delay {*}$core_clock -max 475 $link_out
set_output_delay {*}$core_clock -min 0   $link_out

# ---------------------------------------------------------------- register port, south edge
set register_in  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg_clock -max 5000 $register_in
set_input_delay  {*}$reg_clock -min 0    $register_in
set_output_delay {*}$reg_clock -max 5000 $register_out
set_output_delay {*}$reg_clock -min 0    $register_out

# ---------------------------------------------------------------- scan ports, south edge
# The scan ports carry no functional data and have no budget in this mode. They get
# an arrival at the clock edge, chain 0 on reg_clk and the rest on clk.
set core_scan_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_clock 0 $core_scan_in
set_output_delay {*}$core_clock 0 $core_scan_out
set_input_delay  {*}$reg_clock  0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_clock  0 [get_ports {scan_out[0]}]
# Scan ports in functional mode: bounded to one period of their chain's clock in place of a port budget.
set_max_delay 1052  -from $core_scan_in
set_max_delay 1052  -to   $core_scan_out
set_max_delay 10000 -from [get_ports {scan_in[0]}]
set_max_delay 10000 -to   [get_ports {scan_out[0]}]
