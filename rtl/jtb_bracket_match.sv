// ============================================================================
// jtb_bracket_match.sv : same-beat bracket matching ahead of the window
// ============================================================================

module jtb_bracket_match
  import jtb_pkg::*;
#(
  parameter int STACK_WINDOW = 16
) (
  input  logic                                      clk,
  input  logic                                      core_rst,
  input  logic                                      scan_en,
  input  logic                                      advance,

  // ---------------------------------------------------------------- beat from the depth unit
  input  logic                                      beat_valid,
  input  logic                                      beat_doc_start,
  input  logic                                      beat_doc_end,
  input  logic [STAMP_BITS-1:0]                     beat_stamp,
  input  logic [DOC_BITS-1:0]                       beat_doc_number,
  input  logic [SLOT_BITS-1:0]                      beat_doc_base,
  input  logic [INDEX_BITS-1:0]                     beat_index_start,
  input  logic [SLOT_BITS-1:0]                      beat_slot_start,
  input  logic [3:0]                                beat_entry_count,
  input  logic [DEPTH_BITS-1:0]                     beat_depth_max,
  input  logic [LANES-1:0][CLASS_BITS-1:0]          token_class,
  input  logic [LANES-1:0][OFFSET_BITS-1:0]         token_offset,
  input  logic [LANES-1:0][DEPTH_BITS-1:0]          token_depth,
  input  logic [LANES-1:0][2:0]                     token_position,
  input  logic [LANES-1:0]                          token_element,

  // ---------------------------------------------------------------- container levels of the beat
  output logic [LANES-1:0]                          container_present,
  output logic [LANES-1:0][4:0]                     container_relative,

  // ---------------------------------------------------------------- beat and lanes
  output logic                                      match_valid,
  output logic                                      match_doc_start,
  output logic                                      match_doc_end,
  output logic [STAMP_BITS-1:0]                     match_stamp,
  output logic [DOC_BITS-1:0]                       match_doc_number,
  output logic [SLOT_BITS-1:0]                      match_doc_base,
  output logic [INDEX_BITS-1:0]                     match_index_start,
  output logic [SLOT_BITS-1:0]                      match_slot_start,
  output logic [3:0]                                match_entry_count,
  output logic [DEPTH_BITS-1:0]                     match_top,
  output logic [LANES-1:0][CLASS_BITS-1:0]          match_class,
  output logic [LANES-1:0][OFFSET_BITS-1:0]         match_offset,
  output logic [LANES-1:0][2:0]                     match_position,
  output logic [LANES-1:0]                          match_pop,
  output logic [LANES-1:0]                          match_local_type,
  output logic [LANES-1:0]                          match_local,
  output logic [LANES-1:0][2:0]                     match_local_position,
  output logic [LANES-1:0][2:0]                     match_increment,
  output logic [LANES-1:0][STACK_WINDOW-1:0]        match_read,

  // ---------------------------------------------------------------- window slots
  output logic [STACK_WINDOW-1:0]                   match_opened,
  output logic [STACK_WINDOW-1:0]                   match_opener_type,
  output logic [STACK_WINDOW-1:0][2:0]              match_opener_position,
  output logic [STACK_WINDOW-1:0][3:0]              match_added
);

  localparam logic [DEPTH_BITS-1:0] LEVELS = DEPTH_BITS'(STACK_LEVELS);

  // ---------------------------------------------------------------- token kinds
  // A token's container is the level just below its running depth. Only levels
  // below STACK_LEVELS are stored, so deeper opens push nothing.
  logic [LANES-1:0]                 object_opens;
  logic [LANES-1:0]                 pushes;
  logic [LANES-1:0]                 pops;
  logic [LANES-1:0]                 contained;
  logic [LANES-1:0][DEPTH_BITS-1:0] container;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      object_opens[k] = token_class[k] == CLASS_OBJECT_OPEN;
      pushes[k]       = is_open(token_class[k]) & (token_depth[k] < LEVELS);
      contained[k]    = (token_class[k] != CLASS_EMPTY) & (token_depth[k] != '0) & (token_depth[k] <= LEVELS);
      pops[k]         = is_close(token_class[k]) & contained[k];
      container[k]    = token_depth[k] - 1'b1;
    end
  end

  // ---------------------------------------------------------------- same-beat opener
  // Depths inside one beat span at most nine levels, so four depth bits tell
  // them apart. Every lane compares its container with every earlier push in
  // parallel and keeps the latest hit.
  logic [LANES-1:0][LANES-1:0]      source_hit;
  logic [LANES-1:0][LANES-1:0]      source_above;
  logic [LANES-1:0][LANES-1:0]      source_pick;
  logic [LANES-1:0]                 local_found;
  logic [LANES-1:0]                 local_type;
  logic [LANES-1:0][2:0]            local_position;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        source_hit[k][j] = (j < k) & pushes[j] & (token_depth[j][3:0] == container[k][3:0]);
      end
      for (int j = 0; j < LANES; j++) begin
        source_above[k][j] = |(source_hit[k] >> (j + 1));
        source_pick[k][j]  = source_hit[k][j] & ~source_above[k][j];
      end
      local_found[k] = contained[k] & (|source_hit[k]);
      local_type[k]  = |(source_pick[k] & object_opens);
      local_position[k] = '0;
      for (int j = 0; j < LANES; j++) begin
        local_position[k] = local_position[k] | (source_pick[k][j] ? token_position[j] : '0);
      end
    end
  end

  // ---------------------------------------------------------------- elements before each close
  logic [LANES-1:0][LANES-1:0] close_counted;
  logic [LANES-1:0][2:0]       increment;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      increment[k] = '0;
      for (int i = 0; i < LANES; i++) begin
        close_counted[k][i] = (i < k) & pops[k] & token_element[i] & contained[i]
                            & (token_depth[i][3:0] == token_depth[k][3:0])
                            & ~source_hit[k][i] & ~source_above[k][i];
        increment[k] = increment[k] + {2'b0, close_counted[k][i]};
      end
    end
  end

  // ---------------------------------------------------------------- window slots of the lanes
  // One remainder per lane, shared by every slot compare below. A remainder
  // written inside the slot loops becomes one divider per slot and lane in
  // tools that elaborate before they share logic.
  localparam int WINDOW_SLOT_BITS = $clog2(STACK_WINDOW);

  logic [LANES-1:0][WINDOW_SLOT_BITS-1:0] container_slot;
  logic [LANES-1:0][WINDOW_SLOT_BITS-1:0] depth_slot;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      container_slot[k] = WINDOW_SLOT_BITS'(32'(container[k]) % STACK_WINDOW);
      depth_slot[k]     = WINDOW_SLOT_BITS'(32'(token_depth[k]) % STACK_WINDOW);
    end
  end

  // ---------------------------------------------------------------- window reads
  logic [LANES-1:0][STACK_WINDOW-1:0] read_slot;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int s = 0; s < STACK_WINDOW; s++) begin
        read_slot[k][s] = contained[k] & ~local_found[k] & (container_slot[k] == WINDOW_SLOT_BITS'(s));
      end
    end
  end

  // ---------------------------------------------------------------- window slot updates
  logic [STACK_WINDOW-1:0][LANES-1:0]      push_at;
  logic [STACK_WINDOW-1:0][LANES-1:0]      push_above;
  logic [STACK_WINDOW-1:0][LANES-1:0]      element_at;
  logic [STACK_WINDOW-1:0]                 opened;
  logic [STACK_WINDOW-1:0]                 opener_type;
  logic [STACK_WINDOW-1:0][2:0]            opener_position;
  logic [STACK_WINDOW-1:0][3:0]            added;

  always_comb begin
    for (int s = 0; s < STACK_WINDOW; s++) begin
      for (int k = 0; k < LANES; k++) begin
        push_at[s][k]    = pushes[k] & (depth_slot[k] == WINDOW_SLOT_BITS'(s));
        element_at[s][k] = token_element[k] & contained[k] & (container_slot[k] == WINDOW_SLOT_BITS'(s));
      end
      opened[s]       = |push_at[s];
      opener_type[s]  = 1'b0;
      opener_position[s] = '0;
      added[s]        = '0;
      for (int k = 0; k < LANES; k++) begin
        push_above[s][k] = |(push_at[s] >> (k + 1));
        opener_type[s]   = opener_type[s] | (push_at[s][k] & ~push_above[s][k] & object_opens[k]);
        opener_position[s] = opener_position[s] | ((push_at[s][k] & ~push_above[s][k]) ? token_position[k] : '0);
        added[s]         = added[s] + {3'b0, element_at[s][k] & ~push_above[s][k]};
      end
    end
  end

  // ---------------------------------------------------------------- container levels for the refill
  // The refill decision is taken in this cycle, so each lane gives its
  // container level relative to the starting depth (lane 0) in five bits, and
  // the window tests every lane at once instead of searching for a minimum.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      container_present[k]  = contained[k];
      container_relative[k] = container[k][4:0] - token_depth[0][4:0];
    end
  end

  // ---------------------------------------------------------------- registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      match_valid <= 1'b0;
    end else if (advance) begin
      match_valid <= beat_valid;
    end
  end

  logic                 stage_clk;
  logic [SLOT_BITS-1:3] match_doc_base_upper;

  jtb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    match_doc_start       <= beat_doc_start;
    match_doc_end         <= beat_doc_end;
    match_stamp           <= beat_stamp;
    match_doc_number      <= beat_doc_number;
    match_doc_base_upper  <= beat_doc_base[SLOT_BITS-1:3];
    match_index_start     <= beat_index_start;
    match_slot_start      <= beat_slot_start;
    match_entry_count     <= beat_entry_count;
    match_top             <= (beat_depth_max > LEVELS) ? LEVELS : beat_depth_max;
    match_class           <= token_class;
    match_offset          <= token_offset;
    match_position        <= token_position;
    match_pop             <= pops;
    match_local_type      <= local_type;
    match_local           <= local_found;
    match_local_position  <= local_position;
    match_increment       <= increment;
    match_read            <= read_slot;
    match_opened          <= opened;
    match_opener_type     <= opener_type;
    match_opener_position <= opener_position;
    match_added           <= added;
  end

  // A document base is a multiple of eight.
  assign match_doc_base = {match_doc_base_upper, 3'b000};

endmodule
