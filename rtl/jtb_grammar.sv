// ============================================================================
// jtb_grammar.sv : token transition check and error flags
// ============================================================================

module jtb_grammar
  import jtb_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_rst,
  input  logic                               scan_en,
  input  logic                               hold,
  input  logic                               stall,

  // ---------------------------------------------------------------- beat from the depth unit
  input  logic                               beat_valid,
  input  logic                               beat_doc_start,
  input  logic                               beat_doc_end,
  input  logic                               beat_doc_empty,
  input  logic [DOC_BITS-1:0]                beat_doc_number,
  input  logic [DEPTH_BITS-1:0]              beat_depth_end,
  input  logic [LANES-1:0][CLASS_BITS-1:0]   token_class,
  input  logic [LANES-1:0][DEPTH_BITS-1:0]   token_depth,
  input  logic [LANES-1:0][CLASS_BITS-1:0]   token_previous,
  input  logic [LANES-1:0][CLASS_BITS-1:0]   token_previous2,

  // ---------------------------------------------------------------- from the bracket matcher, one stage later
  input  logic [LANES-1:0]                   container_type,

  // ---------------------------------------------------------------- results
  output logic                               ev_doc_error,
  output logic                               stat_doc_end,
  output logic                               stat_doc_error,
  output logic                               stat_error_valid,
  output logic [ERROR_BITS-1:0]              stat_error_flag,
  output logic [DOC_BITS-1:0]                stat_error_doc,
  output logic [ERROR_BITS-1:0]              stat_error_flags
);

  localparam logic [DEPTH_BITS-1:0] LEVELS = DEPTH_BITS'(STACK_LEVELS);

  logic advance;

  assign advance = ~hold & ~stall;

  // ---------------------------------------------------------------- transition table
  function automatic logic is_value(input logic [3:0] code);
    is_value = is_entry(code) & ~is_close(code);
  endfunction

  function automatic logic allowed(input logic [3:0] code,
                                   input logic [3:0] previous,
                                   input logic       after_key,
                                   input logic       top_level,
                                   input logic       in_object);
    case (previous)
      CLASS_EMPTY        : allowed = is_value(code);
      CLASS_OBJECT_OPEN  : allowed = (code == CLASS_STRING) | is_close(code);
      CLASS_ARRAY_OPEN   : allowed = is_value(code) | is_close(code);
      CLASS_COLON        : allowed = is_value(code);
      CLASS_COMMA        : allowed = in_object ? (code == CLASS_STRING) : is_value(code);
      CLASS_STRING       : allowed = after_key ? (code == CLASS_COLON)
                                               : ~top_level & ((code == CLASS_COMMA) | is_close(code));
      CLASS_OBJECT_CLOSE,
      CLASS_ARRAY_CLOSE,
      CLASS_NUMBER,
      CLASS_TRUE,
      CLASS_FALSE,
      CLASS_NULL         : allowed = ~top_level & ((code == CLASS_COMMA) | is_close(code));
      default            : allowed = 1'b1;
    endcase
  endfunction

  // One flag per token: a structural flag wins over SYNTAX.
  function automatic logic [ERROR_BITS-1:0] lane_flag(input logic [3:0]            code,
                                                      input logic [3:0]            previous,
                                                      input logic [3:0]            previous2,
                                                      input logic [DEPTH_BITS-1:0] depth,
                                                      input logic                  in_object);
    logic top_level;
    logic contained;
    logic after_key;
    logic [ERROR_BITS-1:0] flag;
    top_level = depth == '0;
    contained = ~top_level & (depth <= LEVELS);
    after_key = (previous == CLASS_STRING)
              & ((previous2 == CLASS_OBJECT_OPEN) | ((previous2 == CLASS_COMMA) & in_object));
    flag = '0;
    if (code == CLASS_EMPTY) begin
      flag = '0;
    end else if (is_open(code) && (depth >= LEVELS)) begin
      flag[ERROR_OVERFLOW] = 1'b1;
    end else if (is_close(code) && top_level) begin
      flag[ERROR_UNDERFLOW] = 1'b1;
    end else if (is_close(code) && contained && ((code == CLASS_OBJECT_CLOSE) != in_object)) begin
      flag[ERROR_MISMATCH] = 1'b1;
    end else if (!allowed(code, previous, after_key, top_level, in_object)) begin
      flag[ERROR_SYNTAX] = 1'b1;
    end
    lane_flag = flag;
  endfunction

  // ---------------------------------------------------------------- flags for both container types
  // The container type comes from the window one stage later, so each lane is
  // checked here for an array and for an object and the choice is made then.
  logic [LANES-1:0][ERROR_BITS-1:0] array_flag;
  logic [LANES-1:0][ERROR_BITS-1:0] object_flag;
  logic [ERROR_BITS-1:0]            end_flag;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      array_flag[k]  = lane_flag(token_class[k], token_previous[k], token_previous2[k], token_depth[k], 1'b0);
      object_flag[k] = lane_flag(token_class[k], token_previous[k], token_previous2[k], token_depth[k], 1'b1);
    end
    end_flag = '0;
    if (beat_doc_end && (beat_depth_end != '0)) begin
      end_flag[ERROR_UNCLOSED] = 1'b1;
    end
    if (beat_doc_end && beat_doc_empty) begin
      end_flag[ERROR_SYNTAX] = 1'b1;
    end
  end

  logic                             check_valid;
  logic                             check_doc_start;
  logic                             check_doc_end;
  logic [DOC_BITS-1:0]              check_doc_number;
  logic [LANES-1:0][ERROR_BITS-1:0] check_array_flag;
  logic [LANES-1:0][ERROR_BITS-1:0] check_object_flag;
  logic [ERROR_BITS-1:0]            check_end_flag;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      check_valid <= 1'b0;
    end else if (advance) begin
      check_valid <= beat_valid;
    end
  end

  logic stage_clk;

  jtb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    check_doc_start   <= beat_doc_start;
    check_doc_end     <= beat_doc_end;
    check_doc_number  <= beat_doc_number;
    check_array_flag  <= array_flag;
    check_object_flag <= object_flag;
    check_end_flag    <= end_flag;
  end

  // ---------------------------------------------------------------- first error of the beat
  logic                  processing;
  logic                  error_seen;
  logic                  earlier_error;
  logic [ERROR_BITS-1:0] lane_error [LANES];
  logic [ERROR_BITS-1:0] raised;
  logic [ERROR_BITS-1:0] first;
  logic                  doc_error;

  always_comb begin
    processing    = advance & check_valid;
    earlier_error = ~check_doc_start & error_seen;
    raised        = check_end_flag;
    first         = check_end_flag;
    for (int k = LANES - 1; k >= 0; k--) begin
      lane_error[k] = container_type[k] ? check_object_flag[k] : check_array_flag[k];
      raised        = raised | lane_error[k];
      if (lane_error[k] != '0) begin
        first = lane_error[k];
      end
    end
    doc_error = earlier_error | (raised != '0);
  end

  // ---------------------------------------------------------------- results
  always_ff @(posedge clk) begin
    if (core_rst) begin
      error_seen       <= 1'b0;
      ev_doc_error     <= 1'b0;
      stat_doc_end     <= 1'b0;
      stat_doc_error   <= 1'b0;
      stat_error_valid <= 1'b0;
      stat_error_flag  <= '0;
      stat_error_doc   <= '0;
      stat_error_flags <= '0;
    end else begin
      if (processing) begin
        error_seen <= doc_error;
      end
      if (!hold) begin
        ev_doc_error <= processing & doc_error;
      end
      stat_doc_end     <= processing & check_doc_end;
      stat_doc_error   <= processing & check_doc_end & doc_error;
      stat_error_valid <= processing & ~earlier_error & (raised != '0);
      stat_error_flag  <= first;
      stat_error_doc   <= check_doc_number;
      stat_error_flags <= processing ? raised : '0;
    end
  end

  // ---------------------------------------------------------------- assertions
  // core_rst is X until its synchronizer has flushed, so the checks wait for
  // an exact 0 and never judge registers that the reset has not yet cleared.
  first_flag_one_hot : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    stat_error_valid |-> $onehot(stat_error_flag));

endmodule
