// ============================================================================
// jtb.sv : JSON tape builder, top level
// ============================================================================

module jtb
  import jtb_pkg::*;
#(
  parameter int STACK_WINDOW = 16
) (
  // ---------------------------------------------------------------- core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // ---------------------------------------------------------------- index stream in
  input  logic [287:0] s_idx_tdata,
  input  logic         s_idx_tvalid,
  output logic         s_idx_tready,
  input  logic         s_idx_tlast,

  // ---------------------------------------------------------------- tape out
  output logic [511:0] m_tape_tdata,
  output logic [63:0]  m_tape_tkeep,
  output logic         m_tape_tlast,
  output logic         m_tape_tvalid,
  input  logic         m_tape_tready,

  // ---------------------------------------------------------------- patch records out
  output logic [127:0] m_patch_tdata,
  output logic         m_patch_tvalid,
  input  logic         m_patch_tready,

  // ---------------------------------------------------------------- descriptor links
  output logic [63:0]  m_desc0_data,
  output logic [1:0]   m_desc0_keep,
  output logic         m_desc0_last,
  output logic         m_desc0_valid,
  input  logic         m_desc0_ready,
  output logic [63:0]  m_desc1_data,
  output logic [1:0]   m_desc1_keep,
  output logic         m_desc1_last,
  output logic         m_desc1_valid,
  input  logic         m_desc1_ready,

  // ---------------------------------------------------------------- register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // ---------------------------------------------------------------- scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement, so the RTL ties the outputs low.
  assign scan_out = '0;

endmodule
