// ============================================================================
// jtb_tape_record.sv : record buffer, patch queue and patch output
// ============================================================================

module jtb_tape_record #(
  parameter int ROWS       = 3,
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

  localparam int ROW_BITS   = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int COUNT_BITS = $clog2(ROWS + 1);
  localparam int WAIT_BITS  = $clog2(WAIT_DEPTH);

  // A record is {document, target index, entry}; the top 16 bits are zero.
  localparam int DATA_BITS = 112;

  // ==========================================================================
  // Record buffer
  // ==========================================================================

  logic [ROWS-1:0][7:0]            row_mask;
  logic [ROWS-1:0][7:0]            row_ready;
  logic [ROWS-1:0][7:0][8:0]       row_ticket;
  logic [ROWS-1:0][7:0][63:0]      row_word;
  logic [ROWS-1:0][7:0][31:0]      row_index;
  logic [ROWS-1:0][15:0]           row_doc;
  logic [ROW_BITS-1:0]             write_row;
  logic [ROW_BITS-1:0]             head_row;
  logic [COUNT_BITS-1:0]           used;
  logic [COUNT_BITS-1:0]           used_next;
  logic [COUNT_BITS-1:0]           used_kept;
  logic                            write;
  logic                            pop;
  logic                            pop_sure;

  logic [7:0]                      head_mask;
  logic [7:0]                      head_lane;
  logic                            head_valid;
  logic                            head_ready;
  logic [8:0]                      head_ticket;
  logic [DATA_BITS-1:0]            head_record;
  logic                            take;
  logic                            take_sure;

  assign write = |write_mask;

  // Target row passed: accepted_row - ticket - 1 lies in the lower half of
  // the row counter, which holds while the target is within 256 rows.
  function automatic logic target_accepted(input logic [8:0] accepted, input logic [8:0] ticket);
    target_accepted = (accepted - ticket - 9'd1) < 9'd256;
  endfunction

  // ---------------------------------------------------------------- row contents
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic             row_clock;
    logic             row_write;
    logic [7:0][8:0]  stored_ticket;
    logic [7:0][63:0] stored_word;
    logic [7:0][31:0] stored_index;
    logic [15:0]      stored_doc;

    assign row_write = write & (write_row == ROW_BITS'(r));

    // The row clock opens for every consumed beat with a close, a superset of
    // the beats with records, to keep the lane classification off the gate
    // enable. The row at write_row is free then, because the buffer holds every
    // beat with a close while all rows are in use.
    jtb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_beat & (write_row == ROW_BITS'(r))),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      stored_ticket <= write_ticket;
      stored_word   <= write_word;
      stored_index  <= write_index;
      stored_doc    <= write_doc;
    end

    assign row_ticket[r] = stored_ticket;
    assign row_word[r]   = stored_word;
    assign row_index[r]  = stored_index;
    assign row_doc[r]    = stored_doc;

    // Ready is sticky and is checked every cycle, so it is set while the
    // ticket is still within range of the accepted row count.
    always_ff @(posedge clk) begin
      for (int i = 0; i < 8; i++) begin
        if (row_write) begin
          row_ready[r][i] <= write_far[i] | target_accepted(accepted_row, write_ticket[i]);
        end else begin
          row_ready[r][i] <= row_ready[r][i] | target_accepted(accepted_row, row_ticket[r][i]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        row_mask[r] <= '0;
      end else if (row_write) begin
        row_mask[r] <= write_mask;
      end else if (take & (head_row == ROW_BITS'(r))) begin
        row_mask[r] <= row_mask[r] & ~head_lane;
      end
    end
  end

  // ---------------------------------------------------------------- head record
  // The head row is selected one-hot, so a row number past the last row reads
  // as empty rather than past the end of the arrays.
  logic [ROWS-1:0] head_select;
  logic [7:0]      head_ready_lanes;

  always_comb begin
    head_mask        = '0;
    head_ready_lanes = '0;
    for (int r = 0; r < ROWS; r++) begin
      head_select[r]   = (head_row == ROW_BITS'(r));
      head_mask        = head_mask | (row_mask[r] & {8{head_select[r]}});
      head_ready_lanes = head_ready_lanes | (row_ready[r] & {8{head_select[r]}});
    end
  end

  assign head_valid = (used != '0);
  assign head_lane  = head_mask & ~(head_mask - 8'd1);
  assign head_ready = |(head_lane & head_ready_lanes);

  always_comb begin
    head_record = '0;
    head_ticket = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int i = 0; i < 8; i++) begin
        head_record = head_record
                    | ({row_doc[r], row_index[r][i], row_word[r][i]}
                       & {DATA_BITS{head_lane[i] & head_select[r]}});
        head_ticket = head_ticket | (row_ticket[r][i] & {9{head_lane[i] & head_select[r]}});
      end
    end
  end
  assign pop          = take & ((head_mask & ~head_lane) == 8'd0);
  assign pop_sure     = take_sure & ((head_mask & ~head_lane) == 8'd0);
  assign used_next    = used + COUNT_BITS'(write) - COUNT_BITS'(pop);
  assign used_kept    = used - COUNT_BITS'(pop_sure);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_row <= '0;
      head_row  <= '0;
      used      <= '0;
      hold      <= 1'b1;
    end else begin
      if (write) begin
        write_row <= (write_row == ROW_BITS'(ROWS - 1)) ? '0 : write_row + ROW_BITS'(1);
      end
      if (pop) begin
        head_row <= (head_row == ROW_BITS'(ROWS - 1)) ? '0 : head_row + ROW_BITS'(1);
      end
      used <= used_next;

      // The lane classification behind write comes in at the last gate, and a
      // covered record is not counted as leaving, which keeps the wait-list
      // compare off this path. Both only hold the input early.
      hold <= next_patch & ((used_kept == COUNT_BITS'(ROWS))
                            | (write & (used_kept == COUNT_BITS'(ROWS - 1))));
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
      fresh_valid      <= write & write_fresh & (used == '0);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_row_free : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    write |-> (used != COUNT_BITS'(ROWS)));

  a_beat_row_free : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    write_beat |-> (used != COUNT_BITS'(ROWS)));

  a_sure_pop : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    pop_sure |-> pop);

  a_skid_free : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    p_push |-> !p_sr_valid);

  a_last_entry_shadow : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    last_pending |-> ((wait_used != '0) && !wait_ready[wait_tail - WAIT_BITS'(1)]
                      && (wait_ticket[wait_tail - WAIT_BITS'(1)] == last_ticket)));

endmodule
