// ============================================================================
// jtb_regs.sv : register block and clock-domain crossings
// ============================================================================

module jtb_regs (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        reg_clk,
  input  logic        reg_rst,

  // ---------------------------------------------------------------- register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // ---------------------------------------------------------------- configuration out
  output logic        input_open,
  output logic [6:0]  cfg_drain_level,

  // ---------------------------------------------------------------- statistics in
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

  logic        cfg_hold_enable;
  logic [6:0]  cfg_hold_drain_level;
  logic        cfg_toggle;
  logic        cfg_toggle_sync;
  logic        cfg_seen;
  logic        cfg_seen_sync;
  logic        cfg_request;
  logic        cfg_request_sync;
  logic [3:0]  read_address;
  logic        status_request;
  logic        status_request_sync;
  logic        status_ack;
  logic        status_ack_sync;
  logic [31:0] status_hold;
  logic        core_in_reset;
  logic        reg_in_reset;

  // ==========================================================================
  // Register side
  // ==========================================================================

  jtb_regs_port u_port (
    .reg_clk              (reg_clk),
    .reg_rst              (reg_rst),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .cfg_hold_enable      (cfg_hold_enable),
    .cfg_hold_drain_level (cfg_hold_drain_level),
    .cfg_toggle           (cfg_toggle),
    .cfg_seen_sync        (cfg_seen_sync),
    .cfg_request_sync     (cfg_request_sync),
    .read_address         (read_address),
    .status_request       (status_request),
    .status_ack_sync      (status_ack_sync),
    .status_hold          (status_hold),
    .core_in_reset        (core_in_reset)
  );

  // ==========================================================================
  // Synchronizers into reg_clk
  // ==========================================================================

  jtb_sync u_cfg_seen_sync (
    .clk      (reg_clk),
    .async_in (cfg_seen),
    .sync_out (cfg_seen_sync)
  );

  jtb_sync u_cfg_request_sync (
    .clk      (reg_clk),
    .async_in (cfg_request),
    .sync_out (cfg_request_sync)
  );

  jtb_sync u_status_ack_sync (
    .clk      (reg_clk),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  jtb_sync u_core_in_reset_sync (
    .clk      (reg_clk),
    .async_in (core_rst),
    .sync_out (core_in_reset)
  );

  // ==========================================================================
  // Synchronizers into clk
  // ==========================================================================

  jtb_sync u_cfg_toggle_sync (
    .clk      (clk),
    .async_in (cfg_toggle),
    .sync_out (cfg_toggle_sync)
  );

  jtb_sync u_status_request_sync (
    .clk      (clk),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  jtb_sync u_reg_in_reset_sync (
    .clk      (clk),
    .async_in (reg_rst),
    .sync_out (reg_in_reset)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  jtb_regs_core u_core (
    .clk                  (clk),
    .core_rst             (core_rst),
    .cfg_hold_enable      (cfg_hold_enable),
    .cfg_hold_drain_level (cfg_hold_drain_level),
    .cfg_toggle_sync      (cfg_toggle_sync),
    .cfg_seen             (cfg_seen),
    .cfg_request          (cfg_request),
    .reg_in_reset         (reg_in_reset),
    .read_address         (read_address),
    .status_request_sync  (status_request_sync),
    .status_ack           (status_ack),
    .status_hold          (status_hold),
    .input_open           (input_open),
    .cfg_drain_level      (cfg_drain_level),
    .stat_indexes         (stat_indexes),
    .stat_doc_end         (stat_doc_end),
    .stat_doc_error       (stat_doc_error),
    .stat_error_valid     (stat_error_valid),
    .stat_error_flag      (stat_error_flag),
    .stat_error_doc       (stat_error_doc),
    .stat_error_flags     (stat_error_flags),
    .stat_depth           (stat_depth),
    .stat_refill          (stat_refill),
    .stat_spill           (stat_spill),
    .stat_entries         (stat_entries),
    .stat_record          (stat_record),
    .stat_latency_valid   (stat_latency_valid),
    .stat_latency         (stat_latency),
    .stat_stall           (stat_stall)
  );

endmodule
