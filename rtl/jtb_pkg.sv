// ============================================================================
// jtb_pkg.sv : classes, entry formats and sizes of the tape builder
// ============================================================================

package jtb_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES          = 8;
  localparam int LANE_BITS      = 36;
  localparam int OFFSET_BITS    = 32;
  localparam int CLASS_BITS     = 4;
  localparam int DEPTH_BITS     = 12;
  localparam int STACK_LEVELS   = 1024;
  localparam int BANKS          = 8;
  localparam int BANK_ROWS      = 128;
  localparam int ENTRY_BITS     = 64;
  localparam int INDEX_BITS     = 32;
  localparam int SLOT_BITS      = 32;
  localparam int COUNT_BITS     = 27;
  localparam int RECORD_BITS    = 128;
  localparam int DOC_BITS       = 16;
  localparam int STAMP_BITS     = 8;
  localparam int WINDOW_SLOTS   = 1024;
  localparam int WINDOW_ROWS    = 128;
  localparam int ERROR_BITS     = 5;

  // ---------------------------------------------------------------- classes
  localparam logic [3:0] CLASS_EMPTY        = 4'd0;
  localparam logic [3:0] CLASS_OBJECT_OPEN  = 4'd1;
  localparam logic [3:0] CLASS_OBJECT_CLOSE = 4'd2;
  localparam logic [3:0] CLASS_ARRAY_OPEN   = 4'd3;
  localparam logic [3:0] CLASS_ARRAY_CLOSE  = 4'd4;
  localparam logic [3:0] CLASS_COLON        = 4'd5;
  localparam logic [3:0] CLASS_COMMA        = 4'd6;
  localparam logic [3:0] CLASS_STRING       = 4'd7;
  localparam logic [3:0] CLASS_NUMBER       = 4'd8;
  localparam logic [3:0] CLASS_TRUE         = 4'd9;
  localparam logic [3:0] CLASS_FALSE        = 4'd10;
  localparam logic [3:0] CLASS_NULL         = 4'd11;

  // ---------------------------------------------------------------- error flags
  localparam int ERROR_OVERFLOW  = 0;
  localparam int ERROR_UNDERFLOW = 1;
  localparam int ERROR_MISMATCH  = 2;
  localparam int ERROR_SYNTAX    = 3;
  localparam int ERROR_UNCLOSED  = 4;

  // ---------------------------------------------------------------- class tests
  function automatic logic is_open(input logic [3:0] code);
    is_open = (code == CLASS_OBJECT_OPEN) || (code == CLASS_ARRAY_OPEN);
  endfunction

  function automatic logic is_close(input logic [3:0] code);
    is_close = (code == CLASS_OBJECT_CLOSE) || (code == CLASS_ARRAY_CLOSE);
  endfunction

  function automatic logic is_scalar(input logic [3:0] code);
    is_scalar = (code == CLASS_STRING) || (code == CLASS_NUMBER);
  endfunction

  function automatic logic is_literal(input logic [3:0] code);
    is_literal = (code == CLASS_TRUE) || (code == CLASS_FALSE) || (code == CLASS_NULL);
  endfunction

  function automatic logic is_entry(input logic [3:0] code);
    is_entry = is_open(code) || is_close(code) || is_scalar(code) || is_literal(code);
  endfunction

  // ---------------------------------------------------------------- entry formats
  function automatic logic [63:0] scalar_entry(input logic [3:0] code, input logic [31:0] offset);
    scalar_entry = {code, 1'b0, 27'd0, offset};
  endfunction

  function automatic logic [63:0] placeholder_entry(input logic [3:0] code);
    placeholder_entry = {code, 1'b1, 27'd0, 32'd0};
  endfunction

  function automatic logic [63:0] linked_entry(input logic [3:0] code, input logic [26:0] count,
                                               input logic [31:0] index);
    linked_entry = {code, 1'b0, count, index};
  endfunction

  function automatic logic [127:0] patch_record(input logic [63:0] entry, input logic [31:0] target,
                                                input logic [15:0] document);
    patch_record = {16'd0, document, target, entry};
  endfunction

endpackage
