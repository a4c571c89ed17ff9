// ============================================================================
// jtb_regs_core.sv : core-side configuration, status and counters
// ============================================================================

module jtb_regs_core (
  input  logic        clk,
  input  logic        core_rst,

  // ---------------------------------------------------------------- configuration crossing
  input  logic        cfg_hold_enable,
  input  logic [6:0]  cfg_hold_drain_level,
  input  logic        cfg_toggle_sync,
  output logic        cfg_seen,
  output logic        cfg_request,
  input  logic        reg_in_reset,

  // ---------------------------------------------------------------- status read crossing
  input  logic [3:0]  read_address,
  input  logic        status_request_sync,
  output logic        status_ack,
  output logic [31:0] status_hold,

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

  localparam logic [6:0] DRAIN_LEVEL_DEFAULT = 7'd64;

  // ==========================================================================
  // Configuration receiver
  // ==========================================================================

  logic       cfg_load;
  logic       copy_fresh;
  logic       copy_enable;
  logic [6:0] copy_drain_level;
  logic       cfg_loaded;
  logic [1:0] reset_tail;

  // Loads wait two cycles after the core reset, the depth of the toggle
  // synchronizer, while the seen toggle catches up. An update left over from
  // before the reset or sent during it is thus acknowledged but never loaded,
  // and the copy comes from an update sent after the reset.
  assign cfg_load = (cfg_toggle_sync ^ cfg_seen) & ~core_rst & ~reset_tail[0] & ~reset_tail[1];

  always_ff @(posedge clk) begin
    reset_tail <= {reset_tail[0], core_rst};
  end

  // The copy captures the register-side hold directly and has no reset, so
  // nothing but the enable lies on the crossing. Its users wait for
  // copy_fresh, which is reset.
  always_ff @(posedge clk) begin
    if (cfg_load) begin
      copy_enable      <= cfg_hold_enable;
      copy_drain_level <= cfg_hold_drain_level;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_seen        <= 1'b0;
      cfg_request     <= 1'b1;
      copy_fresh      <= 1'b0;
      cfg_loaded      <= 1'b0;
      cfg_drain_level <= DRAIN_LEVEL_DEFAULT;
      input_open      <= 1'b0;
    end else begin
      cfg_seen   <= cfg_toggle_sync;
      copy_fresh <= cfg_load;

      if (copy_fresh) begin
        cfg_request     <= 1'b0;
        cfg_drain_level <= copy_drain_level;
      end

      // A copy taken while the register side is in reset is stale, so only
      // the update sent after that reset sets CONFIG_LOADED again.
      if (reg_in_reset) begin
        cfg_loaded <= 1'b0;
      end else if (copy_fresh) begin
        cfg_loaded <= 1'b1;
      end

      input_open <= cfg_loaded & copy_enable & ~reg_in_reset;
    end
  end

  // ==========================================================================
  // Statistics input registers
  // ==========================================================================

  logic [3:0]  indexes_q;
  logic        doc_end_q;
  logic        doc_error_q;
  logic        error_valid_q;
  logic [4:0]  error_flag_q;
  logic [15:0] error_doc_q;
  logic [4:0]  error_flags_q;
  logic [11:0] depth_q;
  logic        refill_q;
  logic        spill_q;
  logic [3:0]  entries_q;
  logic        record_q;
  logic        latency_valid_q;
  logic [7:0]  latency_q;
  logic        stall_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      indexes_q       <= 4'd0;
      doc_end_q       <= 1'b0;
      doc_error_q     <= 1'b0;
      error_valid_q   <= 1'b0;
      error_flag_q    <= 5'd0;
      error_doc_q     <= 16'd0;
      error_flags_q   <= 5'd0;
      depth_q         <= 12'd0;
      refill_q        <= 1'b0;
      spill_q         <= 1'b0;
      entries_q       <= 4'd0;
      record_q        <= 1'b0;
      latency_valid_q <= 1'b0;
      latency_q       <= 8'd0;
      stall_q         <= 1'b0;
    end else begin
      indexes_q       <= stat_indexes;
      doc_end_q       <= stat_doc_end;
      doc_error_q     <= stat_doc_error;
      error_valid_q   <= stat_error_valid;
      error_flag_q    <= stat_error_flag;
      error_doc_q     <= stat_error_doc;
      error_flags_q   <= stat_error_flags;
      depth_q         <= stat_depth;
      refill_q        <= stat_refill;
      spill_q         <= stat_spill;
      entries_q       <= stat_entries;
      record_q        <= stat_record;
      latency_valid_q <= stat_latency_valid;
      latency_q       <= stat_latency;
      stall_q         <= stat_stall;
    end
  end

  // ==========================================================================
  // Status and counters
  // ==========================================================================

  logic [4:0]  error_flags;
  logic [31:0] doc_count;
  logic [31:0] error_doc_count;
  logic        first_error_valid;
  logic [4:0]  first_error_flag;
  logic [15:0] first_error_doc;
  logic [31:0] index_count;
  logic [31:0] entry_count;
  logic [31:0] record_count;
  logic [31:0] stall_count;
  logic [7:0]  latency_max;
  logic [11:0] depth_max;
  logic [31:0] refill_count;
  logic [31:0] spill_count;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      error_flags     <= 5'd0;
      doc_count       <= 32'd0;
      error_doc_count <= 32'd0;
      index_count     <= 32'd0;
      entry_count     <= 32'd0;
      record_count    <= 32'd0;
      stall_count     <= 32'd0;
      refill_count    <= 32'd0;
      spill_count     <= 32'd0;
    end else begin
      error_flags     <= error_flags | error_flags_q;
      doc_count       <= doc_count + {31'd0, doc_end_q};
      error_doc_count <= error_doc_count + {31'd0, doc_end_q & doc_error_q};
      index_count     <= index_count + {28'd0, indexes_q};
      entry_count     <= entry_count + {28'd0, entries_q};
      record_count    <= record_count + {31'd0, record_q};
      stall_count     <= stall_count + {31'd0, stall_q};
      refill_count    <= refill_count + {31'd0, refill_q};
      spill_count     <= spill_count + {31'd0, spill_q};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      first_error_valid <= 1'b0;
      first_error_flag  <= 5'd0;
      first_error_doc   <= 16'd0;
    end else if (error_valid_q & ~first_error_valid) begin
      first_error_valid <= 1'b1;
      first_error_flag  <= error_flag_q;
      first_error_doc   <= error_doc_q;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      latency_max <= 8'd0;
    end else if (latency_valid_q & (latency_q > latency_max)) begin
      latency_max <= latency_q;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      depth_max <= 12'd0;
    end else if (depth_q > depth_max) begin
      depth_max <= depth_q;
    end
  end

  // ==========================================================================
  // Status read responder
  // ==========================================================================

  logic        read_start;
  logic        read_busy;
  logic [3:0]  core_read_address;
  logic [31:0] status_select;

  assign read_start = status_request_sync & ~status_ack & ~read_busy & ~core_rst;

  always_ff @(posedge clk) begin
    if (read_start) begin
      core_read_address <= read_address;
    end
  end

  always_comb begin
    case (core_read_address)
      4'd0:    status_select = {22'd0, cfg_loaded, input_open, 3'd0, error_flags};
      4'd1:    status_select = doc_count;
      4'd2:    status_select = error_doc_count;
      4'd3:    status_select = {first_error_valid, 10'd0, first_error_flag, first_error_doc};
      4'd4:    status_select = index_count;
      4'd5:    status_select = entry_count;
      4'd6:    status_select = record_count;
      4'd7:    status_select = stall_count;
      4'd8:    status_select = {24'd0, latency_max};
      4'd9:    status_select = {20'd0, depth_max};
      4'd10:   status_select = refill_count;
      4'd11:   status_select = spill_count;
      default: status_select = 32'd0;
    endcase
  end

  // The hold register has no reset and loads only outside reset, so a core
  // reset after the acknowledge cannot disturb a value that the register
  // side is sampling.
  always_ff @(posedge clk) begin
    if (read_busy & ~core_rst) begin
      status_hold <= status_select;
    end
  end

  // The acknowledge is held through a core reset until the request falls, so
  // a read that was acknowledged before the reset always reaches the register
  // side and returns its value.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_busy  <= 1'b0;
      status_ack <= status_ack & status_request_sync;
    end else begin
      read_busy <= read_start;

      if (read_busy) begin
        status_ack <= 1'b1;
      end else if (~status_request_sync) begin
        status_ack <= 1'b0;
      end
    end
  end

endmodule
