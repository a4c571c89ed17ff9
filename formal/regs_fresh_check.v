// ============================================================================
// regs_fresh_check.v : core opens on an update sent after its reset
// ============================================================================

module regs_fresh_check (
  input wire clk,
  input wire reg_clk,
  input wire rst_n,
  input wire core_rst,
  input wire cfg_send,
  input wire cfg_load,
  input wire copy_fresh,
  input wire cfg_loaded,
  input wire input_open
);

  reg clk_before   = 1'b0;
  reg reg_before   = 1'b0;
  reg rst_before   = 1'b0;
  reg core_before  = 1'b0;
  reg send_before  = 1'b0;
  reg load_before  = 1'b0;
  reg fresh_before = 1'b0;
  reg hold_old     = 1'b1;
  reg copy_old     = 1'b1;
  reg level_old    = 1'b1;
  reg checking     = 1'b0;

  wire clk_edge  = clk && !clk_before;
  wire reg_edge  = reg_clk && !reg_before;
  wire reset_end = !core_rst && core_before;

  // A value is stale when the core reset has ended since the update that
  // carries it was sent. The hold takes CTRL at a send, the copy takes the
  // hold at a load, and the drain level takes the copy in the cycle after.
  // Each register takes its source as it stood in the step before its clock
  // edge, and a send in the step where core_rst falls counts as after it.
  wire hold_stale  = (reg_edge && send_before) ? core_rst : (hold_old || reset_end);
  wire copy_stale  = reset_end || ((clk_edge && load_before) ? hold_old : copy_old);
  wire level_stale = reset_end || ((clk_edge && fresh_before) ? copy_old : level_old);

  always @($global_clock) begin
    clk_before   <= clk;
    reg_before   <= reg_clk;
    rst_before   <= rst_n;
    core_before  <= core_rst;
    send_before  <= cfg_send;
    load_before  <= cfg_load;
    fresh_before <= copy_fresh;
    hold_old     <= hold_stale;
    copy_old     <= copy_stale;
    level_old    <= level_stale;
    checking     <= checking || (rst_n && !rst_before);
  end

  // The core flops start unknown, so the checks begin once rst_n has risen
  // after the first reset.
  always @* begin
    if (checking && input_open)
      assert (!copy_stale);
    if (checking && cfg_loaded)
      assert (!level_stale);
  end

endmodule
