// ============================================================================
// clock_reset_env.v : clock relation and reset lengths of the block
// ============================================================================

module clock_reset_env #(
  parameter [2:0] CORE_EDGES  = 3'd1,
  parameter [2:0] RESET_EDGES = 3'd6
) (
  input wire clk,
  input wire reg_clk,
  input wire rst_n,
  input wire reg_rst_n
);

  reg       started        = 1'b0;
  reg       clk_before     = 1'b0;
  reg       reg_before     = 1'b0;
  reg       rst_before     = 1'b0;
  reg       reg_rst_before = 1'b0;
  reg [2:0] core_in_core   = 3'd0;
  reg [2:0] core_in_reg    = 3'd0;
  reg [2:0] reg_in_core    = 3'd0;
  reg [2:0] reg_in_reg     = 3'd0;
  reg [2:0] core_per_reg   = 3'd0;

  wire clk_edge = clk && !clk_before;
  wire reg_edge = reg_clk && !reg_before;

  // Edges of each clock since each raw reset last changed, and core edges
  // since the last register clock edge, counted on the solver's own step.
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
  end

  // A register clock cycle holds CORE_EDGES core edges at least, and a reset
  // is released only after RESET_EDGES edges of each clock. The specified
  // clocks give 8.5 core edges a register cycle (9.5 in the fast grade), and
  // the 100 ns minimum reset holds 85 core and 10 register edges.
  always @* begin
    if (started && reg_edge)
      assume (core_per_reg >= CORE_EDGES);
    if (started && rst_n && !rst_before)
      assume (core_in_core >= RESET_EDGES && core_in_reg >= RESET_EDGES);
    if (started && reg_rst_n && !reg_rst_before)
      assume (reg_in_core >= RESET_EDGES && reg_in_reg >= RESET_EDGES);
  end

endmodule
