# ============================================================================
# jtb_fast_common.sdc : derates, resets and crossings, fast grade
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

# A cell derate does not reach timing checks, and the typical view's 50 ps
# setup and hold checks hold at no corner either. Both are raised by the same
# 10%, to 55 ps: -early scales the hold check and -late the setup check.
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late  -cell_check 1.10 $sram_cells

set_max_transition 100 [current_design]

# ---------------------------------------------------------------- clock references
# Delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set reg_clock  [at_mean_arrival reg_clk]

# ---------------------------------------------------------------- resets
# The resets arrive at any time and enter two-stage synchronizers. They get an
# arrival on their own domain's clock only so that the bound below has a start.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$reg_clock  0 [get_ports reg_rst_n]
# Asynchronous reset inputs: only the wire to the first synchronizer stage is bounded, to one core period.
set_max_delay -ignore_clock_latency 1052 -from [get_ports {rst_n reg_rst_n}]
# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ---------------------------------------------------------------- crossings
# clk and reg_clk are asynchronous; every crossing is a synchronized toggle or four-phase handshake
# with held data, so the data path is bounded to one core period instead of timed against either clock.
set_max_delay -ignore_clock_latency 1052 -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 1052 -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning; the synchronizers take care of it.
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
