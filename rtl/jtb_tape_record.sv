// ============================================================================
// jtb_tape_record.sv : record buffer, patch queue and patch output
// ============================================================================

module jtb_tape_record #(
  parameter int PLACES     = 16,
  parameter int WAIT_DEPTH = 16
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             scan_en,

  // ---------------------------------------------------------------- records of the consumed beat
  input  logic             write_beat,
  input  logic             next_patch,
  input  logic [7:0]       write_mask,
  input  logic             write_fresh,
  input  logic [15:0]      write_doc,
  input  logic [7:0][63:0] write_word,
  input  logic [7:0][31:0] write_index,
  input  logic [7:0][8:0]  write_ticket,
  input  logic [7:0]       write_far,
  input  logic [8:0]       accepted_row,

  // ---------------------------------------------------------------- patch stream
  output logic [127:0]     m_patch_tdata,
  output logic             m_patch_tvalid,
  input  logic             m_patch_tready,

  // ---------------------------------------------------------------- status
  output logic             hold,
  output logic             waiting,
  output logic [9:0]       created_total,
  output logic [9:0]       records_accepted,
  output logic             stat_record,
  output logic             bypass_fresh
);

  localparam int PLACE_BITS = $clog2(PLACES);
  localparam int COUNT_BITS = $clog2(PLACES + 1);
  localparam int DEPTH      = PLACES / 8;
  localparam int WAIT_BITS  = $clog2(WAIT_DEPTH);

  // A record is {document, target index, entry}; the top 16 bits are zero.
  localparam int DATA_BITS = 112;

  // Target row passed: accepted_row - ticket - 1 lies in the lower half of
  // the row counter, which holds while the target is within 256 rows.
  function automatic logic target_accepted(input logic [8:0] accepted, input logic [8:0] ticket);
    target_accepted = (accepted - ticket - 9'd1) < 9'd256;
  endfunction

  logic                  write;
  logic                  take;
  logic                  take_sure;
  logic                  head_valid;
  logic                  head_ready;
  logic [8:0]            head_ticket;
  logic [DATA_BITS-1:0]  head_record;

  assign write = |write_mask;

  // ==========================================================================
  // Landing row
  // ==========================================================================

  // A consumed beat with records lands here by lane, and all its records move
  // on to the record buffer in the next cycle, packed behind the records
  // already there. Places are therefore counted by record and not by beat.
  logic [7:0]            landing_mask;
  logic [7:0]            landing_ready;
  logic [7:0]            landing_ready_next;
  logic [7:0][8:0]       landing_ticket;
  logic [7:0][63:0]      landing_word;
  logic [7:0][31:0]      landing_index;
  logic [15:0]           landing_doc;
  logic                  landing_valid;
  logic                  landing_clock;
  logic [3:0]            landing_count;
  logic [7:0][2:0]       landing_rank;
  logic                  move;

  assign landing_valid = |landing_mask;

  always_comb begin
    landing_count = '0;
    for (int i = 0; i < 8; i++) begin
      landing_rank[i] = landing_count[2:0];
      landing_count   = landing_count + {3'd0, landing_mask[i]};
    end
  end

  // The clock opens for every consumed beat with a close, a superset of the
  // beats with records, to keep the lane classification off the gate enable.
  // The hold stops such a beat while the landing row cannot move on.
  jtb_clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (write_beat),
    .test_enable (scan_en),
    .gated_clk   (landing_clock)
  );

  always_ff @(posedge landing_clock) begin
    landing_ticket <= write_ticket;
    landing_word   <= write_word;
    landing_index  <= write_index;
    landing_doc    <= write_doc;
  end

  // Ready is sticky and is checked every cycle, so it is set while the
  // ticket is still within range of the accepted row count.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      landing_ready_next[i] = landing_ready[i] | target_accepted(accepted_row, landing_ticket[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (write) begin
        landing_ready[i] <= write_far[i] | target_accepted(accepted_row, write_ticket[i]);
      end else begin
        landing_ready[i] <= landing_ready_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      landing_mask <= '0;
    end else if (write) begin
      landing_mask <= write_mask;
    end else if (move) begin
      landing_mask <= '0;
    end
  end

  // ==========================================================================
  // Record buffer
  // ==========================================================================

  // Place p sits in column p mod 8 at depth p / 8. The record of rank k in
  // the landing row goes to place tail + k, so each column takes one record
  // of the row at most.
  logic [PLACE_BITS-1:0]           buffer_head;
  logic [PLACE_BITS-1:0]           buffer_tail;
  logic [COUNT_BITS-1:0]           buffer_used;
  logic [COUNT_BITS-1:0]           buffer_used_kept;
  logic [DEPTH-1:0][7:0][8:0]      place_ticket;
  logic [DEPTH-1:0][7:0][63:0]     place_word;
  logic [DEPTH-1:0][7:0][31:0]     place_index;
  logic [DEPTH-1:0][7:0][15:0]     place_doc;
  logic [DEPTH-1:0][7:0]           place_ready;
  logic [DEPTH-1:0][7:0]           place_write;
  logic [7:0][8:0]                 column_ticket;
  logic [7:0][63:0]                column_word;
  logic [7:0][31:0]                column_index;
  logic [7:0]                      column_ready;
  logic [7:0]                      column_write;
  logic [7:0][PLACE_BITS-1:0]      column_place;

  // The landing row moves whole, and only when the buffer has room for it
  // before this cycle's take.
  assign move = landing_valid
              & ((COUNT_BITS + 1)'(buffer_used) + (COUNT_BITS + 1)'(landing_count) <= (COUNT_BITS + 1)'(PLACES));

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [2:0] rank;
      rank            = 3'(c) - buffer_tail[2:0];
      column_write[c] = move & ({1'b0, rank} < landing_count);
      column_place[c] = buffer_tail + PLACE_BITS'(rank);
      column_ticket[c] = '0;
      column_word[c]   = '0;
      column_index[c]  = '0;
      column_ready[c]  = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (landing_mask[i] & (landing_rank[i] == rank)) begin
          column_ticket[c] = column_ticket[c] | landing_ticket[i];
          column_word[c]   = column_word[c]   | landing_word[i];
          column_index[c]  = column_index[c]  | landing_index[i];
          column_ready[c]  = column_ready[c]  | landing_ready_next[i];
        end
      end
    end
  end

  for (genvar d = 0; d < DEPTH; d++) begin : g_depth
    for (genvar c = 0; c < 8; c++) begin : g_column
      logic        place_clock;
      logic [8:0]  stored_ticket;
      logic [63:0] stored_word;
      logic [31:0] stored_index;
      logic [15:0] stored_doc;

      assign place_write[d][c] = column_write[c] & (column_place[c][PLACE_BITS-1:3] == (PLACE_BITS - 3)'(d));

      jtb_clock_gate u_gate (
        .clk         (clk),
        .enable      (place_write[d][c]),
        .test_enable (scan_en),
        .gated_clk   (place_clock)
      );

      always_ff @(posedge place_clock) begin
        stored_ticket <= column_ticket[c];
        stored_word   <= column_word[c];
        stored_index  <= column_index[c];
        stored_doc    <= landing_doc;
      end

      assign place_ticket[d][c] = stored_ticket;
      assign place_word[d][c]   = stored_word;
      assign place_index[d][c]  = stored_index;
      assign place_doc[d][c]    = stored_doc;

      always_ff @(posedge clk) begin
        if (place_write[d][c]) begin
          place_ready[d][c] <= column_ready[c];
        end else begin
          place_ready[d][c] <= place_ready[d][c] | target_accepted(accepted_row, place_ticket[d][c]);
        end
      end
    end
  end

  // ---------------------------------------------------------------- head record
  // With the buffer empty the head is the lowest record of the landing row,
  // which moves to the place at the head in the same cycle.
  logic [7:0]           landing_lane;
  logic [DATA_BITS-1:0] landing_record;
  logic [8:0]           landing_head_ticket;
  logic                 landing_head_ready;
  logic [DATA_BITS-1:0] buffer_head_record;
  logic [8:0]           buffer_head_ticket;
  logic                 buffer_head_ready;
  logic                 buffer_empty;

  assign landing_lane = landing_mask & ~(landing_mask - 8'd1);
  assign buffer_empty  = (buffer_used == '0);

  always_comb begin
    landing_record      = '0;
    landing_head_ticket = '0;
    for (int i = 0; i < 8; i++) begin
      landing_record      = landing_record
                          | ({landing_doc, landing_index[i], landing_word[i]} & {DATA_BITS{landing_lane[i]}});
      landing_head_ticket = landing_head_ticket | (landing_ticket[i] & {9{landing_lane[i]}});
    end
  end

  assign landing_head_ready = |(landing_lane & landing_ready);

  always_comb begin
    buffer_head_record = '0;
    buffer_head_ticket = '0;
    buffer_head_ready  = 1'b0;
    for (int d = 0; d < DEPTH; d++) begin
      for (int c = 0; c < 8; c++) begin
        if (buffer_head == PLACE_BITS'(d * 8 + c)) begin
          buffer_head_record = {place_doc[d][c], place_index[d][c], place_word[d][c]};
          buffer_head_ticket = place_ticket[d][c];
          buffer_head_ready  = place_ready[d][c];
        end
      end
    end
  end

  assign head_valid  = !buffer_empty | landing_valid;
  assign head_record = buffer_empty ? landing_record : buffer_head_record;
  assign head_ticket = buffer_empty ? landing_head_ticket : buffer_head_ticket;
  assign head_ready  = buffer_empty ? landing_head_ready : buffer_head_ready;

  // ---------------------------------------------------------------- counts and hold
  logic [COUNT_BITS-1:0] moved;
  logic [3:0]            write_count;
  logic                  landing_stuck;
  logic                  hold_after_write;
  logic                  hold_after_idle;

  assign moved            = move ? COUNT_BITS'(landing_count) : '0;
  assign buffer_used_kept = buffer_used + moved - COUNT_BITS'(take_sure);
  assign landing_stuck    = landing_valid & !move;

  always_comb begin
    write_count = '0;
    for (int i = 0; i < 8; i++) begin
      write_count = write_count + {3'd0, write_mask[i]};
    end
  end

  // The landing row of the next cycle must move on in that cycle for a beat
  // with a close to be taken. A covered record is not counted as leaving,
  // which keeps the wait-list compare off this path and only holds the input
  // early.
  assign hold_after_write = (COUNT_BITS + 1)'(buffer_used_kept) + (COUNT_BITS + 1)'(write_count)
                          > (COUNT_BITS + 1)'(PLACES);
  assign hold_after_idle  = landing_stuck
                          & ((COUNT_BITS + 1)'(buffer_used_kept) + (COUNT_BITS + 1)'(landing_count)
                             > (COUNT_BITS + 1)'(PLACES));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_used <= '0;
      hold       <= 1'b1;
    end else begin
      buffer_head <= buffer_head + PLACE_BITS'(take);
      buffer_tail <= buffer_tail + (move ? PLACE_BITS'(landing_count) : '0);
      buffer_used <= buffer_used + moved - COUNT_BITS'(take);
      hold       <= next_patch & (write ? hold_after_write : hold_after_idle);
    end
  end

  // ==========================================================================
  // Patch queue
  // ==========================================================================

  logic [8:0]            queue_count;
  logic [7:0]            queue_write_pointer;
  logic [7:0]            queue_read_pointer;
  logic                  port_enable;
  logic                  port_write;
  logic [7:0]            port_address;
  logic [DATA_BITS-1:0]  port_data;
  logic                  read_pending;
  logic                  read_returned;
  logic [63:0]           queue_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           queue_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DATA_BITS-1:0]  queue_record;

  logic                  bypass;
  logic                  queue_write;
  logic                  queue_read;
  logic                  queue_idle;
  logic                  read_credit;
  logic                  read_blocked;

  logic [WAIT_DEPTH-1:0]       wait_ready;
  logic [WAIT_DEPTH-1:0][7:0]  wait_address;
  logic [WAIT_DEPTH-1:0][8:0]  wait_ticket;
  logic [WAIT_BITS-1:0]        wait_head;
  logic [WAIT_BITS-1:0]        wait_tail;
  logic [WAIT_BITS:0]          wait_used;
  logic                        wait_push;
  logic                        wait_pop;
  logic                        wait_room;
  logic                        wait_head_match;
  logic                        wait_covered;
  logic                        last_pending;
  logic [8:0]                  last_ticket;
  logic [8:0]                  last_ahead;

  logic                  p_or_valid;
  logic                  p_sr_valid;
  logic                  p_load;
  logic                  p_push;
  logic [DATA_BITS-1:0]  p_push_data;

  // Writes take the port first, so a burst of records leaves the buffer at one
  // a cycle. A read is issued only when its data is sure to find the skid
  // register empty, because the macro read data is valid for one cycle only.
  // A record whose target beat has not been accepted may still enter the
  // queue, so that it does not block the buffer. Its queue address and ticket
  // wait in a small FIFO, and the queue is not read past it until its target
  // has been accepted. An entry leaves the FIFO as soon as its target is
  // accepted.
  //
  // A record needs no entry of its own while the last entry still waits for
  // the same or a later row, because the queue is not read past that entry
  // before this target too has been accepted. The closes of one nest make their
  // records in falling row order, so a nest takes one entry. Unaccepted targets
  // lie in the window of 128 rows, which lets the sign of a 9-bit difference
  // order them, and a later document has later rows, so an entry never covers
  // a record of a later document.
  assign read_pending    = port_enable & !port_write;
  assign queue_idle      = (queue_count == '0) & !read_pending & !read_returned;
  assign wait_room       = (wait_used != (WAIT_BITS + 1)'(WAIT_DEPTH));
  assign last_ahead      = last_ticket - head_ticket;
  assign wait_covered    = last_pending & !last_ahead[8];
  assign bypass          = head_valid & head_ready & queue_idle & !p_sr_valid;
  assign queue_write     = head_valid & (head_ready | wait_covered | wait_room) & !bypass
                         & (queue_count != 9'd256);
  assign wait_push       = queue_write & !head_ready & !wait_covered;
  assign wait_head_match = (wait_used != '0) & (wait_address[wait_head] == queue_read_pointer);
  assign read_blocked    = wait_head_match & !wait_ready[wait_head];
  assign read_credit     = ({2'b00, p_or_valid} + {2'b00, p_sr_valid}
                            + {2'b00, read_pending} + {2'b00, read_returned}) <= 3'd1;
  assign queue_read      = !queue_write & (queue_count != '0) & read_credit & !read_blocked;
  assign wait_pop        = (wait_used != '0) & wait_ready[wait_head];
  assign take            = bypass | queue_write;
  assign take_sure       = bypass | (head_valid & (head_ready | wait_room) & (queue_count != 9'd256));

  always_ff @(posedge clk) begin
    if (wait_push) begin
      wait_address[wait_tail] <= queue_write_pointer;
      wait_ticket[wait_tail]  <= head_ticket;
      last_ticket             <= head_ticket;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < WAIT_DEPTH; k++) begin
      if (wait_push & (wait_tail == WAIT_BITS'(k))) begin
        wait_ready[k] <= 1'b0;
      end else begin
        wait_ready[k] <= wait_ready[k] | target_accepted(accepted_row, wait_ticket[k]);
      end
    end
  end

  // The drain sees waiting records one cycle late, which keeps the record
  // head mux off the drain decision.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      waiting      <= 1'b0;
      last_pending <= 1'b0;
      wait_head    <= '0;
      wait_tail    <= '0;
      wait_used    <= '0;
    end else begin
      waiting   <= (head_valid & !head_ready) | (wait_used != '0);
      wait_head <= wait_head + WAIT_BITS'(wait_pop);
      wait_tail <= wait_tail + WAIT_BITS'(wait_push);
      wait_used <= wait_used + (WAIT_BITS + 1)'(wait_push) - (WAIT_BITS + 1)'(wait_pop);

      // shadow of the last entry's ready flag
      if (wait_push) begin
        last_pending <= 1'b1;
      end else if (target_accepted(accepted_row, last_ticket)) begin
        last_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_count         <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      port_enable         <= 1'b0;
      port_write          <= 1'b0;
      read_returned       <= 1'b0;
    end else begin
      // Reads wait for a cycle without a write, so the counts step by one.
      if (queue_write) begin
        queue_count <= queue_count + 9'd1;
      end else if (queue_read) begin
        queue_count <= queue_count - 9'd1;
      end
      queue_write_pointer <= queue_write_pointer + {7'd0, queue_write};
      queue_read_pointer  <= queue_read_pointer + {7'd0, queue_read};
      port_enable         <= queue_write | queue_read;
      port_write          <= queue_write;
      read_returned       <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write | queue_read) begin
      port_address <= queue_write ? queue_write_pointer : queue_read_pointer;
    end
  end

  logic port_clock;

  jtb_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (queue_write),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= head_record;
  end

  jtb_patch_ram u_queue_low (
    .clk          (clk),
    .enable       (port_enable),
    .write_enable (port_write),
    .address      (port_address),
    .write_data   (port_data[63:0]),
    .read_data    (queue_low)
  );

  jtb_patch_ram u_queue_high (
    .clk          (clk),
    .enable       (port_enable),
    .write_enable (port_write),
    .address      (port_address),
    .write_data   ({16'd0, port_data[DATA_BITS-1:64]}),
    .read_data    (queue_high)
  );

  assign queue_record = {queue_high[DATA_BITS-65:0], queue_low};

  // ==========================================================================
  // Output pair
  // ==========================================================================

  logic                 p_sr_clock;
  logic                 p_or_clock;
  logic [DATA_BITS-1:0] p_sr_data;
  logic [DATA_BITS-1:0] p_or_data;

  assign p_push      = bypass | read_returned;
  assign p_push_data = read_returned ? queue_record : head_record;
  assign p_load      = !p_or_valid | m_patch_tready;

  jtb_clock_gate u_sr_gate (
    .clk         (clk),
    .enable      (p_push),
    .test_enable (scan_en),
    .gated_clk   (p_sr_clock)
  );

  jtb_clock_gate u_or_gate (
    .clk         (clk),
    .enable      (p_load & (p_sr_valid | p_push)),
    .test_enable (scan_en),
    .gated_clk   (p_or_clock)
  );

  always_ff @(posedge p_sr_clock) begin
    p_sr_data <= p_push_data;
  end

  always_ff @(posedge p_or_clock) begin
    p_or_data <= p_sr_valid ? p_sr_data : p_push_data;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      p_or_valid <= 1'b0;
      p_sr_valid <= 1'b0;
    end else begin
      if (p_load) begin
        p_or_valid <= p_sr_valid | p_push;
      end
      p_sr_valid <= !p_load & (p_sr_valid | p_push);
    end
  end

  assign m_patch_tdata  = {16'd0, p_or_data};
  assign m_patch_tvalid = p_or_valid;

  // ==========================================================================
  // Counts for the order rules and statistics
  // ==========================================================================

  logic [7:0] last_mask;
  logic [9:0] created;
  logic [3:0] last_count;
  logic       fresh_valid;
  logic       accept;

  always_comb begin
    last_count = '0;
    for (int i = 0; i < 8; i++) begin
      last_count = last_count + {3'd0, last_mask[i]};
    end
  end

  assign created_total = created + {6'd0, last_count};
  assign accept        = p_or_valid & m_patch_tready;

  // A record is uncontended only when it leaves for the output in the cycle
  // after it was written, which needs an empty buffer ahead of it.
  assign bypass_fresh = bypass & fresh_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      last_mask        <= '0;
      created          <= '0;
      records_accepted <= '0;
      stat_record      <= 1'b0;
      fresh_valid      <= 1'b0;
    end else begin
      last_mask        <= write_mask;
      created          <= created_total;
      records_accepted <= records_accepted + {9'd0, stat_record};
      stat_record      <= accept;
      fresh_valid      <= write & write_fresh & buffer_empty & !landing_valid;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_landing_free : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    write_beat |-> (!landing_valid || move));

  a_landing_moves : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    (landing_valid && buffer_empty) |-> move);

  a_buffer_bound : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    buffer_used <= COUNT_BITS'(PLACES));

  a_sure_take : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    take_sure |-> take);

  a_skid_free : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    p_push |-> !p_sr_valid);

  a_last_entry_shadow : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    last_pending |-> ((wait_used != '0) && !wait_ready[wait_tail - WAIT_BITS'(1)]
                      && (wait_ticket[wait_tail - WAIT_BITS'(1)] == last_ticket)));

endmodule
