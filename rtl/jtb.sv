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

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic reg_rst;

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

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  // configuration and holds
  logic                                input_open;
  logic [6:0]                          cfg_drain_level;
  logic                                hold;
  logic                                tape_hold;
  logic                                router_hold;
  logic                                refill_stall;

  // head of the input buffer
  logic                                in_valid;
  logic [287:0]                        in_data;
  logic                                in_last;
  logic [STAMP_BITS-1:0]               in_stamp;

  // depth beat and tokens
  logic                                beat_valid;
  logic                                beat_doc_start;
  logic                                beat_doc_end;
  logic                                beat_doc_empty;
  logic [STAMP_BITS-1:0]               beat_stamp;
  logic [DOC_BITS-1:0]                 beat_doc_number;
  logic [SLOT_BITS-1:0]                beat_doc_base;
  logic [INDEX_BITS-1:0]               beat_index_start;
  logic [SLOT_BITS-1:0]                beat_slot_start;
  logic [3:0]                          beat_entry_count;
  logic [DEPTH_BITS-1:0]               beat_depth_end;
  logic [DEPTH_BITS-1:0]               beat_depth_max;
  logic [LANES-1:0][CLASS_BITS-1:0]    token_class;
  logic [LANES-1:0][OFFSET_BITS-1:0]   token_offset;
  logic [LANES-1:0][DEPTH_BITS-1:0]    token_depth;
  logic [LANES-1:0][2:0]               token_position;
  logic [LANES-1:0]                    token_element;
  logic [LANES-1:0][CLASS_BITS-1:0]    token_previous;
  logic [LANES-1:0][CLASS_BITS-1:0]    token_previous2;
  logic [LANES-1:0]                    container_type;

  // event beat
  logic                                ev_valid;
  logic                                ev_doc_end;
  logic [LANES-1:0]                    ev_lane_entry;
  logic [LANES-1:0][ENTRY_BITS-1:0]    ev_lane_word;
  logic [LANES-1:0][SLOT_BITS-1:0]     ev_lane_slot;
  logic [LANES-1:0]                    ev_patch_valid;
  logic                                match_close;
  logic [LANES-1:0][ENTRY_BITS-1:0]    ev_patch_word;
  logic [LANES-1:0][SLOT_BITS-1:0]     ev_patch_slot;
  logic [LANES-1:0][INDEX_BITS-1:0]    ev_patch_index;
  logic [STAMP_BITS-1:0]               ev_patch_stamp;
  logic [LANES-1:0]                    ev_lane_scalar;
  logic [LANES-1:0][OFFSET_BITS-1:0]   ev_lane_offset;
  logic [3:0]                          ev_entry_count;
  logic [DOC_BITS-1:0]                 ev_doc_number;

  // statistics
  logic [3:0]                          stat_indexes;
  logic                                stat_doc_end;
  logic                                stat_doc_error;
  logic                                stat_error_valid;
  logic [ERROR_BITS-1:0]               stat_error_flag;
  logic [DOC_BITS-1:0]                 stat_error_doc;
  logic [ERROR_BITS-1:0]               stat_error_flags;
  logic [DEPTH_BITS-1:0]               stat_depth;
  logic                                stat_refill;
  logic                                stat_spill;
  logic [3:0]                          stat_entries;
  logic                                stat_record;
  logic                                stat_latency_valid;
  logic [7:0]                          stat_latency;
  logic                                stat_stall;

  assign hold = tape_hold | router_hold;

  // ==========================================================================
  // Front end
  // ==========================================================================

  jtb_in u_in (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .input_open   (input_open),
    .hold         (hold),
    .stall        (refill_stall),
    .s_idx_tdata  (s_idx_tdata),
    .s_idx_tvalid (s_idx_tvalid),
    .s_idx_tready (s_idx_tready),
    .s_idx_tlast  (s_idx_tlast),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_last      (in_last),
    .in_stamp     (in_stamp),
    .cycle_stamp  (),
    .stat_stall   (stat_stall)
  );

  jtb_depth u_depth (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .hold             (hold),
    .stall            (refill_stall),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_last          (in_last),
    .in_stamp         (in_stamp),
    .beat_valid       (beat_valid),
    .beat_doc_start   (beat_doc_start),
    .beat_doc_end     (beat_doc_end),
    .beat_doc_empty   (beat_doc_empty),
    .beat_stamp       (beat_stamp),
    .beat_doc_number  (beat_doc_number),
    .beat_doc_base    (beat_doc_base),
    .beat_index_start (beat_index_start),
    .beat_slot_start  (beat_slot_start),
    .beat_entry_count (beat_entry_count),
    .beat_depth_end   (beat_depth_end),
    .beat_depth_max   (beat_depth_max),
    .token_class      (token_class),
    .token_offset     (token_offset),
    .token_depth      (token_depth),
    .token_position   (token_position),
    .token_element    (token_element),
    .token_previous   (token_previous),
    .token_previous2  (token_previous2),
    .stat_indexes     (stat_indexes),
    .stat_depth       (stat_depth)
  );

  jtb_bracket #(
    .STACK_WINDOW (STACK_WINDOW)
  ) u_bracket (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .hold             (hold),
    .refill_stall     (refill_stall),
    .beat_valid       (beat_valid),
    .beat_doc_start   (beat_doc_start),
    .beat_doc_end     (beat_doc_end),
    .beat_stamp       (beat_stamp),
    .beat_doc_number  (beat_doc_number),
    .beat_doc_base    (beat_doc_base),
    .beat_index_start (beat_index_start),
    .beat_slot_start  (beat_slot_start),
    .beat_entry_count (beat_entry_count),
    .beat_depth_max   (beat_depth_max),
    .token_class      (token_class),
    .token_offset     (token_offset),
    .token_depth      (token_depth),
    .token_position   (token_position),
    .token_element    (token_element),
    .ev_valid         (ev_valid),
    .ev_doc_start     (),
    .ev_doc_end       (ev_doc_end),
    .ev_lane_entry    (ev_lane_entry),
    .ev_lane_class    (),
    .ev_lane_word     (ev_lane_word),
    .ev_lane_index    (),
    .ev_lane_slot     (ev_lane_slot),
    .ev_patch_valid   (ev_patch_valid),
    .match_close      (match_close),
    .ev_patch_word    (ev_patch_word),
    .ev_patch_slot    (ev_patch_slot),
    .ev_patch_index   (ev_patch_index),
    .ev_patch_stamp   (ev_patch_stamp),
    .ev_lane_scalar   (ev_lane_scalar),
    .ev_lane_offset   (ev_lane_offset),
    .ev_entry_count   (ev_entry_count),
    .ev_doc_number    (ev_doc_number),
    .container_type   (container_type),
    .stat_refill      (stat_refill),
    .stat_spill       (stat_spill)
  );

  jtb_grammar u_grammar (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .hold             (hold),
    .stall            (refill_stall),
    .beat_valid       (beat_valid),
    .beat_doc_start   (beat_doc_start),
    .beat_doc_end     (beat_doc_end),
    .beat_doc_empty   (beat_doc_empty),
    .beat_doc_number  (beat_doc_number),
    .beat_depth_end   (beat_depth_end),
    .token_class      (token_class),
    .token_depth      (token_depth),
    .token_previous   (token_previous),
    .token_previous2  (token_previous2),
    .container_type   (container_type),
    .ev_doc_error     (),
    .stat_doc_end     (stat_doc_end),
    .stat_doc_error   (stat_doc_error),
    .stat_error_valid (stat_error_valid),
    .stat_error_flag  (stat_error_flag),
    .stat_error_doc   (stat_error_doc),
    .stat_error_flags (stat_error_flags)
  );

  // ==========================================================================
  // Back end
  // ==========================================================================

  jtb_tape #(
    .STACK_WINDOW (STACK_WINDOW)
  ) u_tape (
    .clk                (clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .refill_stall       (refill_stall),
    .cfg_drain_level    (cfg_drain_level),
    .ev_valid           (ev_valid),
    .ev_doc_end         (ev_doc_end),
    .ev_lane_entry      (ev_lane_entry),
    .ev_lane_word       (ev_lane_word),
    .ev_lane_slot       (ev_lane_slot),
    .ev_patch_valid     (ev_patch_valid),
    .ev_patch_word      (ev_patch_word),
    .ev_patch_slot      (ev_patch_slot),
    .ev_patch_index     (ev_patch_index),
    .ev_patch_stamp     (ev_patch_stamp),
    .ev_entry_count     (ev_entry_count),
    .ev_doc_number      (ev_doc_number),
    .match_close        (match_close),
    .hold               (hold),
    .tape_hold          (tape_hold),
    .m_tape_tdata       (m_tape_tdata),
    .m_tape_tkeep       (m_tape_tkeep),
    .m_tape_tlast       (m_tape_tlast),
    .m_tape_tvalid      (m_tape_tvalid),
    .m_tape_tready      (m_tape_tready),
    .m_patch_tdata      (m_patch_tdata),
    .m_patch_tvalid     (m_patch_tvalid),
    .m_patch_tready     (m_patch_tready),
    .stat_entries       (stat_entries),
    .stat_record        (stat_record),
    .stat_latency_valid (stat_latency_valid),
    .stat_latency       (stat_latency)
  );

  jtb_router u_router (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .ev_valid       (ev_valid),
    .ev_doc_end     (ev_doc_end),
    .ev_lane_scalar (ev_lane_scalar),
    .ev_lane_offset (ev_lane_offset),
    .hold           (hold),
    .router_hold    (router_hold),
    .m_desc0_data   (m_desc0_data),
    .m_desc0_keep   (m_desc0_keep),
    .m_desc0_last   (m_desc0_last),
    .m_desc0_valid  (m_desc0_valid),
    .m_desc0_ready  (m_desc0_ready),
    .m_desc1_data   (m_desc1_data),
    .m_desc1_keep   (m_desc1_keep),
    .m_desc1_last   (m_desc1_last),
    .m_desc1_valid  (m_desc1_valid),
    .m_desc1_ready  (m_desc1_ready)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  jtb_regs u_regs (
    .clk                (clk),
    .core_rst           (core_rst),
    .reg_clk            (reg_clk),
    .reg_rst            (reg_rst),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .input_open         (input_open),
    .cfg_drain_level    (cfg_drain_level),
    .stat_indexes       (stat_indexes),
    .stat_doc_end       (stat_doc_end),
    .stat_doc_error     (stat_doc_error),
    .stat_error_valid   (stat_error_valid),
    .stat_error_flag    (stat_error_flag),
    .stat_error_doc     (stat_error_doc),
    .stat_error_flags   (stat_error_flags),
    .stat_depth         (stat_depth),
    .stat_refill        (stat_refill),
    .stat_spill         (stat_spill),
    .stat_entries       (stat_entries),
    .stat_record        (stat_record),
    .stat_latency_valid (stat_latency_valid),
    .stat_latency       (stat_latency),
    .stat_stall         (stat_stall)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement, so the RTL ties the outputs low.
  assign scan_out = '0;

endmodule
