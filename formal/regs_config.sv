// ============================================================================
// regs_config.sv : hold value and age of the core configuration copy
// ============================================================================

module regs_proof (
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

  regs_reset_env u_reset_env (.*);

  jtb_regs u_regs (.*);

  // fresh copy after a core reset
  regs_fresh_check u_fresh_check (
    .clk        (clk),
    .reg_clk    (reg_clk),
    .rst_n      (rst_n),
    .core_rst   (core_rst),
    .cfg_send   (u_regs.u_port.cfg_send),
    .cfg_load   (u_regs.u_core.cfg_load),
    .copy_fresh (u_regs.u_core.copy_fresh),
    .cfg_loaded (u_regs.u_core.cfg_loaded),
    .input_open (input_open)
  );

endmodule

module regs_copy_check (
  input logic       clk,
  input logic       core_rst,
  input logic       cfg_load,
  input logic [6:0] cfg_hold_drain_level
);

  // Three reset edges in a row mark a core reset that has taken effect.
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk)
    if (reset_edges != 2'd3)
      reset_edges <= core_rst ? reset_edges + 2'd1 : 2'd0;

  // The drain level as a copy would hold it that samples the hold in every
  // cycle without a load.
  logic [6:0] hold_outside_load;

  always_ff @(posedge clk)
    if (!cfg_load)
      hold_outside_load <= cfg_hold_drain_level;

  // A load takes the value that the hold had before the load cycle began.
  always_comb
    if (reset_edges == 2'd3 && cfg_load)
      assert (cfg_hold_drain_level == hold_outside_load);

endmodule

bind jtb_regs_core regs_copy_check u_copy_check (.*);
