// ============================================================================
// jtb_tape.sv : tape writer with window, back-patching and records
// ============================================================================

module jtb_tape #(
  parameter int STACK_WINDOW      = 16,
  parameter int BANK_BUFFER_DEPTH = 4
) (
  input  logic                clk,
  input  logic                core_rst,
  input  logic                scan_en,
  input  logic [6:0]          cfg_drain_level,

  // ---------------------------------------------------------------- event beat
  input  logic                ev_valid,
  input  logic                ev_doc_end,
  input  logic [7:0]          ev_lane_entry,
  input  logic [7:0][63:0]    ev_lane_word,
  input  logic [7:0][31:0]    ev_lane_slot,
  input  logic [7:0]          ev_patch_valid,
  input  logic [7:0][63:0]    ev_patch_word,
  input  logic [7:0][31:0]    ev_patch_slot,
  input  logic [7:0][31:0]    ev_patch_index,
  input  logic [7:0]          ev_patch_stamp,
  input  logic [3:0]          ev_entry_count,
  input  logic [15:0]         ev_doc_number,
  input  logic                match_close,
  input  logic                hold,
  input  logic                refill_stall,
  output logic                tape_hold,

  // ---------------------------------------------------------------- tape stream
  output logic [511:0]        m_tape_tdata,
  output logic [63:0]         m_tape_tkeep,
  output logic                m_tape_tlast,
  output logic                m_tape_tvalid,
  input  logic                m_tape_tready,

  // ---------------------------------------------------------------- patch records
  output logic [127:0]        m_patch_tdata,
  output logic                m_patch_tvalid,
  input  logic                m_patch_tready,

  // ---------------------------------------------------------------- statistics
  output logic [3:0]          stat_entries,
  output logic                stat_record,
  output logic                stat_latency_valid,
  output logic [7:0]          stat_latency
);

  // The record buffer has a place for the close of every window level, and
  // its landing row takes the next beat's records behind them. The places
  // are rounded up to a power of two for the pointers.
  localparam int RECORD_PLACES = 2 ** $clog2(STACK_WINDOW);

  logic       consume;
  logic [8:0] fill_row;
  logic [2:0] fill_position;
  logic [1:0] closed_count;
  logic       doc_has_entries;
  logic [8:0] drain_row;
  logic       want_row;
  logic [8:0] accepted_row;
  logic       clean;

  assign consume = ev_valid & !hold;

  // ==========================================================================
  // Patch classification
  // ==========================================================================

  // Each completed start goes to exactly one place: the staging row it is in,
  // the commit register when its row leaves staging this cycle, its bank's
  // completion buffer while its row is in the banks, or a record.
  logic [7:0]       patch_far;
  logic [7:0][8:0]  patch_age;
  logic [7:0]       to_stage;
  logic [7:0]       to_commit;
  logic [7:0]       in_window;
  logic [7:0]       to_buffer;
  logic [7:0]       to_record;
  logic [8:0]       window_age;
  logic [8:0]       row_after;
  logic [8:0]       row_before;
  logic [8:0]       row_before_2;

  // Rows near the fill row are compared for equality with the start row, so
  // only the window test waits for a subtraction.
  assign window_age   = fill_row - drain_row;
  assign row_after    = fill_row + 9'd1;
  assign row_before   = fill_row - 9'd1;
  assign row_before_2 = fill_row - 9'd2;

  for (genvar i = 0; i < 8; i++) begin : g_classify
    logic [28:0] distance;
    logic [8:0]  start_row;
    logic        near;

    assign distance     = ev_lane_slot[i][31:3] - ev_patch_slot[i][31:3];
    assign patch_far[i] = |distance[28:8];
    assign start_row    = ev_patch_slot[i][11:3];
    assign near         = ev_patch_valid[i] & !patch_far[i];

    // Age is the start row counted back from the fill row, so 9'h1FF is the
    // row after it.
    assign patch_age[i] = fill_row - start_row;

    assign to_stage[i]  = near
                        & ((start_row == row_after) | (start_row == fill_row)
                           | ((start_row == row_before) & (closed_count == 2'd2)));
    assign to_commit[i] = near
                        & (((start_row == row_before) & (closed_count == 2'd1))
                           | ((start_row == row_before_2) & (closed_count == 2'd2)));
    assign in_window[i] = near & !to_stage[i] & !to_commit[i] & (patch_age[i] <= window_age);

    a_start_before_close : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      (ev_valid & ev_patch_valid[i]) |-> !distance[28]);
  end

  // ---------------------------------------------------------------- bank patch ports
  // Each bank takes up to two completions a cycle past staging. The first
  // port takes the one for the committing row, else the lowest lane bound for
  // the completion buffer. The second port takes the highest other lane bound
  // for the buffer, so starts two slots apart make no records. Any further
  // completion for the bank becomes a record, as if the buffer were full.
  logic [7:0][7:0]  port_want;
  logic [7:0][7:0]  port_grant;
  logic [7:0][7:0]  second_want;
  logic [7:0][7:0]  second_grant;
  logic [7:0]       buffer_full;
  logic [7:0]       buffer_almost_full;
  logic [7:0]       commit_patch_write;
  logic [7:0]       insert_beat;
  logic [7:0]       insert_valid;
  logic [7:0][6:0]  insert_row;
  logic [7:0][63:0] port_word;
  logic [7:0]       second_valid;
  logic [7:0][6:0]  second_row;
  logic [7:0][63:0] second_word;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic taken;
      logic second_taken;
      logic commit_here;
      logic second_room;
      commit_here = 1'b0;
      for (int i = 0; i < 8; i++) begin
        commit_here = commit_here | (to_commit[i] & (ev_patch_slot[i][2:0] == 3'(j)));
      end
      taken = 1'b0;
      for (int i = 0; i < 8; i++) begin
        port_want[i][j]  = (to_commit[i] | (in_window[i] & !commit_here & !buffer_full[j]))
                         & (ev_patch_slot[i][2:0] == 3'(j));
        port_grant[i][j] = port_want[i][j] & !taken;
        taken            = taken | port_want[i][j];
      end

      // A commit leaves the buffer to the second port alone, which then needs
      // one free slot rather than two.
      second_room  = commit_here ? !buffer_full[j] : !buffer_almost_full[j];
      second_taken = 1'b0;
      for (int i = 7; i >= 0; i--) begin
        second_want[i][j]  = in_window[i] & second_room & (ev_patch_slot[i][2:0] == 3'(j));
        second_grant[i][j] = second_want[i][j] & !second_taken & !port_grant[i][j];
        second_taken       = second_taken | second_want[i][j];
      end
      commit_patch_write[j] = consume & commit_here;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      to_buffer[i] = (|port_grant[i] & !to_commit[i]) | |second_grant[i];
      to_record[i] = ev_patch_valid[i] & !to_stage[i] & !to_commit[i] & !to_buffer[i];
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      insert_beat[j]  = 1'b0;
      insert_valid[j] = 1'b0;
      insert_row[j]   = '0;
      port_word[j]    = '0;
      second_valid[j] = 1'b0;
      second_row[j]   = '0;
      second_word[j]  = '0;
      for (int i = 0; i < 8; i++) begin
        insert_beat[j]  = insert_beat[j] | (consume & ev_patch_valid[i] & (ev_patch_slot[i][2:0] == 3'(j)));
        insert_valid[j] = insert_valid[j] | (consume & port_grant[i][j] & !to_commit[i]);
        insert_row[j]   = insert_row[j] | (ev_patch_slot[i][9:3] & {7{port_grant[i][j]}});
        port_word[j]    = port_word[j] | (ev_patch_word[i] & {64{port_grant[i][j]}});
        second_valid[j] = second_valid[j] | (consume & second_grant[i][j]);
        second_row[j]   = second_row[j] | (ev_patch_slot[i][9:3] & {7{second_grant[i][j]}});
        second_word[j]  = second_word[j] | (ev_patch_word[i] & {64{second_grant[i][j]}});
      end
    end
  end

  // ==========================================================================
  // Staging
  // ==========================================================================

  // Word {p, j} of staging holds slot j of the staging row with parity p. The
  // lane crossbar moves each entry to its bank, and a completion that lands in
  // the same word overrides the placeholder written in the same beat.
  logic [7:0][7:0]       lane_select;
  logic [7:0][63:0]      bank_entry;
  logic [1:0][7:0]       lane_write;
  logic [1:0][7:0]       patch_write;
  logic [1:0][7:0][63:0] patch_entry;
  logic [1:0][7:0][63:0] staging;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      bank_entry[j]    = '0;
      lane_write[0][j] = 1'b0;
      lane_write[1][j] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        lane_select[i][j] = consume & ev_lane_entry[i] & (ev_lane_slot[i][2:0] == 3'(j));
        bank_entry[j]     = bank_entry[j] | (ev_lane_word[i] & {64{lane_select[i][j]}});
        lane_write[0][j]  = lane_write[0][j] | (lane_select[i][j] & !ev_lane_slot[i][3]);
        lane_write[1][j]  = lane_write[1][j] | (lane_select[i][j] & ev_lane_slot[i][3]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 8; j++) begin
        patch_write[p][j] = 1'b0;
        patch_entry[p][j] = '0;
        for (int i = 0; i < 8; i++) begin
          logic hit;
          hit = consume & to_stage[i] & (ev_patch_slot[i][3:0] == {1'(p), 3'(j)});
          patch_write[p][j] = patch_write[p][j] | hit;
          patch_entry[p][j] = patch_entry[p][j] | (ev_patch_word[i] & {64{hit}});
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_staging_row
    for (genvar j = 0; j < 8; j++) begin : g_staging_word
      logic        word_clock;
      logic [63:0] word;

      jtb_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_write[p][j] | patch_write[p][j]),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word <= patch_write[p][j] ? patch_entry[p][j] : bank_entry[j];
      end

      assign staging[p][j] = word;
    end
  end

  // ---------------------------------------------------------------- fill state
  logic [3:0] fill_sum;
  logic       row_complete;
  logic [2:0] remainder;
  logic       partial_close;
  logic [1:0] closed_add;
  logic       commit_now;
  logic [6:0] commit_row;
  logic [8:0] fill_row_next;

  assign fill_sum      = {1'b0, fill_position} + ev_entry_count;
  assign row_complete  = fill_sum[3];
  assign remainder     = fill_sum[2:0];
  assign partial_close = ev_doc_end & (remainder != 3'd0);
  assign closed_add    = consume ? ({1'b0, row_complete} + {1'b0, partial_close}) : 2'd0;
  assign commit_now    = (closed_count != 2'd0);
  assign commit_row    = fill_row[6:0] - {5'd0, closed_count};
  assign fill_row_next = fill_row + {7'd0, closed_add};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fill_row        <= '0;
      fill_position   <= '0;
      closed_count    <= '0;
      doc_has_entries <= 1'b0;
    end else begin
      fill_row     <= fill_row_next;
      closed_count <= closed_count - {1'b0, commit_now} + closed_add;
      if (consume) begin
        fill_position   <= ev_doc_end ? 3'd0 : remainder;
        doc_has_entries <= !ev_doc_end & (doc_has_entries | (ev_entry_count != 4'd0));
      end
    end
  end

  // ---------------------------------------------------------------- document end
  logic       end_valid;
  logic       end_empty;
  logic [8:0] end_row;
  logic [3:0] end_count;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= consume & ev_doc_end;
    end
  end

  always_ff @(posedge clk) begin
    if (consume & ev_doc_end) begin
      end_empty <= !doc_has_entries & (ev_entry_count == 4'd0);
      if (!doc_has_entries & (ev_entry_count == 4'd0)) begin
        end_row <= fill_row;
      end else if (remainder != 3'd0) begin
        end_row <= fill_row + {8'd0, row_complete};
      end else begin
        end_row <= fill_row + {8'd0, row_complete} - 9'd1;
      end
      end_count <= (remainder != 3'd0) ? {1'b0, remainder} : 4'd8;
    end
  end

  // ==========================================================================
  // Bank write port
  // ==========================================================================

  // The oldest closed row commits in every cycle that has one, so a row stays
  // in staging for at least the cycle after it closes. Buffered completions
  // use the cycles without a commit.
  logic [7:0]       take;
  logic [7:0]       take_fresh;
  logic [7:0][6:0]  take_row;
  logic [7:0][63:0] take_word;
  logic [7:0]       write_enable;
  logic [7:0]       write_fresh;
  logic [7:0][6:0]  write_address;
  logic [7:0][63:0] write_data;

  for (genvar j = 0; j < 8; j++) begin : g_write
    logic write_clock;

    jtb_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit_now | take[j]),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      if (commit_now) begin
        write_address[j] <= commit_row;
        write_data[j]    <= commit_patch_write[j] ? port_word[j] : staging[commit_row[0]][j];
      end else begin
        write_address[j] <= take_row[j];
        write_data[j]    <= take_word[j];
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        write_enable[j] <= 1'b0;
        write_fresh[j]  <= 1'b0;
      end else begin
        write_enable[j] <= commit_now | take[j];
        write_fresh[j]  <= !commit_now & take[j] & take_fresh[j];
      end
    end
  end

  // ==========================================================================
  // Banks and completion buffers
  // ==========================================================================

  logic             bank_read_enable;
  logic [6:0]       bank_read_address;
  logic [7:0][63:0] bank_read_data;
  logic             issue_valid;
  logic [6:0]       issue_row;
  logic             read_valid;
  logic [6:0]       read_row;
  logic             read_done;
  logic [7:0]       buffer_hit;
  logic [7:0][63:0] buffer_word;

  for (genvar j = 0; j < 8; j++) begin : g_bank
    jtb_tape_bank u_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable),
      .read_address  (bank_read_address),
      .read_data     (bank_read_data[j]),
      .write_enable  (write_enable[j]),
      .write_address (write_address[j]),
      .write_data    (write_data[j])
    );

    jtb_tape_buffer #(
      .DEPTH (BANK_BUFFER_DEPTH)
    ) u_buffer (
      .clk          (clk),
      .core_rst     (core_rst),
      .scan_en      (scan_en),
      .insert_beat  (insert_beat[j]),
      .insert_valid (insert_valid[j]),
      .insert_fresh (clean),
      .insert_row   (insert_row[j]),
      .insert_word  (port_word[j]),
      .second_valid (second_valid[j]),
      .second_row   (second_row[j]),
      .second_word  (second_word[j]),
      .full         (buffer_full[j]),
      .almost_full  (buffer_almost_full[j]),
      .port_free    (!commit_now),
      .drain_row    (drain_row[6:0]),
      .want_row     (want_row),
      .issue_valid  (issue_valid),
      .issue_row    (issue_row),
      .take         (take[j]),
      .take_fresh   (take_fresh[j]),
      .take_row     (take_row[j]),
      .take_word    (take_word[j]),
      .read_valid   (read_valid),
      .read_row     (read_row),
      .read_done    (read_done),
      .hit          (buffer_hit[j]),
      .hit_word     (buffer_word[j])
    );
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  logic [7:0][8:0] record_ticket;
  logic            next_patch;
  logic            record_hold;
  logic            record_waiting;
  logic [9:0]      created_total;
  logic [9:0]      records_accepted;
  logic            bypass_fresh;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      record_ticket[i] = ev_patch_slot[i][11:3];
    end
  end

  // The record buffer holds the input only for a beat that can make records,
  // which is a beat with a close. A held event beat stays, otherwise the match
  // stage moves up unless a refill empties the event beat.
  assign next_patch = hold ? |ev_patch_valid : (!refill_stall & match_close);

  jtb_tape_record #(
    .PLACES (RECORD_PLACES)
  ) u_record (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .write_beat       (consume & |ev_patch_valid),
    .next_patch       (next_patch),
    .write_mask       (to_record & {8{consume}}),
    .write_fresh      (clean),
    .write_doc        (ev_doc_number),
    .write_word       (ev_patch_word),
    .write_index      (ev_patch_index),
    .write_ticket     (record_ticket),
    .write_far        (patch_far),
    .accepted_row     (accepted_row),
    .m_patch_tdata    (m_patch_tdata),
    .m_patch_tvalid   (m_patch_tvalid),
    .m_patch_tready   (m_patch_tready),
    .hold             (record_hold),
    .waiting          (record_waiting),
    .created_total    (created_total),
    .records_accepted (records_accepted),
    .stat_record      (stat_record),
    .bypass_fresh     (bypass_fresh)
  );

  // ==========================================================================
  // Drain
  // ==========================================================================

  logic drain_hold;

  // The oldest rows are drained whatever DRAIN_LEVEL says while any record
  // waits for its tape beat. Records for rows still in the window would
  // otherwise wait for the document end and pass the single-ported patch
  // queue twice, which holds the input on documents full of long containers.
  jtb_tape_drain u_drain (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .cfg_drain_level   (cfg_drain_level),
    .commit            (commit_now),
    .fill_row_next     (fill_row_next),
    .end_valid         (end_valid),
    .end_empty         (end_empty),
    .end_row           (end_row),
    .end_count         (end_count),
    .end_records       (created_total),
    .records_accepted  (records_accepted),
    .force_drain       (record_waiting),
    .fill_open         (fill_position != 3'd0),
    .drain_row         (drain_row),
    .want_row          (want_row),
    .accepted_row      (accepted_row),
    .hold              (drain_hold),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .issue_valid       (issue_valid),
    .issue_row         (issue_row),
    .read_valid        (read_valid),
    .read_row          (read_row),
    .read_done         (read_done),
    .buffer_hit        (buffer_hit),
    .buffer_word       (buffer_word),
    .m_tape_tdata      (m_tape_tdata),
    .m_tape_tkeep      (m_tape_tkeep),
    .m_tape_tlast      (m_tape_tlast),
    .m_tape_tvalid     (m_tape_tvalid),
    .m_tape_tready     (m_tape_tready),
    .stat_entries      (stat_entries)
  );

  assign tape_hold = drain_hold | record_hold;

  // ==========================================================================
  // Patch latency
  // ==========================================================================

  // The cycle stamp counts like the input buffer's, from the same reset. A
  // beat is taken as uncontended when no hold and no refill fell in the last
  // 15 cycles, which covers its whole way through the front end. A refill of
  // the beat itself is thereby left out as well, which only narrows the set
  // of patches that are measured.
  logic [7:0] stamp;
  logic [7:0] stamp_delay_1;
  logic [7:0] stamp_delay_2;
  logic [3:0] hold_recent;
  logic       merge_valid;
  logic       write_valid;
  logic       bypass_valid;
  logic [7:0] merge_latency;
  logic [7:0] write_latency;
  logic [7:0] bypass_latency;
  logic [7:0] larger_latency;

  assign clean = (hold_recent == 4'd0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stamp       <= '0;
      hold_recent <= 4'd15;
    end else begin
      stamp <= stamp + 8'd1;
      if (hold | refill_stall) begin
        hold_recent <= 4'd15;
      end else if (hold_recent != 4'd0) begin
        hold_recent <= hold_recent - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stamp_delay_1  <= ev_patch_stamp;
    stamp_delay_2  <= stamp_delay_1;
    merge_latency  <= stamp - ev_patch_stamp;
    write_latency  <= stamp - stamp_delay_2;
    bypass_latency <= stamp - stamp_delay_1;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      merge_valid        <= 1'b0;
      write_valid        <= 1'b0;
      bypass_valid       <= 1'b0;
      stat_latency_valid <= 1'b0;
    end else begin
      merge_valid        <= consume & clean & |(to_stage | to_commit);
      write_valid        <= |write_fresh;
      bypass_valid       <= bypass_fresh;
      stat_latency_valid <= merge_valid | write_valid | bypass_valid;
    end
  end

  always_comb begin
    larger_latency = merge_valid ? merge_latency : 8'd0;
    if (write_valid & (write_latency > larger_latency)) begin
      larger_latency = write_latency;
    end
    if (bypass_valid & (bypass_latency > larger_latency)) begin
      larger_latency = bypass_latency;
    end
  end

  always_ff @(posedge clk) begin
    stat_latency <= larger_latency;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_patch_latency : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    stat_latency_valid |-> (stat_latency <= 8'd10));

  a_next_patch : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !next_patch |=> !(|ev_patch_valid));

  a_closed_rows : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    closed_count <= 2'd2);

  for (genvar i = 0; i < 8; i++) begin : g_check
    a_entry_in_fill_rows : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      (ev_valid & ev_lane_entry[i])
      |-> ((ev_lane_slot[i][11:3] == fill_row) | (ev_lane_slot[i][11:3] == fill_row + 9'd1)));
  end

  // A buffered write must land before the drain issues its row, or the read
  // misses it.
  for (genvar j = 0; j < 8; j++) begin : g_bank_check
    a_write_before_issue : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      $past(take[j] & !commit_now) |-> ((write_address[j] - drain_row[6:0]) < window_age[6:0]));
  end

endmodule
