// ============================================================================
// jtb_in.sv : input skid buffer and cycle stamp
// ============================================================================

module jtb_in
  import jtb_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  scan_en,
  input  logic                  input_open,
  input  logic                  hold,
  input  logic                  stall,

  // ---------------------------------------------------------------- index stream
  input  logic [287:0]          s_idx_tdata,
  input  logic                  s_idx_tvalid,
  output logic                  s_idx_tready,
  input  logic                  s_idx_tlast,

  // ---------------------------------------------------------------- head of the buffer
  output logic                  in_valid,
  output logic [287:0]          in_data,
  output logic                  in_last,
  output logic [STAMP_BITS-1:0] in_stamp,

  output logic [STAMP_BITS-1:0] cycle_stamp,
  output logic                  stat_stall
);

  logic                  skid_valid;
  logic [287:0]          skid_data;
  logic                  skid_last;
  logic [STAMP_BITS-1:0] skid_stamp;

  logic push;
  logic pop;
  logic head_from_input;
  logic head_from_skid;
  logic skid_from_input;
  logic head_valid_next;
  logic skid_valid_next;

  // ---------------------------------------------------------------- moves
  assign push            = s_idx_tvalid & s_idx_tready;
  assign pop             = in_valid & ~hold & ~stall;
  assign head_from_input = push & (~in_valid | (pop & ~skid_valid));
  assign head_from_skid  = pop & skid_valid;
  assign skid_from_input = push & ~head_from_input;
  assign head_valid_next = head_from_input | head_from_skid | (in_valid & ~pop);
  assign skid_valid_next = skid_from_input | (skid_valid & ~pop);

  // ---------------------------------------------------------------- occupancy and ready
  // The ready flop looks at the next occupancy, so a beat that arrives while
  // the head is held always finds the skid entry free.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_valid     <= 1'b0;
      skid_valid   <= 1'b0;
      s_idx_tready <= 1'b0;
    end else begin
      in_valid     <= head_valid_next;
      skid_valid   <= skid_valid_next;
      s_idx_tready <= input_open & ~(head_valid_next & skid_valid_next);
    end
  end

  // ---------------------------------------------------------------- entries
  // Both entries sit behind clock gates, so the skid entry takes the port
  // directly and the head has a single two-way choice in front of it.
  logic head_clk;
  logic skid_clk;

  jtb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_input | head_from_skid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  jtb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_from_input),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    in_data  <= head_from_skid ? skid_data : s_idx_tdata;
    in_last  <= head_from_skid ? skid_last : s_idx_tlast;
    in_stamp <= head_from_skid ? skid_stamp : cycle_stamp;
  end

  always_ff @(posedge skid_clk) begin
    skid_data  <= s_idx_tdata;
    skid_last  <= s_idx_tlast;
    skid_stamp <= cycle_stamp;
  end

  // ---------------------------------------------------------------- stamp and stall count
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cycle_stamp <= '0;
      stat_stall  <= 1'b0;
    end else begin
      cycle_stamp <= cycle_stamp + 1'b1;
      stat_stall  <= s_idx_tvalid & ~s_idx_tready & input_open;
    end
  end

  // ---------------------------------------------------------------- assertions
  // core_rst is X until its synchronizer has flushed, so the checks wait for
  // an exact 0 and never judge registers that the reset has not yet cleared.
  skid_never_overrun : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    push |-> !(in_valid && skid_valid));

  skid_behind_head : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    skid_valid |-> in_valid);

  ready_only_when_open : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    s_idx_tready |-> $past(input_open));

endmodule
