// ============================================================================
// jtb_sync.sv : two-flop synchronizer
// ============================================================================

module jtb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // The chain has no reset, because a reset would put a gate in front of the
  // first stage. It flushes in two cycles, far inside the minimum reset length.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta     <= async_in;
    sync_out <= meta;
  end

endmodule
