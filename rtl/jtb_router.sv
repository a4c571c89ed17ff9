// ============================================================================
// jtb_router.sv : scalar router, descriptor queue and two links
// ============================================================================

module jtb_router #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             scan_en,

  // ---------------------------------------------------------------- event beat
  input  logic             ev_valid,
  input  logic             ev_doc_end,
  input  logic [7:0]       ev_lane_scalar,
  input  logic [7:0][31:0] ev_lane_offset,
  input  logic             hold,
  output logic             router_hold,

  // ---------------------------------------------------------------- descriptor links
  output logic [63:0]      m_desc0_data,
  output logic [1:0]       m_desc0_keep,
  output logic             m_desc0_last,
  output logic             m_desc0_valid,
  input  logic             m_desc0_ready,
  output logic [63:0]      m_desc1_data,
  output logic [1:0]       m_desc1_keep,
  output logic             m_desc1_last,
  output logic             m_desc1_valid,
  input  logic             m_desc1_ready
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int USED_BITS    = $clog2(QUEUE_DEPTH + 1);

  // A transfer is {last, keep, second offset, first offset}.
  localparam int TRANSFER_BITS = 67;

  logic        consume;
  logic        carry_valid;
  logic [31:0] carry_offset;
  logic        link_next;

  assign consume = ev_valid & !hold;

  // ==========================================================================
  // Pairing
  // ==========================================================================

  // Scalars of the beat follow the leftover of the previous beat in one list,
  // which is cut into pairs. Pair k goes to link link_next + k.
  logic [7:0][3:0]  position;
  logic [8:0][31:0] scalar_list;
  logic [3:0]       scalar_count;
  logic [31:0]      leftover;
  logic [3:0][63:0] pair;
  logic [2:0]       pairs;
  logic             odd;
  logic             last_link;

  always_comb begin
    logic [3:0] rank;
    rank = {3'd0, carry_valid};
    for (int i = 0; i < 8; i++) begin
      position[i] = rank;
      rank        = rank + {3'd0, ev_lane_scalar[i]};
    end
    scalar_count = rank;
  end

  always_comb begin
    for (int q = 0; q < 9; q++) begin
      scalar_list[q] = (q == 0) ? (carry_offset & {32{carry_valid}}) : 32'd0;
      for (int i = 0; i < 8; i++) begin
        scalar_list[q] = scalar_list[q]
                       | (ev_lane_offset[i] & {32{ev_lane_scalar[i] & (position[i] == 4'(q))}});
      end
    end
  end

  always_comb begin
    leftover = carry_offset;
    for (int i = 0; i < 8; i++) begin
      if (ev_lane_scalar[i]) begin
        leftover = ev_lane_offset[i];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair[k] = {scalar_list[2 * k + 1], scalar_list[2 * k]};
    end
  end

  assign pairs     = scalar_count[3:1];
  assign odd       = scalar_count[0];
  assign last_link = link_next ^ pairs[0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      carry_valid <= 1'b0;
      link_next   <= 1'b0;
    end else if (consume) begin
      carry_valid <= !ev_doc_end & odd;
      link_next   <= !ev_doc_end & last_link;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      carry_offset <= leftover;
    end
  end

  // ==========================================================================
  // Queues and output registers
  // ==========================================================================

  logic [1:0] link_full;

  for (genvar l = 0; l < 2; l++) begin : g_link
    logic                                      first_link;
    logic [2:0][TRANSFER_BITS-1:0]             transfer;
    logic [2:0]                                present;
    logic [1:0]                                last_position;
    logic [QUEUE_DEPTH-1:0][TRANSFER_BITS-1:0] queue;
    logic [POINTER_BITS-1:0]                   write_pointer;
    logic [POINTER_BITS-1:0]                   read_pointer;
    logic [USED_BITS-1:0]                      used;
    logic [USED_BITS-1:0]                      used_next;
    logic [1:0]                                written;
    logic                                      out_valid;
    logic                                      out_load;
    logic                                      pop;
    logic                                      out_clock;
    logic [TRANSFER_BITS-1:0]                  out_transfer;
    logic [TRANSFER_BITS-1:0]                  head_transfer;
    logic                                      out_ready;

    // ---------------------------------------------------------------- transfers of this beat
    assign first_link = (link_next == 1'(l));

    always_comb begin
      logic [63:0] last_data;
      logic [1:0]  last_keep;
      if (last_link == 1'(l)) begin
        last_data = {32'd0, leftover & {32{odd}}};
        last_keep = {1'b0, odd};
      end else begin
        last_data = '0;
        last_keep = 2'b00;
      end
      transfer[0] = {1'b0, 2'b11, first_link ? pair[0] : pair[1]};
      transfer[1] = {1'b0, 2'b11, first_link ? pair[2] : pair[3]};
      transfer[2] = {1'b1, last_keep, last_data};
      present[0]  = consume & (first_link ? (pairs >= 3'd1) : (pairs >= 3'd2));
      present[1]  = consume & (first_link ? (pairs >= 3'd3) : (pairs >= 3'd4));
      present[2]  = consume & ev_doc_end;
    end

    assign last_position = {1'b0, present[0]} + {1'b0, present[1]};
    assign written       = last_position + {1'b0, present[2]};

    // ---------------------------------------------------------------- queue slots
    for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : g_slot
      logic [POINTER_BITS:0]    offset;
      logic [2:0]               select;
      logic                     slot_clock;
      logic [TRANSFER_BITS-1:0] stored;

      // Distance of this slot past the write pointer, modulo the depth.
      assign offset = (POINTER_BITS + 1)'(s) - {1'b0, write_pointer}
                    + ((s < write_pointer) ? (POINTER_BITS + 1)'(QUEUE_DEPTH) : '0);

      assign select[0] = present[0] & (offset == '0);
      assign select[1] = present[1] & (offset == (POINTER_BITS + 1)'(1));
      assign select[2] = present[2] & (offset == {{(POINTER_BITS - 1){1'b0}}, last_position});

      jtb_clock_gate u_gate (
        .clk         (clk),
        .enable      (|select),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        stored <= (transfer[0] & {TRANSFER_BITS{select[0]}})
                | (transfer[1] & {TRANSFER_BITS{select[1]}})
                | (transfer[2] & {TRANSFER_BITS{select[2]}});
      end

      assign queue[s] = stored;
    end

    // ---------------------------------------------------------------- pointers
    assign out_ready = (l == 0) ? m_desc0_ready : m_desc1_ready;
    assign out_load  = !out_valid | out_ready;
    assign pop       = out_load & (used != '0);
    assign used_next = used + USED_BITS'(written) - USED_BITS'(pop);

    always_ff @(posedge clk) begin
      if (core_rst) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        used          <= '0;
        out_valid     <= 1'b0;
        link_full[l]  <= 1'b1;
      end else begin
        if ({1'b0, write_pointer} + {{(POINTER_BITS - 1){1'b0}}, written} >= (POINTER_BITS + 1)'(QUEUE_DEPTH)) begin
          write_pointer <= POINTER_BITS'({1'b0, write_pointer} + {{(POINTER_BITS - 1){1'b0}}, written}
                                         - (POINTER_BITS + 1)'(QUEUE_DEPTH));
        end else begin
          write_pointer <= write_pointer + POINTER_BITS'(written);
        end
        if (pop) begin
          read_pointer <= (read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
        end
        used <= used_next;
        if (out_load) begin
          out_valid <= (used != '0);
        end

        // Room is kept for the three transfers a beat can add to a link.
        link_full[l] <= (used_next > USED_BITS'(QUEUE_DEPTH - 3));
      end
    end

    // ---------------------------------------------------------------- output register
    jtb_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (pop),
      .test_enable (scan_en),
      .gated_clk   (out_clock)
    );

    always_comb begin
      head_transfer = '0;
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        head_transfer = head_transfer | (queue[s] & {TRANSFER_BITS{read_pointer == POINTER_BITS'(s)}});
      end
    end

    always_ff @(posedge out_clock) begin
      out_transfer[63:0] <= head_transfer[63:0];
    end

    // Keep and last are reset on the free clock, so they are never unknown
    // after reset.
    always_ff @(posedge clk) begin
      if (core_rst) begin
        out_transfer[TRANSFER_BITS-1:64] <= '0;
      end else if (pop) begin
        out_transfer[TRANSFER_BITS-1:64] <= head_transfer[TRANSFER_BITS-1:64];
      end
    end

    if (l == 0) begin : g_port0
      assign m_desc0_data  = out_transfer[63:0];
      assign m_desc0_keep  = out_transfer[65:64];
      assign m_desc0_last  = out_transfer[66];
      assign m_desc0_valid = out_valid;
    end else begin : g_port1
      assign m_desc1_data  = out_transfer[63:0];
      assign m_desc1_keep  = out_transfer[65:64];
      assign m_desc1_last  = out_transfer[66];
      assign m_desc1_valid = out_valid;
    end

    a_queue_room : assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      ({1'b0, used} + {{(USED_BITS - 1){1'b0}}, written}) <= (USED_BITS + 1)'(QUEUE_DEPTH));
  end

  assign router_hold = |link_full;

endmodule
