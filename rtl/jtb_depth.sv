// ============================================================================
// jtb_depth.sv : lane decode, running depth and tape index
// ============================================================================

module jtb_depth
  import jtb_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    core_rst,
  input  logic                                    scan_en,
  input  logic                                    hold,
  input  logic                                    stall,

  // ---------------------------------------------------------------- head of the input buffer
  input  logic                                    in_valid,
  input  logic [287:0]                            in_data,
  input  logic                                    in_last,
  input  logic [STAMP_BITS-1:0]                   in_stamp,

  // ---------------------------------------------------------------- beat
  output logic                                    beat_valid,
  output logic                                    beat_doc_start,
  output logic                                    beat_doc_end,
  output logic                                    beat_doc_empty,
  output logic [STAMP_BITS-1:0]                   beat_stamp,
  output logic [DOC_BITS-1:0]                     beat_doc_number,
  output logic [SLOT_BITS-1:0]                    beat_doc_base,
  output logic [INDEX_BITS-1:0]                   beat_index_start,
  output logic [SLOT_BITS-1:0]                    beat_slot_start,
  output logic [3:0]                              beat_entry_count,
  output logic [DEPTH_BITS-1:0]                   beat_depth_end,
  output logic [DEPTH_BITS-1:0]                   beat_depth_max,

  // ---------------------------------------------------------------- tokens
  output logic [LANES-1:0][CLASS_BITS-1:0]        token_class,
  output logic [LANES-1:0][OFFSET_BITS-1:0]       token_offset,
  output logic [LANES-1:0][DEPTH_BITS-1:0]        token_depth,
  output logic [LANES-1:0][2:0]                   token_position,
  output logic [LANES-1:0]                        token_element,
  output logic [LANES-1:0][CLASS_BITS-1:0]        token_previous,
  output logic [LANES-1:0][CLASS_BITS-1:0]        token_previous2,

  output logic [3:0]                              stat_indexes,
  output logic [DEPTH_BITS-1:0]                   stat_depth
);

  logic advance;
  logic stage_clk;

  assign advance = ~hold & ~stall;

  // Both stages move together, so one gate clocks their data registers.
  jtb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // ==========================================================================
  // Decode stage
  // ==========================================================================

  logic                            first_beat;
  logic [CLASS_BITS-1:0]           last_class;
  logic [CLASS_BITS-1:0]           last_class2;
  logic [DOC_BITS-1:0]             doc_count;

  logic [LANES-1:0][CLASS_BITS-1:0] lane_class;
  logic [LANES-1:0]                 lane_used;
  logic [LANES-1:0]                 lane_open;
  logic [LANES-1:0]                 lane_close;
  logic [LANES-1:0]                 lane_entry;
  logic [LANES-1:0][CLASS_BITS-1:0] lane_previous;
  logic [LANES-1:0][CLASS_BITS-1:0] lane_previous2;
  logic [LANES-1:0]                 lane_element;
  logic [CLASS_BITS-1:0]            carry_class;
  logic [CLASS_BITS-1:0]            carry_class2;
  logic [LANES-1:0][2:0]            entries_before;
  logic [3:0]                       entries_total;
  logic [3:0]                       used_total;
  logic [LANES:0][4:0]              step;
  logic [LANES:0][3:0]              floor;
  logic [3:0]                       rise;
  logic [3:0]                       reach;

  // ---------------------------------------------------------------- lane classes
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_class[k] = in_data[LANE_BITS*k+OFFSET_BITS +: CLASS_BITS];
      lane_used[k]  = lane_class[k] != CLASS_EMPTY;
      lane_open[k]  = is_open(lane_class[k]);
      lane_close[k] = is_close(lane_class[k]);
      lane_entry[k] = is_entry(lane_class[k]);
    end
  end

  // ---------------------------------------------------------------- previous two tokens
  always_comb begin
    carry_class  = first_beat ? CLASS_EMPTY : last_class;
    carry_class2 = first_beat ? CLASS_EMPTY : last_class2;
    for (int k = 0; k < LANES; k++) begin
      lane_previous[k]  = carry_class;
      lane_previous2[k] = carry_class2;
      if (lane_used[k]) begin
        carry_class2 = carry_class;
        carry_class  = lane_class[k];
      end
    end
  end

  // ---------------------------------------------------------------- element starts
  // A comma or the first value after an open adds one element to its container.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_element[k] = (lane_class[k] == CLASS_COMMA)
                      | (is_open(lane_previous[k]) & lane_entry[k] & ~lane_close[k]);
    end
  end

  // ---------------------------------------------------------------- entry prefix
  always_comb begin
    entries_total = '0;
    used_total    = '0;
    for (int k = 0; k < LANES; k++) begin
      entries_before[k] = entries_total[2:0];
      entries_total     = entries_total + {3'b0, lane_entry[k]};
      used_total        = used_total + {3'b0, lane_used[k]};
    end
  end

  // ---------------------------------------------------------------- depth prefix
  // step[k] is the net depth change of lanes 0..k-1 and floor[k] the deepest
  // dip below the starting depth among those prefixes. The running depth
  // before lane k is then step[k] + max(start, floor[k]), which clamps every
  // close at depth zero.
  always_comb begin
    logic [4:0] walk;
    logic [3:0] dip;
    walk     = '0;
    dip      = '0;
    rise     = '0;
    reach    = '0;
    step[0]  = '0;
    floor[0] = '0;
    for (int k = 0; k < LANES; k++) begin
      walk = walk + (lane_open[k] ? 5'd1 : 5'd0) - (lane_close[k] ? 5'd1 : 5'd0);
      if (walk[4] && (4'(-walk) > dip)) begin
        dip = 4'(-walk);
      end
      if (!walk[4] && (walk[3:0] > rise)) begin
        rise = walk[3:0];
      end
      if (4'(walk + 5'(dip)) > reach) begin
        reach = 4'(walk + 5'(dip));
      end
      step[k+1]  = walk;
      floor[k+1] = dip;
    end
  end

  // ---------------------------------------------------------------- decode registers
  logic                             decode_valid;
  logic                             decode_doc_start;
  logic                             decode_doc_end;
  logic                             decode_doc_empty;
  logic [STAMP_BITS-1:0]            decode_stamp;
  logic [DOC_BITS-1:0]              decode_doc_number;
  logic [LANES-1:0][CLASS_BITS-1:0] decode_class;
  logic [LANES-1:0][OFFSET_BITS-1:0] decode_offset;
  logic [LANES-1:0][CLASS_BITS-1:0] decode_previous;
  logic [LANES-1:0][CLASS_BITS-1:0] decode_previous2;
  logic [LANES-1:0]                 decode_element;
  logic [LANES-1:0][2:0]            decode_entries_before;
  logic [3:0]                       decode_entry_count;
  logic [LANES:1][4:0]              decode_step;
  logic [LANES:1][3:0]              decode_floor;
  logic [3:0]                       decode_rise;
  logic [3:0]                       decode_reach;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      decode_valid <= 1'b0;
      first_beat   <= 1'b1;
      last_class   <= CLASS_EMPTY;
      last_class2  <= CLASS_EMPTY;
      doc_count    <= '0;
      stat_indexes <= '0;
    end else begin
      stat_indexes <= (advance & in_valid) ? used_total : 4'd0;
      if (advance) begin
        decode_valid <= in_valid;
      end
      if (advance & in_valid) begin
        first_beat  <= in_last;
        last_class  <= carry_class;
        last_class2 <= carry_class2;
        doc_count   <= doc_count + {15'd0, in_last};
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    decode_doc_start      <= first_beat;
    decode_doc_end        <= in_last;
    decode_doc_empty      <= carry_class == CLASS_EMPTY;
    decode_stamp          <= in_stamp;
    decode_doc_number     <= doc_count;
    decode_previous       <= lane_previous;
    decode_previous2      <= lane_previous2;
    decode_element        <= lane_element;
    decode_entries_before <= entries_before;
    decode_entry_count    <= entries_total;
    decode_rise           <= rise;
    decode_reach          <= reach;
    for (int k = 0; k < LANES; k++) begin
      decode_class[k]  <= lane_class[k];
      decode_offset[k] <= in_data[LANE_BITS*k +: OFFSET_BITS];
    end
    for (int k = 1; k <= LANES; k++) begin
      decode_step[k]  <= step[k];
      decode_floor[k] <= floor[k];
    end
  end

  // ==========================================================================
  // Running depth, tape index and slot
  // ==========================================================================

  logic [DEPTH_BITS-1:0]             depth_running;
  logic [INDEX_BITS-1:0]             index_running;
  logic [SLOT_BITS-1:0]              slot_running;
  logic [SLOT_BITS-1:3]              doc_base_running;

  logic [DEPTH_BITS-1:0]             depth_start;
  logic [INDEX_BITS-1:0]             index_start;
  logic [LANES:0][DEPTH_BITS-1:0]    depth_before;
  logic [DEPTH_BITS-1:0]             depth_max;
  logic [DEPTH_BITS-1:0]             depth_rise;
  logic [INDEX_BITS-1:0]             index_end;
  logic [SLOT_BITS-1:0]              slot_end;
  logic [SLOT_BITS-1:0]              slot_next;
  logic [SLOT_BITS-1:3]              doc_base;
  logic [SLOT_BITS-1:3]              beat_doc_base_upper;

  // ---------------------------------------------------------------- depth per lane
  always_comb begin
    depth_start     = decode_doc_start ? '0 : depth_running;
    depth_before[0] = depth_start;
    for (int k = 1; k <= LANES; k++) begin
      if (depth_start >= DEPTH_BITS'(decode_floor[k])) begin
        depth_before[k] = depth_start + DEPTH_BITS'(signed'(decode_step[k]));
      end else begin
        depth_before[k] = DEPTH_BITS'(decode_floor[k]) + DEPTH_BITS'(signed'(decode_step[k]));
      end
    end
    depth_rise = depth_start + DEPTH_BITS'(decode_rise);
    depth_max  = (depth_rise > DEPTH_BITS'(decode_reach)) ? depth_rise : DEPTH_BITS'(decode_reach);
  end

  // ---------------------------------------------------------------- index and slot
  // Each document starts its slots on a multiple of eight, so the slot counter
  // rounds up after the last beat of a document and the document base keeps
  // only its upper bits.
  always_comb begin
    index_start = decode_doc_start ? '0 : index_running;
    index_end   = index_start + INDEX_BITS'(decode_entry_count);
    slot_end    = slot_running + SLOT_BITS'(decode_entry_count);
    slot_next   = slot_end;
    if (decode_doc_end) begin
      slot_next = (slot_end + SLOT_BITS'(7)) & ~SLOT_BITS'(7);
    end
    doc_base = decode_doc_start ? slot_running[SLOT_BITS-1:3] : doc_base_running;
  end

  // ---------------------------------------------------------------- running state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_valid       <= 1'b0;
      depth_running    <= '0;
      index_running    <= '0;
      slot_running     <= '0;
      doc_base_running <= '0;
      stat_depth       <= '0;
    end else if (advance) begin
      beat_valid <= decode_valid;
      if (decode_valid) begin
        depth_running    <= depth_before[LANES];
        index_running    <= index_end;
        slot_running     <= slot_next;
        doc_base_running <= doc_base;
        stat_depth       <= depth_max;
      end
    end
  end

  // ---------------------------------------------------------------- token registers
  always_ff @(posedge stage_clk) begin
    beat_doc_start   <= decode_doc_start;
    beat_doc_end     <= decode_doc_end;
    beat_doc_empty   <= decode_doc_empty;
    beat_stamp       <= decode_stamp;
    beat_doc_number  <= decode_doc_number;
    beat_doc_base_upper <= doc_base;
    beat_index_start <= index_start;
    beat_slot_start  <= slot_running;
    beat_entry_count <= decode_entry_count;
    beat_depth_end   <= depth_before[LANES];
    beat_depth_max   <= depth_max;
    token_class      <= decode_class;
    token_offset     <= decode_offset;
    token_element    <= decode_element;
    token_previous   <= decode_previous;
    token_previous2  <= decode_previous2;
    token_position   <= decode_entries_before;
    for (int k = 0; k < LANES; k++) begin
      token_depth[k] <= depth_before[k];
    end
  end

  assign beat_doc_base = {beat_doc_base_upper, 3'b000};

  // ---------------------------------------------------------------- assertions
  // core_rst is X until its synchronizer has flushed, so the checks wait for
  // an exact 0 and never judge registers that the reset has not yet cleared.
  doc_starts_on_row : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (advance && decode_valid && decode_doc_start) |-> (slot_running[2:0] == 3'd0));

  depth_moves_within_beat : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (advance && decode_valid) |-> (depth_max >= depth_start) && (depth_max <= depth_start + 8));

endmodule
