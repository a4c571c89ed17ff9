// ============================================================================
// jtb_bracket.sv : bracket matcher with stack window and banks
// ============================================================================

module jtb_bracket
  import jtb_pkg::*;
#(
  parameter int STACK_WINDOW = 16
) (
  input  logic                                    clk,
  input  logic                                    core_rst,
  input  logic                                    scan_en,
  input  logic                                    hold,
  output logic                                    refill_stall,

  // ---------------------------------------------------------------- beat from the depth unit
  input  logic                                    beat_valid,
  input  logic                                    beat_doc_start,
  input  logic                                    beat_doc_end,
  input  logic [STAMP_BITS-1:0]                   beat_stamp,
  input  logic [DOC_BITS-1:0]                     beat_doc_number,
  input  logic [SLOT_BITS-1:0]                    beat_doc_base,
  input  logic [INDEX_BITS-1:0]                   beat_index_start,
  input  logic [SLOT_BITS-1:0]                    beat_slot_start,
  input  logic [3:0]                              beat_entry_count,
  input  logic [DEPTH_BITS-1:0]                   beat_depth_max,
  input  logic [LANES-1:0][CLASS_BITS-1:0]        token_class,
  input  logic [LANES-1:0][OFFSET_BITS-1:0]       token_offset,
  input  logic [LANES-1:0][DEPTH_BITS-1:0]        token_depth,
  input  logic [LANES-1:0][2:0]                   token_position,
  input  logic [LANES-1:0]                        token_element,

  // ---------------------------------------------------------------- event beat
  output logic                                    ev_valid,
  output logic                                    ev_doc_start,
  output logic                                    ev_doc_end,
  output logic [LANES-1:0]                        ev_lane_entry,
  output logic [LANES-1:0][CLASS_BITS-1:0]        ev_lane_class,
  output logic [LANES-1:0][ENTRY_BITS-1:0]        ev_lane_word,
  output logic [LANES-1:0][INDEX_BITS-1:0]        ev_lane_index,
  output logic [LANES-1:0][SLOT_BITS-1:0]         ev_lane_slot,
  output logic [LANES-1:0]                        ev_patch_valid,
  output logic                                    match_close,
  output logic [LANES-1:0][ENTRY_BITS-1:0]        ev_patch_word,
  output logic [LANES-1:0][SLOT_BITS-1:0]         ev_patch_slot,
  output logic [LANES-1:0][INDEX_BITS-1:0]        ev_patch_index,
  output logic [STAMP_BITS-1:0]                   ev_patch_stamp,
  output logic [LANES-1:0]                        ev_lane_scalar,
  output logic [LANES-1:0][OFFSET_BITS-1:0]       ev_lane_offset,
  output logic [3:0]                              ev_entry_count,
  output logic [DOC_BITS-1:0]                     ev_doc_number,

  // ---------------------------------------------------------------- to the grammar checker
  output logic [LANES-1:0]                        container_type,

  output logic                                    stat_refill,
  output logic                                    stat_spill
);

  localparam int                    GROUPS = STACK_WINDOW / 8;
  localparam int                    WINDOW_SLOT_BITS = $clog2(STACK_WINDOW);
  localparam logic [DEPTH_BITS-1:0] WINDOW = DEPTH_BITS'(STACK_WINDOW);

  // ---------------------------------------------------------------- stage control
  // The front end moves when the back end does not hold it and no refill is
  // in progress. A refill takes the one cycle in which the window loads the
  // bank words, and the event beat of that cycle is empty.
  logic refill_pending;
  logic advance;
  logic processing;
  logic refilling;

  assign refill_stall  = refill_pending;
  assign advance       = ~hold & ~refill_pending;
  assign refilling     = ~hold & refill_pending;

  // ---------------------------------------------------------------- match stage
  logic [LANES-1:0]                        container_present;
  logic [LANES-1:0][4:0]                   container_relative;
  logic                                    match_valid;
  logic                                    match_doc_start;
  logic                                    match_doc_end;
  logic [STAMP_BITS-1:0]                   match_stamp;
  logic [DOC_BITS-1:0]                     match_doc_number;
  logic [SLOT_BITS-1:0]                    match_doc_base;
  logic [INDEX_BITS-1:0]                   match_index_start;
  logic [SLOT_BITS-1:0]                    match_slot_start;
  logic [3:0]                              match_entry_count;
  logic [DEPTH_BITS-1:0]                   match_top;
  logic [LANES-1:0][CLASS_BITS-1:0]        match_class;
  logic [LANES-1:0][OFFSET_BITS-1:0]       match_offset;
  logic [LANES-1:0][2:0]                   match_position;
  logic [LANES-1:0]                        match_pop;
  logic [LANES-1:0]                        match_local_type;
  logic [LANES-1:0]                        match_local;
  logic [LANES-1:0][2:0]                   match_local_position;
  logic [LANES-1:0][2:0]                   match_increment;
  logic [LANES-1:0][STACK_WINDOW-1:0]      match_read;
  logic [STACK_WINDOW-1:0]                 match_opened;
  logic [STACK_WINDOW-1:0]                 match_opener_type;
  logic [STACK_WINDOW-1:0][2:0]            match_opener_position;
  logic [STACK_WINDOW-1:0][3:0]            match_added;

  jtb_bracket_match #(
    .STACK_WINDOW (STACK_WINDOW)
  ) u_match (
    .clk                (clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .advance            (advance),
    .beat_valid         (beat_valid),
    .beat_doc_start     (beat_doc_start),
    .beat_doc_end       (beat_doc_end),
    .beat_stamp         (beat_stamp),
    .beat_doc_number    (beat_doc_number),
    .beat_doc_base      (beat_doc_base),
    .beat_index_start      (beat_index_start),
    .beat_slot_start       (beat_slot_start),
    .beat_entry_count   (beat_entry_count),
    .beat_depth_max     (beat_depth_max),
    .token_class        (token_class),
    .token_offset       (token_offset),
    .token_depth        (token_depth),
    .token_position        (token_position),
    .token_element      (token_element),
    .container_present  (container_present),
    .container_relative (container_relative),
    .match_valid        (match_valid),
    .match_doc_start    (match_doc_start),
    .match_doc_end      (match_doc_end),
    .match_stamp        (match_stamp),
    .match_doc_number   (match_doc_number),
    .match_doc_base     (match_doc_base),
    .match_index_start     (match_index_start),
    .match_slot_start      (match_slot_start),
    .match_entry_count  (match_entry_count),
    .match_top          (match_top),
    .match_class        (match_class),
    .match_offset       (match_offset),
    .match_position        (match_position),
    .match_pop          (match_pop),
    .match_local_type   (match_local_type),
    .match_local           (match_local),
    .match_local_position  (match_local_position),
    .match_increment    (match_increment),
    .match_read         (match_read),
    .match_opened       (match_opened),
    .match_opener_type  (match_opener_type),
    .match_opener_position (match_opener_position),
    .match_added        (match_added)
  );

  assign processing = advance & match_valid;

  // closes of the match stage
  always_comb begin
    match_close = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      match_close = match_close | is_close(match_class[k]);
    end
    match_close = match_close & match_valid;
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  // Level d sits in slot d mod STACK_WINDOW. The window holds the levels from
  // bottom up to the running depth; the levels below bottom are in the banks.
  logic [STACK_WINDOW-1:0]                 window_type;
  logic [STACK_WINDOW-1:0][COUNT_BITS-1:0] window_count;
  logic [STACK_WINDOW-1:0][INDEX_BITS-1:0] window_start;
  logic [STACK_WINDOW-1:0][SLOT_BITS-1:0]  window_slot;
  logic [DEPTH_BITS-1:0]                   bottom;

  logic [BANKS-1:0][ENTRY_BITS-1:0]        bank_read_data;

  function automatic logic [COUNT_BITS-1:0] count_sum(input logic [COUNT_BITS-1:0] count,
                                                      input logic [3:0]            added);
    logic [COUNT_BITS:0] sum;
    sum = {1'b0, count} + {{(COUNT_BITS - 3){1'b0}}, added};
    count_sum = sum[COUNT_BITS] ? '1 : sum[COUNT_BITS-1:0];
  endfunction

  // ---------------------------------------------------------------- indexes of the beat
  // Indexes and slots travel as a base per beat and a three-bit position per
  // lane. The upper bits of a base step by at most one, so each full value is
  // a small add and a choice between two shared uppers.
  function automatic logic [INDEX_BITS-1:0] position_value(input logic [INDEX_BITS-1:0] base,
                                                          input logic [INDEX_BITS-4:0] base_next,
                                                          input logic [2:0]            position);
    logic [3:0] low;
    low = {1'b0, base[2:0]} + {1'b0, position};
    position_value = {low[3] ? base_next : base[INDEX_BITS-1:3], low[2:0]};
  endfunction

  logic [INDEX_BITS-4:0]                   index_next;
  logic [SLOT_BITS-4:0]                    slot_next;
  logic [LANES-1:0][INDEX_BITS-1:0]        lane_index;
  logic [LANES-1:0][SLOT_BITS-1:0]         lane_slot;
  logic [LANES-1:0][INDEX_BITS-1:0]        local_start;
  logic [LANES-1:0][SLOT_BITS-1:0]         local_slot;
  logic [STACK_WINDOW-1:0][INDEX_BITS-1:0] opener_start;
  logic [STACK_WINDOW-1:0][SLOT_BITS-1:0]  opener_slot;

  always_comb begin
    index_next = match_index_start[INDEX_BITS-1:3] + 1'b1;
    slot_next  = match_slot_start[SLOT_BITS-1:3] + 1'b1;
    for (int k = 0; k < LANES; k++) begin
      lane_index[k]  = position_value(match_index_start, index_next, match_position[k]);
      lane_slot[k]   = position_value(match_slot_start, slot_next, match_position[k]);
      local_start[k] = position_value(match_index_start, index_next, match_local_position[k]);
      local_slot[k]  = position_value(match_slot_start, slot_next, match_local_position[k]);
    end
    for (int s = 0; s < STACK_WINDOW; s++) begin
      opener_start[s] = position_value(match_index_start, index_next, match_opener_position[s]);
      opener_slot[s]  = position_value(match_slot_start, slot_next, match_opener_position[s]);
    end
  end

  // ---------------------------------------------------------------- refill decision
  // Taken while the beat is still in the match stage, so that the bank read
  // is issued one cycle ahead. The beat being processed may spill, but a beat
  // that follows a spill never reaches below the old bottom (STACK_WINDOW of
  // 16 or more), so the current bottom gives the right answer.
  logic [DEPTH_BITS-1:0]  base_bottom;
  logic [DEPTH_BITS-1:0]  headroom;
  logic [LANES-1:0]       lane_below;
  logic                   refill_need;
  logic                   refill_issue;

  always_comb begin
    base_bottom = (beat_doc_start | (match_valid & match_doc_start)) ? '0 : bottom;
    headroom    = token_depth[0] - base_bottom;
    for (int k = 0; k < LANES; k++) begin
      lane_below[k] = container_present[k] & (headroom < DEPTH_BITS'(16))
                    & (signed'({1'b0, headroom[4:0]}) + signed'({container_relative[k][4], container_relative[k]}) < 0);
    end
    refill_need  = beat_valid & (|lane_below);
    refill_issue = advance & refill_need;
  end

  // ---------------------------------------------------------------- refill rows
  // The refill brings back the eight levels below bottom, one from each bank.
  logic [BANKS-1:0]                        refill_valid;
  logic [BANKS-1:0]                        refill_read;
  logic [BANKS-1:0][DEPTH_BITS-1:0]        refill_level;
  logic [STACK_WINDOW-1:0]                 refill_slot;
  logic [BANKS-1:0][WINDOW_SLOT_BITS-1:0]  refill_window_slot;
  logic [DEPTH_BITS-1:0]                   refill_bottom;

  always_comb begin
    refill_slot = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (b < int'(bottom[2:0])) begin
        refill_level[b] = {bottom[DEPTH_BITS-1:3], 3'(b)};
        refill_valid[b] = 1'b1;
      end else begin
        refill_level[b] = {bottom[DEPTH_BITS-1:3] - 1'b1, 3'(b)};
        refill_valid[b] = bottom[DEPTH_BITS-1:3] != '0;
      end
      refill_read[b] = refill_issue & refill_valid[b];
      refill_window_slot[b] = WINDOW_SLOT_BITS'(32'(refill_level[b]) % STACK_WINDOW);
      for (int g = 0; g < GROUPS; g++) begin
        refill_slot[8*g+b] = refill_valid[b] & (refill_window_slot[b] == WINDOW_SLOT_BITS'(8 * g + b));
      end
    end
    refill_bottom = (bottom > DEPTH_BITS'(8)) ? bottom - DEPTH_BITS'(8) : '0;
  end

  // ---------------------------------------------------------------- slots of refilled levels
  // Banks hold document-relative start indexes, so a refilled level gets its
  // global slot from the document base. A document base is a multiple of
  // eight, so the low three bits of a slot equal those of its index.
  logic [BANKS-1:0][SLOT_BITS-1:3] refill_slot_upper;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      refill_slot_upper[b] = match_doc_base[SLOT_BITS-1:3] + bank_read_data[b][INDEX_BITS-1:3];
    end
  end

  // ---------------------------------------------------------------- spill
  // A beat whose deepest open passes the window top moves the outermost
  // levels to their banks. Those levels lie below anything the beat touches.
  logic [DEPTH_BITS-1:0]                   bottom_start;
  logic [DEPTH_BITS:0]                     excess;
  logic [DEPTH_BITS-1:0]                   bottom_next;
  logic [BANKS-1:0]                        spill_write;
  logic [BANKS-1:0][DEPTH_BITS-1:0]        spill_level;
  logic [BANKS-1:0][WINDOW_SLOT_BITS-1:0]  spill_window_slot;
  logic [BANKS-1:0][ENTRY_BITS-1:0]        spill_data;

  always_comb begin
    bottom_start = match_doc_start ? '0 : bottom;
    excess       = {1'b0, match_top} - {1'b0, WINDOW} - {1'b0, bottom_start};
    bottom_next  = excess[DEPTH_BITS] ? bottom_start : match_top - WINDOW;
    for (int b = 0; b < BANKS; b++) begin
      if (b < int'(bottom_start[2:0])) begin
        spill_level[b] = {bottom_start[DEPTH_BITS-1:3] + 1'b1, 3'(b)};
      end else begin
        spill_level[b] = {bottom_start[DEPTH_BITS-1:3], 3'(b)};
      end
      spill_write[b] = processing & (spill_level[b] < bottom_next);
      spill_data[b]  = '0;
      spill_window_slot[b] = WINDOW_SLOT_BITS'(32'(spill_level[b]) % STACK_WINDOW);
      for (int g = 0; g < GROUPS; g++) begin
        if (spill_window_slot[b] == WINDOW_SLOT_BITS'(8 * g + b)) begin
          spill_data[b] = {4'd0, window_type[8*g+b], window_count[8*g+b], window_start[8*g+b]};
        end
      end
    end
  end

  // ---------------------------------------------------------------- stack banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    jtb_stack_bank u_bank (
      .clk        (clk),
      .enable     (spill_write[b] | refill_read[b]),
      .write      (spill_write[b]),
      .address    (spill_write[b] ? spill_level[b][9:3] : refill_level[b][9:3]),
      .write_data (spill_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // ---------------------------------------------------------------- window state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      refill_pending <= 1'b0;
      bottom         <= '0;
    end else begin
      refill_pending <= refill_pending ? hold : refill_issue;
      if (refilling) begin
        bottom <= refill_bottom;
      end else if (processing) begin
        bottom <= bottom_next;
      end
    end
  end

  // A slot takes a new type and start only when it is refilled or opened, so
  // each slot has its own gate for those fields. The counts move with every
  // processed beat and share one gate. Each slot also keeps the global slot of
  // its start entry, because the document base adder after the window read
  // was the longest path of the front end.
  logic [STACK_WINDOW-1:0] slot_load;
  logic [STACK_WINDOW-1:0] slot_clk;
  logic                    count_clk;

  for (genvar s = 0; s < STACK_WINDOW; s++) begin : g_slot
    assign slot_load[s] = (refilling & refill_slot[s]) | (processing & match_opened[s]);

    jtb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    logic                  slot_type;
    logic [INDEX_BITS-1:0] slot_start;
    logic [SLOT_BITS-1:3]  slot_upper;

    always_ff @(posedge slot_clk[s]) begin
      slot_type  <= refilling ? bank_read_data[s % 8][COUNT_BITS+INDEX_BITS] : match_opener_type[s];
      slot_start <= refilling ? bank_read_data[s % 8][INDEX_BITS-1:0] : opener_start[s];
      slot_upper <= refilling ? refill_slot_upper[s % 8] : opener_slot[s][SLOT_BITS-1:3];
    end

    assign window_type[s]  = slot_type;
    assign window_start[s] = slot_start;
    assign window_slot[s]  = {slot_upper, slot_start[2:0]};
  end

  jtb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (refilling | processing),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int s = 0; s < STACK_WINDOW; s++) begin
      if (refilling) begin
        if (refill_slot[s]) begin
          window_count[s] <= bank_read_data[s % 8][INDEX_BITS +: COUNT_BITS];
        end
      end else if (match_opened[s]) begin
        window_count[s] <= COUNT_BITS'(match_added[s]);
      end else begin
        window_count[s] <= count_sum(window_count[s], match_added[s]);
      end
    end
  end

  // ==========================================================================
  // Closes and event beat
  // ==========================================================================

  logic [LANES-1:0]                 source_type;
  logic [LANES-1:0][COUNT_BITS-1:0] source_count;
  logic [LANES-1:0][INDEX_BITS-1:0] source_start;
  logic [LANES-1:0][SLOT_BITS-1:3]  source_slot_upper;
  logic [LANES-1:0][SLOT_BITS-1:0]  source_slot;
  logic [LANES-1:0][COUNT_BITS-1:0] close_count;

  // ---------------------------------------------------------------- matching start entry
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      source_type[k]       = match_local_type[k];
      source_count[k]      = '0;
      source_start[k]      = match_local[k] ? local_start[k] : '0;
      source_slot_upper[k] = match_local[k] ? local_slot[k][SLOT_BITS-1:3] : '0;
      if (!match_local[k] && (match_read[k] == '0)) begin
        source_slot_upper[k] = match_doc_base[SLOT_BITS-1:3];
      end
      for (int s = 0; s < STACK_WINDOW; s++) begin
        source_type[k]       = source_type[k] | (match_read[k][s] & window_type[s]);
        source_count[k]      = source_count[k] | (match_read[k][s] ? window_count[s] : '0);
        source_start[k]      = source_start[k] | (match_read[k][s] ? window_start[s] : '0);
        source_slot_upper[k] = source_slot_upper[k] | (match_read[k][s] ? window_slot[s][SLOT_BITS-1:3] : '0);
      end
      source_slot[k]       = {source_slot_upper[k], source_start[k][2:0]};
      close_count[k]       = count_sum(source_count[k], {1'b0, match_increment[k]});
      container_type[k]    = source_type[k];
    end
  end

  // ---------------------------------------------------------------- event registers
  // The patch word, patch index and offset repeat other fields of the beat,
  // so they are wired from the same registers. The low word holds the start
  // index of a close, zero for an open and the byte offset otherwise.
  logic                             event_clk;
  logic [LANES-1:0]                 ev_lane_open;
  logic [LANES-1:0][COUNT_BITS-1:0] ev_lane_count;
  logic [LANES-1:0][INDEX_BITS-1:0] ev_lane_low;
  logic [LANES-1:0]                 ev_patch_array;
  logic [LANES-1:0][INDEX_BITS-1:3] ev_lane_index_upper;

  jtb_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev_valid       <= 1'b0;
      ev_lane_entry  <= '0;
      ev_patch_valid <= '0;
      ev_lane_scalar <= '0;
      stat_refill    <= 1'b0;
      stat_spill     <= 1'b0;
    end else begin
      stat_refill <= refilling;
      stat_spill  <= |spill_write;
      if (!hold) begin
        ev_valid <= processing;
        for (int k = 0; k < LANES; k++) begin
          ev_lane_entry[k]  <= processing & is_entry(match_class[k]);
          ev_patch_valid[k] <= processing & match_pop[k];
          ev_lane_scalar[k] <= processing & is_scalar(match_class[k]);
        end
      end
    end
  end

  always_ff @(posedge event_clk) begin
    ev_doc_start   <= match_doc_start;
    ev_doc_end     <= match_doc_end;
    ev_patch_stamp <= match_stamp;
    ev_entry_count <= match_entry_count;
    ev_doc_number  <= match_doc_number;
    ev_lane_class  <= match_class;
    ev_lane_slot   <= lane_slot;
    for (int k = 0; k < LANES; k++) begin
      ev_lane_index_upper[k] <= lane_index[k][INDEX_BITS-1:3];
      ev_lane_open[k]   <= is_open(match_class[k]);
      ev_lane_count[k]  <= is_close(match_class[k]) ? close_count[k] : '0;
      ev_patch_array[k] <= ~source_type[k];
      ev_patch_slot[k]  <= source_slot[k];
      if (is_close(match_class[k])) begin
        ev_lane_low[k] <= source_start[k];
      end else if (is_open(match_class[k])) begin
        ev_lane_low[k] <= '0;
      end else begin
        ev_lane_low[k] <= match_offset[k];
      end
    end
  end

  // A lane's index and slot differ by the document base, a multiple of eight,
  // so they share their low three bits.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      ev_lane_index[k]  = {ev_lane_index_upper[k], ev_lane_slot[k][2:0]};
      ev_lane_word[k]   = {ev_lane_class[k], ev_lane_open[k], ev_lane_count[k], ev_lane_low[k]};
      ev_patch_word[k]  = {2'b00, ev_patch_array[k], 1'b1, 1'b0, ev_lane_count[k], ev_lane_index[k]};
      ev_patch_index[k] = ev_lane_low[k];
      ev_lane_offset[k] = ev_lane_low[k];
    end
  end

  // ---------------------------------------------------------------- assertions
  // core_rst is X until its synchronizer has flushed, so the checks wait for
  // an exact 0 and never judge registers that the reset has not yet cleared.
  window_size_legal : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (STACK_WINDOW % 8 == 0) && (STACK_WINDOW >= 16));

  spill_never_meets_refill : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (spill_write & refill_read) == '0);

  refill_beat_never_spills : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (processing && $past(refilling)) |-> (spill_write == '0));

  refill_takes_one_cycle : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (refill_pending && !hold) |=> !refill_pending);

  window_holds_open_levels : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    processing |-> (match_top <= bottom_next + WINDOW) && (bottom_next <= DEPTH_BITS'(STACK_LEVELS) - WINDOW));

  event_stable_under_hold : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (ev_valid && hold) |=> ev_valid && $stable(ev_lane_entry) && $stable(ev_patch_valid));

  for (genvar k = 0; k < LANES; k++) begin : g_check
    patch_slot_from_base : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      (processing && match_pop[k]) |-> (source_slot[k] == match_doc_base + source_start[k]));
  end

endmodule
