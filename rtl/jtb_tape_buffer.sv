// ============================================================================
// jtb_tape_buffer.sv : completion buffer of one tape bank
// ============================================================================

module jtb_tape_buffer #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  // ---------------------------------------------------------------- insert
  input  logic        insert_beat,
  input  logic        insert_valid,
  input  logic        insert_fresh,
  input  logic [6:0]  insert_row,
  input  logic [63:0] insert_word,
  input  logic        second_valid,
  input  logic [6:0]  second_row,
  input  logic [63:0] second_word,
  output logic        full,
  output logic        almost_full,

  // ---------------------------------------------------------------- bank write
  input  logic        port_free,
  input  logic [6:0]  drain_row,
  input  logic        want_row,
  input  logic        issue_valid,
  input  logic [6:0]  issue_row,
  output logic        take,
  output logic        take_fresh,
  output logic [6:0]  take_row,
  output logic [63:0] take_word,

  // ---------------------------------------------------------------- read-side merge
  input  logic        read_valid,
  input  logic [6:0]  read_row,
  input  logic        read_done,
  output logic        hit,
  output logic [63:0] hit_word
);

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_fresh;
  logic [DEPTH-1:0][6:0]  entry_row;
  logic [DEPTH-1:0][63:0] entry_word;

  logic [DEPTH-1:0]       free_slot;
  logic [DEPTH-1:0]       top_free_slot;
  logic [DEPTH-1:0]       insert_slot;
  logic [DEPTH-1:0]       second_slot;
  logic [DEPTH-1:0]       take_slot;
  logic [DEPTH-1:0]       hit_slot;
  logic                   candidate_busy;

  // ---------------------------------------------------------------- free slots and lowest entry
  always_comb begin
    free_slot = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (!entry_valid[k]) begin
        free_slot    = '0;
        free_slot[k] = 1'b1;
      end
    end
  end

  always_comb begin
    top_free_slot = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (!entry_valid[k]) begin
        top_free_slot    = '0;
        top_free_slot[k] = 1'b1;
      end
    end
  end

  // The second insert takes the highest free slot. It comes with a first
  // insert only while two slots are free, so the two never meet.
  assign insert_slot = free_slot & {DEPTH{insert_valid}};
  assign second_slot = top_free_slot & {DEPTH{second_valid}};

  always_comb begin
    take_slot = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (entry_valid[k]) begin
        take_slot    = '0;
        take_slot[k] = 1'b1;
      end
    end
  end

  assign full        = &entry_valid;
  assign almost_full = full | (free_slot == top_free_slot);

  always_comb begin
    take_row   = '0;
    take_word  = '0;
    take_fresh = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      take_row   = take_row | (entry_row[k] & {7{take_slot[k]}});
      take_word  = take_word | (entry_word[k] & {64{take_slot[k]}});
      take_fresh = take_fresh | (entry_fresh[k] & take_slot[k]);
    end
  end

  // A row being issued, about to be read, or read and not yet merged must keep
  // its entries here, because a write now would land after the read and miss
  // the merge. The drain row counts while the drain wants to issue it, which
  // keeps m_tape_tready out of the take and the write clock gates.
  assign candidate_busy = (want_row & (take_row == drain_row))
                        | (issue_valid & (take_row == issue_row))
                        | (read_valid & (take_row == read_row));
  assign take           = port_free & (|entry_valid) & !candidate_busy;

  // ---------------------------------------------------------------- read-side search
  always_comb begin
    hit_word = '0;
    for (int k = 0; k < DEPTH; k++) begin
      hit_slot[k] = read_valid & entry_valid[k] & (entry_row[k] == read_row);
      hit_word    = hit_word | (entry_word[k] & {64{hit_slot[k]}});
    end
  end

  assign hit = |hit_slot;

  // ---------------------------------------------------------------- entry state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_valid <= '0;
      entry_fresh <= '0;
    end else begin
      entry_valid <= (entry_valid & ~(take_slot & {DEPTH{take}}) & ~(hit_slot & {DEPTH{read_done}}))
                   | insert_slot | second_slot;
      entry_fresh <= (insert_slot | second_slot) & {DEPTH{insert_fresh}};
    end
  end

  // ---------------------------------------------------------------- entry storage
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clock;
    logic [6:0]  stored_row;
    logic [63:0] stored_word;

    // Both free slots are clocked for every beat with a close in this bank, to
    // keep the port grants off the gate enable. Only the insert slots mark
    // them valid.
    jtb_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert_beat & (free_slot[k] | top_free_slot[k])),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_row  <= second_slot[k] ? second_row : insert_row;
      stored_word <= second_slot[k] ? second_word : insert_word;
    end

    assign entry_row[k]  = stored_row;
    assign entry_word[k] = stored_word;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_insert_room : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (insert_valid | second_valid) |-> !full);

  a_inserts_apart : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !(|(insert_slot & second_slot)));

  a_written_while_drain_idle : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (port_free & (|entry_valid) & !want_row & !issue_valid & !read_valid) |-> take);

endmodule
