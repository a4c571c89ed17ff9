# ============================================================================
# jtb_common.sdc : port budgets, derates and crossings for both modes
# ============================================================================

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

set_max_transition 140 [current_design]

# ---------------------------------------------------------------- port budgets
# Delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set reg_clock  [at_mean_arrival reg_clk]

# index stream, west edge
set index_in [get_ports {s_idx_tdata* s_idx_tvalid s_idx_tlast}]
set_input_delay  {*}$core_clock -max 470 $index_in
set_input_delay  {*}$core_clock -min 0   $index_in
set_output_delay {*}$core_clock -max 470 [get_ports s_idx_tready]
set_output_delay {*}$core_clock -min 0   [get_ports s_idx_tready]

# tape and patch records, east edge
set record_in  [get_ports {m_tape_tready m_patch_tready}]
set record_out [get_ports {m_tape_tdata* m_tape_tkeep* m_tape_tlast m_tape_tvalid m_patch_tdata* m_patch_tvalid}]
set_input_delay  {*}$core_clock -max 650 $record_in
set_input_delay  {*}$core_clock -min 0   $record_in
set_output_delay {*}$core_clock -max 650 $record_out
set_output_delay {*}$core_clock -min 0   $record_out

# descriptor links, north edge
set link_in  [get_ports {m_desc0_ready m_desc1_ready}]
set link_out [get_ports {m_desc0_data* m_desc0_keep* m_desc0_last m_desc0_valid m_desc1_data* m_desc1_keep* m_desc1_last m_desc1_valid}]
set_input_delay  {*}$core_clock -max 530 $link_in
set_input_delay  {*}$core_clock -min 0   $link_in
set_output_delay {*}$core_clock -max 530 $link_out
set_output_delay {*}$core_clock -min 0   $link_out

# register port, south edge
set register_in  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg_clock -max 5000 $register_in
set_input_delay  {*}$reg_clock -min 0    $register_in
set_output_delay {*}$reg_clock -max 5000 $register_out
set_output_delay {*}$reg_clock -min 0    $register_out

# scan chains, south edge: chain 0 is the reg_clk chain
set core_scan_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_clock -max 235 $core_scan_in
set_input_delay  {*}$core_clock -min 0   $core_scan_in
set_output_delay {*}$core_clock -max 235 $core_scan_out
set_output_delay {*}$core_clock -min 0   $core_scan_out
set_input_delay  {*}$reg_clock  -max 2000 [get_ports {scan_in[0]}]
set_input_delay  {*}$reg_clock  -min 0    [get_ports {scan_in[0]}]
set_output_delay {*}$reg_clock  -max 2000 [get_ports {scan_out[0]}]
set_output_delay {*}$reg_clock  -min 0    [get_ports {scan_out[0]}]

# ---------------------------------------------------------------- resets
# The resets arrive at any time and enter two-stage synchronizers. They get an
# arrival on their own domain's clock only so that the bound below has a start.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$reg_clock  0 [get_ports reg_rst_n]
# Asynchronous reset inputs: only the wire to the first synchronizer stage is bounded, to one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n reg_rst_n}]
# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ---------------------------------------------------------------- crossings
# clk and reg_clk are asynchronous; every crossing is a synchronized toggle or four-phase handshake
# with held data, so the data path is bounded to one core period instead of timed against either clock.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning; the synchronizers take care of it.
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
