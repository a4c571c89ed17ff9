// ============================================================================
// jtb_tape_drain.sv : tape window drain and tape output register
// ============================================================================

module jtb_tape_drain #(
  parameter int END_DEPTH = 64
) (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic [6:0]        cfg_drain_level,

  // ---------------------------------------------------------------- window fill side
  input  logic              commit,
  input  logic [8:0]        fill_row_next,
  input  logic              end_valid,
  input  logic              end_empty,
  input  logic [8:0]        end_row,
  input  logic [3:0]        end_count,
  input  logic [9:0]        end_records,
  input  logic [9:0]        records_accepted,
  input  logic              force_drain,
  input  logic              fill_open,
  output logic [8:0]        drain_row,
  output logic              want_row,
  output logic [8:0]        accepted_row,
  output logic              hold,

  // ---------------------------------------------------------------- banks and completion buffers
  output logic              bank_read_enable,
  output logic [6:0]        bank_read_address,
  input  logic [7:0][63:0]  bank_read_data,
  output logic              issue_valid,
  output logic [6:0]        issue_row,
  output logic              read_valid,
  output logic [6:0]        read_row,
  output logic              read_done,
  input  logic [7:0]        buffer_hit,
  input  logic [7:0][63:0]  buffer_word,

  // ---------------------------------------------------------------- tape stream
  output logic [511:0]      m_tape_tdata,
  output logic [63:0]       m_tape_tkeep,
  output logic              m_tape_tlast,
  output logic              m_tape_tvalid,
  input  logic              m_tape_tready,
  output logic [3:0]        stat_entries
);

  localparam int END_BITS = $clog2(END_DEPTH);

  // ==========================================================================
  // Document ends
  // ==========================================================================

  // After a long document the window can still hold DRAIN_LEVEL rows (64 by
  // default), and every one-row document that follows needs an entry here
  // while they drain, so the FIFO is as deep as that level.

  logic [END_DEPTH-1:0]       end_fifo_empty;
  logic [END_DEPTH-1:0][6:0]  end_fifo_row;
  logic [END_DEPTH-1:0][2:0]  end_fifo_count;
  logic [END_DEPTH-1:0][9:0]  end_fifo_records;
  logic [END_BITS-1:0]        end_head;
  logic [END_BITS-1:0]        end_tail;
  logic [END_BITS:0]          end_used;
  logic [END_BITS:0]          end_used_next;
  logic                       end_pop;

  logic                       head_valid;
  logic                       head_empty;
  logic [6:0]                 head_row;
  logic [3:0]                 head_count;
  logic                       records_done;

  assign head_valid   = (end_used != '0);
  assign head_empty   = end_fifo_empty[end_head];
  assign head_row     = end_fifo_row[end_head];
  // A full last row is stored as count 0.
  assign head_count   = {end_fifo_count[end_head] == 3'd0, end_fifo_count[end_head]};
  assign records_done = (records_accepted == end_fifo_records[end_head]);

  always_ff @(posedge clk) begin
    if (end_valid) begin
      end_fifo_empty[end_tail]   <= end_empty;
      end_fifo_row[end_tail]     <= end_row[6:0];
      end_fifo_count[end_tail]   <= end_count[2:0];
      end_fifo_records[end_tail] <= end_records;
    end
  end

  assign end_used_next = end_used + {{END_BITS{1'b0}}, end_valid} - {{END_BITS{1'b0}}, end_pop};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      end_head <= '0;
      end_tail <= '0;
      end_used <= '0;
    end else begin
      end_head <= end_head + END_BITS'(end_pop);
      end_tail <= end_tail + END_BITS'(end_valid);
      end_used <= end_used_next;
    end
  end

  // ==========================================================================
  // Drain decision
  // ==========================================================================

  logic [8:0] commit_row;
  logic [8:0] window_rows;
  logic       row_available;
  logic       over_level;
  logic       row_settled;
  logic       row_due;
  logic       row_is_last;
  logic       want_empty;
  logic       issue;
  logic [8:0] drain_row_next;

  logic       t_valid;
  logic       t_read;
  logic       t_last;
  logic [3:0] t_count;
  logic [6:0] t_row;
  logic       t_move;
  logic       t_valid_next;
  logic       t_read_next;

  logic       m_valid;
  logic       m_read;
  logic       m_last;
  logic [3:0] m_count;
  logic [6:0] m_row;
  logic       m_move;
  logic       m_valid_next;

  logic       or_valid;
  logic       or_load;

  assign window_rows   = commit_row - drain_row;
  assign row_available = (window_rows != '0);
  assign over_level    = (window_rows > {2'b00, cfg_drain_level});
  assign row_settled   = (window_rows[8:1] != 8'd0) | fill_open;
  assign row_is_last   = head_valid & !head_empty & (head_row == drain_row[6:0]);

  // A lone committed row with an empty fill row may be the last row of a
  // document whose empty end beat is not yet registered, so neither the level
  // nor a waiting record drains it. A record for that row comes from a close in
  // a later row, which opens the fill row or commits behind it, so the hold
  // cannot stop the record path.
  assign row_due    = head_valid | ((over_level | force_drain) & row_settled);

  // An empty document has no row, so it leaves as a beat of its own once every
  // row before it has drained and no later row may overtake it.
  assign want_empty = head_valid & head_empty & records_done;
  assign want_row   = !(head_valid & head_empty) & row_available & row_due
                    & (!row_is_last | records_done);
  assign issue      = (want_empty | want_row) & (!t_valid | t_move);
  assign end_pop    = issue & (want_empty | row_is_last);

  assign drain_row_next = drain_row + {8'd0, issue & want_row};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      commit_row <= '0;
      drain_row  <= '0;
    end else begin
      commit_row <= commit_row + {8'd0, commit};
      drain_row  <= drain_row_next;
    end
  end

  // ==========================================================================
  // Read pipeline: issue, bank read, output pair
  // ==========================================================================

  // The bank outputs hold a row until the next read, so they serve as the
  // skid stage. The issued row waits in t_* until the row ahead of it leaves
  // for the output register, which puts tready on the bank read enable.
  assign or_load      = !or_valid | m_tape_tready;
  assign m_move       = m_valid & or_load;
  assign t_move       = t_valid & (!m_valid | or_load);
  assign t_valid_next = issue | (t_valid & !t_move);
  assign t_read_next  = issue ? want_row : t_read;
  assign m_valid_next = t_move | (m_valid & !m_move);

  assign bank_read_enable = t_move & t_read;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      t_valid          <= 1'b0;
      t_read           <= 1'b0;
      m_valid          <= 1'b0;
      m_read           <= 1'b0;
      or_valid         <= 1'b0;
    end else begin
      t_valid          <= t_valid_next;
      t_read           <= t_read_next;
      m_valid          <= m_valid_next;
      if (t_move) begin
        m_read <= t_read;
      end
      if (or_load) begin
        or_valid <= m_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      t_last  <= want_empty | row_is_last;
      t_count <= want_empty ? 4'd0 : (row_is_last ? head_count : 4'd8);
      t_row   <= drain_row[6:0];
    end
    if (t_move) begin
      m_last  <= t_last;
      m_count <= t_count;
      m_row   <= t_row;
    end
  end

  assign bank_read_address = t_row;
  assign issue_valid       = t_valid & t_read;
  assign issue_row         = t_row;
  assign read_valid        = m_valid & m_read;
  assign read_row          = m_row;
  assign read_done         = m_move & m_read;

  // ---------------------------------------------------------------- read-side merge
  logic [7:0][63:0] merged;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      merged[j] = buffer_hit[j] ? buffer_word[j] : bank_read_data[j];
    end
  end

  // ---------------------------------------------------------------- output register
  logic             or_clock;
  logic [511:0]     or_data;
  logic [3:0]       or_count;
  logic [7:0]       or_keep;
  logic             or_last;

  jtb_clock_gate u_or_gate (
    .clk         (clk),
    .enable      (m_move),
    .test_enable (scan_en),
    .gated_clk   (or_clock)
  );

  always_ff @(posedge or_clock) begin
    or_data  <= merged;
    or_count <= m_count;
  end

  // Last and keep are reset on the free clock, so no control output is unknown
  // after reset while the gated data register still waits for its first row.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      or_last <= 1'b0;
      or_keep <= '0;
    end else if (m_move) begin
      or_last <= m_last;
      for (int k = 0; k < 8; k++) begin
        or_keep[k] <= (m_count > 4'(k));
      end
    end
  end

  assign m_tape_tdata  = or_data;
  assign m_tape_tlast  = or_last;
  assign m_tape_tvalid = or_valid;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      m_tape_tkeep[8*k +: 8] = {8{or_keep[k]}};
    end
  end

  // ---------------------------------------------------------------- accepted rows
  // The accepted row count follows one cycle late, which only delays records,
  // and keeps tready off its adder.
  logic accept;
  logic row_accepted;

  assign accept = or_valid & m_tape_tready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      row_accepted <= 1'b0;
      accepted_row <= '0;
      stat_entries <= '0;
    end else begin
      row_accepted <= accept & or_keep[0];
      accepted_row <= accepted_row + {8'd0, row_accepted};
      stat_entries <= accept ? or_count : 4'd0;
    end
  end

  // ==========================================================================
  // Hold
  // ==========================================================================

  // Room is kept for the beat being consumed, the one whose end is still being
  // registered and the row that a blocked read has not yet taken from its bank.
  logic [8:0] window_used_next;

  assign window_used_next = fill_row_next - drain_row_next;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hold <= 1'b1;
    end else begin
      hold <= (window_used_next >= 9'd124) | (end_used_next > (END_BITS + 1)'(END_DEPTH - 3));
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_end_fifo_room : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    end_valid |-> (end_used != (END_BITS + 1)'(END_DEPTH)));

  a_bank_data_taken : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (bank_read_enable & m_valid) |-> m_move);

  a_window_in_banks : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (fill_row_next - drain_row_next) <= 9'd127);

  a_end_row_not_drained : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    end_valid |-> ((end_row - drain_row_next) <= 9'd127));

endmodule
