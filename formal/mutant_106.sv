// ============================================================================
// mutant_106.sv : bank 0 buffer against its copy with mutant 106
// ============================================================================

module mutant_106_miter (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             scan_en,
  input  logic [6:0]       cfg_drain_level,
  input  logic             commit,
  input  logic [8:0]       fill_row_next,
  input  logic             end_valid,
  input  logic             end_empty,
  input  logic [8:0]       end_row,
  input  logic [3:0]       end_count,
  input  logic [9:0]       end_records,
  input  logic [9:0]       records_accepted,
  input  logic             force_drain,
  input  logic             fill_open,
  input  logic [7:0][63:0] bank_read_data,
  input  logic [7:0]       buffer_hit,
  input  logic [7:0][63:0] buffer_word,
  input  logic             m_tape_tready,
  input  logic             insert_beat,
  input  logic             insert_valid,
  input  logic             insert_fresh,
  input  logic [6:0]       insert_row,
  input  logic [63:0]      insert_word,
  input  logic             port_free
);

  // ---------------------------------------------------------------- drain
  logic [8:0] drain_row;
  logic       want_row;
  logic       issue_valid;
  logic       issue_valid_m106;
  logic [6:0] issue_row;
  logic       read_valid;
  logic [6:0] read_row;
  logic       read_done;

  jtb_tape_drain u_drain (
    .accepted_row      (),
    .hold              (),
    .bank_read_enable  (),
    .bank_read_address (),
    .m_tape_tdata      (),
    .m_tape_tkeep      (),
    .m_tape_tlast      (),
    .m_tape_tvalid     (),
    .stat_entries      (),
    .*
  );

  // ---------------------------------------------------------------- both buffers
  logic        reference_full;
  logic        reference_take;
  logic        reference_take_fresh;
  logic [6:0]  reference_take_row;
  logic [63:0] reference_take_word;
  logic        reference_hit;
  logic [63:0] reference_hit_word;
  logic        mutant_full;
  logic        mutant_take;
  logic        mutant_take_fresh;
  logic [6:0]  mutant_take_row;
  logic [63:0] mutant_take_word;
  logic        mutant_hit;
  logic [63:0] mutant_hit_word;

  jtb_tape_buffer u_reference (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .insert_beat  (insert_beat),
    .insert_valid (insert_valid),
    .insert_fresh (insert_fresh),
    .insert_row   (insert_row),
    .insert_word  (insert_word),
    .full         (reference_full),
    .port_free    (port_free),
    .drain_row    (drain_row[6:0]),
    .want_row     (want_row),
    .issue_valid  (issue_valid),
    .issue_row    (issue_row),
    .take         (reference_take),
    .take_fresh   (reference_take_fresh),
    .take_row     (reference_take_row),
    .take_word    (reference_take_word),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .read_done    (read_done),
    .hit          (reference_hit),
    .hit_word     (reference_hit_word)
  );

  jtb_tape_buffer u_mutant (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .insert_beat  (insert_beat),
    .insert_valid (insert_valid),
    .insert_fresh (insert_fresh),
    .insert_row   (insert_row),
    .insert_word  (insert_word),
    .full         (mutant_full),
    .port_free    (port_free),
    .drain_row    (drain_row[6:0]),
    .want_row     (want_row),
    .issue_valid  (issue_valid_m106),
    .issue_row    (issue_row),
    .take         (mutant_take),
    .take_fresh   (mutant_take_fresh),
    .take_row     (mutant_take_row),
    .take_word    (mutant_take_word),
    .read_valid   (read_valid),
    .read_row     (read_row),
    .read_done    (read_done),
    .hit          (mutant_hit),
    .hit_word     (mutant_hit_word)
  );

  // ---------------------------------------------------------------- outputs
  always_comb begin
    assert (mutant_full == reference_full);
    assert (mutant_take == reference_take);
    assert (mutant_take_fresh == reference_take_fresh);
    assert (mutant_take_row == reference_take_row);
    assert (mutant_take_word == reference_take_word);
    assert (mutant_hit == reference_hit);
    assert (mutant_hit_word == reference_hit_word);
  end

endmodule
