// ============================================================================
// mutant_27.sv : core register side against its copy with mutant 27
// ============================================================================

module mutant_27_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        input_open,
  output logic [6:0]  cfg_drain_level,
  input  logic [3:0]  stat_indexes,
  input  logic        stat_doc_end,
  input  logic        stat_doc_error,
  input  logic        stat_error_valid,
  input  logic [4:0]  stat_error_flag,
  input  logic [15:0] stat_error_doc,
  input  logic [4:0]  stat_error_flags,
  input  logic [11:0] stat_depth,
  input  logic        stat_refill,
  input  logic        stat_spill,
  input  logic [3:0]  stat_entries,
  input  logic        stat_record,
  input  logic        stat_latency_valid,
  input  logic [7:0]  stat_latency,
  input  logic        stat_stall
);

  logic core_rst;
  logic reg_rst;

  // resets as the top synchronizes them
  jtb_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  jtb_reset_sync u_reg_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

  clock_reset_env u_environment (.*);

  jtb_regs u_regs (.*);

endmodule

// The mutant core takes the inputs of the real core, and the real core alone
// drives the register side. Its outputs equal the mutant's in every step, so
// the register side of a mutant block would see the same inputs.
module mutant_27_check (
  input logic        clk,
  input logic        core_rst,
  input logic        cfg_hold_enable,
  input logic [6:0]  cfg_hold_drain_level,
  input logic        cfg_toggle_sync,
  input logic        cfg_seen,
  input logic        cfg_request,
  input logic        reg_in_reset,
  input logic [3:0]  read_address,
  input logic        status_request_sync,
  input logic        status_ack,
  input logic [31:0] status_hold,
  input logic        input_open,
  input logic [6:0]  cfg_drain_level,
  input logic [3:0]  stat_indexes,
  input logic        stat_doc_end,
  input logic        stat_doc_error,
  input logic        stat_error_valid,
  input logic [4:0]  stat_error_flag,
  input logic [15:0] stat_error_doc,
  input logic [4:0]  stat_error_flags,
  input logic [11:0] stat_depth,
  input logic        stat_refill,
  input logic        stat_spill,
  input logic [3:0]  stat_entries,
  input logic        stat_record,
  input logic        stat_latency_valid,
  input logic [7:0]  stat_latency,
  input logic        stat_stall
);

  logic        mutant_seen;
  logic        mutant_request;
  logic        mutant_ack;
  logic [31:0] mutant_hold;
  logic        mutant_open;
  logic [6:0]  mutant_level;

  jtb_regs_core_m27 u_mutant (
    .cfg_seen        (mutant_seen),
    .cfg_request     (mutant_request),
    .status_ack      (mutant_ack),
    .status_hold     (mutant_hold),
    .input_open      (mutant_open),
    .cfg_drain_level (mutant_level),
    .*
  );

  always_comb begin
    assert (mutant_seen == cfg_seen);
    assert (mutant_request == cfg_request);
    assert (mutant_ack == status_ack);
    assert (mutant_hold == status_hold);
    assert (mutant_open == input_open);
    assert (mutant_level == cfg_drain_level);
  end

endmodule

bind jtb_regs mutant_27_check u_mutant_check (.*);
