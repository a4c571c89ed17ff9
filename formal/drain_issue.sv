// ============================================================================
// drain_issue.sv : row held by an empty-document beat in the drain
// ============================================================================

module drain_issue_check (
  input logic       clk,
  input logic       core_rst,
  input logic       t_valid,
  input logic       t_read,
  input logic [6:0] t_row,
  input logic [8:0] drain_row
);

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // reset first
  always_comb
    if (!started)
      assume (core_rst);

  // An issued beat without a bank read keeps the row at the drain pointer.
  always_comb
    if (started && t_valid && !t_read)
      assert (t_row == drain_row[6:0]);

endmodule

bind jtb_tape_drain drain_issue_check u_issue_check (.*);
