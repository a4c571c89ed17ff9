// ============================================================================
// jtb_regs_port.sv : register port and register-side crossing logic
// ============================================================================

module jtb_regs_port (
  input  logic        reg_clk,
  input  logic        reg_rst,

  // ---------------------------------------------------------------- register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // ---------------------------------------------------------------- configuration crossing
  output logic        cfg_hold_enable,
  output logic [6:0]  cfg_hold_drain_level,
  output logic        cfg_toggle,
  input  logic        cfg_seen_sync,
  input  logic        cfg_request_sync,

  // ---------------------------------------------------------------- status read crossing
  output logic [3:0]  read_address,
  output logic        status_request,
  input  logic        status_ack_sync,
  input  logic [31:0] status_hold,

  input  logic        core_in_reset
);

  localparam logic [31:0] ID_VALUE            = 32'h4A54_4201;
  localparam logic [6:0]  DRAIN_LEVEL_DEFAULT = 7'd64;
  localparam logic [6:0]  DRAIN_LEVEL_MAX     = 7'd120;
  localparam logic [3:0]  CORE_LAST_INDEX     = 4'd11;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic        read_pending;
  logic        read_captured;
  logic        access;
  logic        address_ctrl;
  logic        address_status;
  logic        address_core;
  logic        ctrl_write;
  logic        status_write;
  logic        core_read;

  assign access         = reg_req & ~reg_ack & ~read_pending;
  assign address_ctrl   = reg_addr[15:2] == 14'd1;
  assign address_status = reg_addr[15:2] == 14'd2;
  assign address_core   = (reg_addr[15:6] == 10'd4) & (reg_addr[5:2] <= CORE_LAST_INDEX);
  assign ctrl_write     = access & reg_we & address_ctrl;
  assign status_write   = access & reg_we & address_status;
  assign core_read      = access & ~reg_we & address_core;

  // ==========================================================================
  // CTRL and REG_STATUS
  // ==========================================================================

  logic       ctrl_enable;
  logic [6:0] ctrl_drain_level;
  logic       read_aborted;
  logic       config_pending;
  logic       abort_read;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      ctrl_enable      <= 1'b1;
      ctrl_drain_level <= DRAIN_LEVEL_DEFAULT;
    end else if (ctrl_write) begin
      ctrl_enable      <= reg_wdata[0];
      ctrl_drain_level <= reg_wdata[14:8];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      read_aborted <= 1'b0;
    end else if (abort_read) begin
      read_aborted <= 1'b1;
    end else if (status_write & reg_wdata[2]) begin
      read_aborted <= 1'b0;
    end
  end

  // ==========================================================================
  // Configuration sender
  // ==========================================================================

  logic       update_wanted;
  logic       cfg_idle;
  logic       request_waiting;
  logic       cfg_send;
  logic [6:0] drain_level_limited;

  assign cfg_idle       = cfg_toggle == cfg_seen_sync;
  assign config_pending = update_wanted | ~cfg_idle | cfg_request_sync;

  // The core raises or drops its request in the same cycle as it clears or
  // loads its seen toggle, but the two cross on separate synchronizers and can
  // arrive a cycle apart. A request is served only after it has been seen with
  // an idle crossing for two cycles, to avoid sending a redundant update.
  assign cfg_send = ~reg_rst & cfg_idle & (update_wanted | (cfg_request_sync & request_waiting));

  always_comb begin
    if (ctrl_drain_level == 7'd0) begin
      drain_level_limited = 7'd1;
    end else if (ctrl_drain_level > DRAIN_LEVEL_MAX) begin
      drain_level_limited = DRAIN_LEVEL_MAX;
    end else begin
      drain_level_limited = ctrl_drain_level;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      update_wanted   <= 1'b1;
      request_waiting <= 1'b0;
      cfg_toggle      <= 1'b0;
    end else begin
      update_wanted   <= (update_wanted & ~cfg_send) | ctrl_write;
      request_waiting <= cfg_request_sync & cfg_idle & ~cfg_send;
      cfg_toggle      <= cfg_toggle ^ cfg_send;
    end
  end

  // The hold has no reset, so a register reset never changes it while the
  // core may be sampling it. It changes only after the previous update has
  // been acknowledged.
  always_ff @(posedge reg_clk) begin
    if (cfg_send) begin
      cfg_hold_enable      <= ctrl_enable;
      cfg_hold_drain_level <= drain_level_limited;
    end
  end

  // ==========================================================================
  // Status read requester
  // ==========================================================================

  logic        core_in_reset_previous;
  logic        raise_request;
  logic        capture_status;
  logic [31:0] status_capture;

  assign raise_request  = (core_read | read_pending) & ~read_captured & ~status_request & ~status_ack_sync
                        & ~core_in_reset;
  assign capture_status = read_pending & status_request & status_ack_sync;

  // A read in flight is aborted only when the core reset has been seen for two
  // cycles. An acknowledge given before that reset crosses on its own
  // synchronizer and can arrive one cycle after it, and it must still return
  // the real value.
  assign abort_read = (core_read & core_in_reset)
                    | (read_pending & ~read_captured & ~capture_status & core_in_reset & core_in_reset_previous);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      core_in_reset_previous <= 1'b0;
      read_pending           <= 1'b0;
      read_captured          <= 1'b0;
      status_request         <= 1'b0;
    end else begin
      core_in_reset_previous <= core_in_reset;

      if (core_read & ~core_in_reset) begin
        read_pending <= 1'b1;
      end else if (read_captured | abort_read) begin
        read_pending <= 1'b0;
      end

      read_captured <= capture_status;

      if (raise_request) begin
        status_request <= 1'b1;
      end else if (capture_status | abort_read) begin
        status_request <= 1'b0;
      end
    end
  end

  // Address and capture registers are crossing data with no reset. The
  // address changes only while the request is low, and the capture loads
  // only when the synchronized acknowledge is high.
  always_ff @(posedge reg_clk) begin
    if (core_read) begin
      read_address <= reg_addr[5:2];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (capture_status) begin
      status_capture <= status_hold;
    end
  end

  // ==========================================================================
  // Read data and acknowledge
  // ==========================================================================

  logic [31:0] local_data;

  always_comb begin
    case (reg_addr[15:2])
      14'd0:   local_data = ID_VALUE;
      14'd1:   local_data = {17'd0, ctrl_drain_level, 7'd0, ctrl_enable};
      14'd2:   local_data = {29'd0, read_aborted, config_pending, core_in_reset};
      default: local_data = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (read_captured) begin
      reg_ack   <= 1'b1;
      reg_rdata <= status_capture;
    end else if (abort_read) begin
      reg_ack   <= 1'b1;
      reg_rdata <= 32'd0;
    end else if (access & ~core_read) begin
      reg_ack   <= 1'b1;
      reg_rdata <= reg_we ? 32'd0 : local_data;
    end else begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

endmodule
