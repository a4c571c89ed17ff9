// ============================================================================
// regs_reset_env.v : reset lengths of the register block proof
// ============================================================================

module regs_reset_env #(
  parameter REG_CLOCK_IN_CORE_RESET = 1
) (
  input wire clk,
  input wire reg_clk,
  input wire rst_n,
  input wire reg_rst_n
);

  reg       started      = 1'b0;
  reg       clk_before   = 1'b0;
  reg       reg_before   = 1'b0;
  reg       rst_before   = 1'b0;
  reg       reg_rst_before = 1'b0;
  reg [2:0] core_in_core = 3'd0;
  reg [2:0] core_in_reg  = 3'd0;
  reg [2:0] reg_in_core  = 3'd0;
  reg [2:0] reg_in_reg   = 3'd0;
  reg [2:0] core_per_reg = 3'd0;
  reg       reg_reset_done = 1'b0;

  wire clk_edge = clk && !clk_before;
  wire reg_edge = reg_clk && !reg_before;

  // Edges of each clock since each raw reset last changed, counted on the
  // solver's own step because the two clocks have no fixed ratio.
  always @($global_clock) begin
    started        <= 1'b1;
    clk_before     <= clk;
    reg_before     <= reg_clk;
    rst_before     <= rst_n;
    reg_rst_before <= reg_rst_n;
    core_in_core   <= (rst_n != rst_before) ? 3'd0 : (clk_edge && core_in_core != 3'd7) ? core_in_core + 3'd1 : core_in_core;
    core_in_reg    <= (rst_n != rst_before) ? 3'd0 : (reg_edge && core_in_reg != 3'd7) ? core_in_reg + 3'd1 : core_in_reg;
    reg_in_core    <= (reg_rst_n != reg_rst_before) ? 3'd0 : (clk_edge && reg_in_core != 3'd7) ? reg_in_core + 3'd1 : reg_in_core;
    reg_in_reg     <= (reg_rst_n != reg_rst_before) ? 3'd0 : (reg_edge && reg_in_reg != 3'd7) ? reg_in_reg + 3'd1 : reg_in_reg;
    core_per_reg   <= reg_edge ? 3'd0 : (clk_edge && core_per_reg != 3'd7) ? core_per_reg + 3'd1 : core_per_reg;
    reg_reset_done <= reg_reset_done || (reg_rst_n && !reg_rst_before);
  end

  // Both resets start low. A reset stays low for 6 edges of each clock, far
  // below the 100 ns minimum, and high for one edge of each before it falls
  // again. Each reg_clk cycle holds 3 core edges at least, against 8.5 at the
  // specified clocks. With REG_CLOCK_IN_CORE_RESET at 0 a core reset after the
  // first register reset counts core edges alone, so reg_clk may stand still
  // through it, as the specification allows.
  always @* begin
    if (started && reg_edge)
      assume (core_per_reg >= 3'd3);
    if (!started)
      assume (!rst_n && !reg_rst_n);
    if (started && rst_n && !rst_before)
      assume (core_in_core >= 3'd6 && (core_in_reg >= 3'd6 || (!REG_CLOCK_IN_CORE_RESET && reg_reset_done)));
    if (started && !rst_n && rst_before)
      assume (core_in_core >= 3'd1 && (core_in_reg >= 3'd1 || (!REG_CLOCK_IN_CORE_RESET && reg_reset_done)));
    if (started && reg_rst_n && !reg_rst_before)
      assume (reg_in_core >= 3'd6 && reg_in_reg >= 3'd6);
    if (started && !reg_rst_n && reg_rst_before)
      assume (reg_in_core >= 3'd1 && reg_in_reg >= 3'd1);
  end

endmodule
