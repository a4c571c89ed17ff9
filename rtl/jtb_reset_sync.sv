// ============================================================================
// jtb_reset_sync.sv : two-stage reset synchronizer
// ============================================================================

module jtb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_meta;
  logic rst_n_sync;

  // Both stages are plain flops on the raw level, so nothing but the chain
  // samples rst_n. The inversion sits after the last stage.
  always_ff @(posedge clk) begin
    rst_n_meta <= rst_n;
    rst_n_sync <= rst_n_meta;
  end

  assign rst = ~rst_n_sync;

endmodule
