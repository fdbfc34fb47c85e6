// ============================================================================
// mir_regs_core.sv : core registers, event counters, core side of crossing
// ============================================================================

module mir_regs_core
  import mir_pkg::*;
#(
  parameter int CTX_ENTRIES = CTX_ENTRIES_DEFAULT
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              test_en,

  input  logic              access_request,
  input  logic [7:0]        access_address,
  input  logic              access_write,
  input  logic [31:0]       access_data,
  output logic              reply_ack,
  output logic [1:0]        reply_status,
  output logic [31:0]       reply_data,

  output logic [15:0]       cfg_retx_timeout,
  output logic [15:0]       cfg_drain_time,
  output logic              cfg_failover_end,
  output logic              cfg_err_arm,
  output logic              cfg_err_double,
  output logic [8:0]        cfg_err_pos_a,
  output logic [8:0]        cfg_err_pos_b,
  input  logic              err_inject_done,

  input  logic              tx_synced,
  input  logic              rx_synced,
  input  logic              link_up,
  input  logic [2:0]        fo_state,
  input  logic [9:0]        epoch,
  input  logic [EVENTS-1:0] events
);

  localparam logic [1:0]  STATUS_GOOD         = 2'd0;
  localparam logic [1:0]  STATUS_CORE_RESET   = 2'd1;
  localparam logic [1:0]  STATUS_BAD_ADDRESS  = 2'd3;
  localparam logic [15:0] RETX_TIMEOUT_RESET  = 16'd1024;
  localparam logic [15:0] DRAIN_TIME_RESET    = 16'd256;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // The handshake flops are kept out of core reset and clear only while the
  // synchronized request is low. A core reset in mid-access would otherwise
  // let the request, still high, start the same access a second time.
  logic request_seen;
  logic taken;
  logic capture;
  logic perform;

  mir_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (access_request),
    .q     (request_seen)
  );

  always_ff @(posedge core_clk) begin
    taken     <= request_seen;
    reply_ack <= request_seen && taken;
  end

  assign capture = request_seen && !taken;
  assign perform = request_seen && taken && !reply_ack;

  // access capture
  logic        capture_clk;
  logic [7:0]  address;
  logic        write;
  logic [31:0] write_data;

  mir_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (test_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address    <= access_address;
    write      <= access_write;
    write_data <= access_data;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic count_address;
  logic mapped;
  logic writable;

  assign count_address = address[7:4] == REG_COUNT_BASE[7:4];
  assign mapped        = address[7:3] == 5'd0 || count_address || address == REG_REVISION ||
                         address == REG_CAPACITY;
  assign writable      = address == REG_CTRL || address == REG_RETX_TIMEOUT ||
                         address == REG_DRAIN_TIME || address == REG_ERR_INJECT ||
                         address == REG_SCRATCH;

  logic write_enable;
  logic write_ctrl;
  logic write_retx_timeout;
  logic write_drain_time;
  logic write_err_inject;
  logic write_scratch;

  assign write_enable       = perform && write;
  assign write_ctrl         = write_enable && address == REG_CTRL;
  assign write_retx_timeout = write_enable && address == REG_RETX_TIMEOUT;
  assign write_drain_time   = write_enable && address == REG_DRAIN_TIME;
  assign write_err_inject   = write_enable && address == REG_ERR_INJECT;
  assign write_scratch      = write_enable && address == REG_SCRATCH;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic clear_counters;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_failover_end <= 1'b0;
      clear_counters   <= 1'b0;
      cfg_retx_timeout <= RETX_TIMEOUT_RESET;
      cfg_drain_time   <= DRAIN_TIME_RESET;
      cfg_err_pos_a    <= 9'd0;
      cfg_err_pos_b    <= 9'd0;
      cfg_err_double   <= 1'b0;
      cfg_err_arm      <= 1'b0;
    end else begin
      cfg_failover_end <= write_ctrl && write_data[0];
      clear_counters   <= write_ctrl && write_data[1];

      if (write_retx_timeout) begin
        cfg_retx_timeout <= write_data[15:0];
      end

      if (write_drain_time) begin
        cfg_drain_time <= write_data[15:0];
      end

      if (write_err_inject) begin
        cfg_err_pos_a  <= write_data[8:0];
        cfg_err_pos_b  <= write_data[24:16];
        cfg_err_double <= write_data[30];
        cfg_err_arm    <= write_data[31];
      end else if (err_inject_done) begin
        cfg_err_arm <= 1'b0;
      end
    end
  end

  // scratch
  logic        scratch_clk;
  logic [31:0] scratch;

  mir_clock_gate u_scratch_gate (
    .clk         (core_clk),
    .enable      (write_scratch || !core_rst_n),
    .test_enable (test_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!core_rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= write_data;
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [EVENTS-1:0]       event_seen;
  logic [EVENTS-1:0][31:0] count;

  // Pulses are registered before they reach the clock-gate enables, whose
  // setup comes early in the cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= events;
    end
  end

  // Each counter is split into two halves. The carry into the upper half is
  // taken from a flag set one count ahead, so that no path carries across
  // all 32 bits in one cycle.
  for (genvar i = 0; i < EVENTS; i++) begin : g_counter
    logic        count_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    mir_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (event_seen[i] || clear_counters || !core_rst_n),
      .test_enable (test_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!core_rst_n || clear_counters) begin
        low      <= 16'd0;
        high     <= 16'd0;
        low_full <= 1'b0;
      end else begin
        low      <= low + 16'd1;
        low_full <= low == 16'hFFFE;
        if (low_full) begin
          high <= high + 16'd1;
        end
      end
    end

    assign count[i] = {high, low};
  end

  // ==========================================================================
  // Read and reply
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (count_address) begin
      read_value = count[address[3:0]];
    end else begin
      case (address)
        REG_ID:           read_value = ID_VALUE;
        REG_STATUS:       read_value = {26'd0, fo_state, link_up, rx_synced, tx_synced};
        REG_RETX_TIMEOUT: read_value = {16'd0, cfg_retx_timeout};
        REG_DRAIN_TIME:   read_value = {16'd0, cfg_drain_time};
        REG_EPOCH:        read_value = {22'd0, epoch};
        REG_ERR_INJECT:   read_value = {cfg_err_arm, cfg_err_double, 5'd0, cfg_err_pos_b,
                                        7'd0, cfg_err_pos_a};
        REG_SCRATCH:      read_value = scratch;
        REG_REVISION:     read_value = REVISION_VALUE;
        REG_CAPACITY:     read_value = 32'(CTX_ENTRIES);
        default:          read_value = 32'd0;
      endcase
    end
  end

  logic reply_clk;

  mir_clock_gate u_reply_gate (
    .clk         (core_clk),
    .enable      (perform),
    .test_enable (test_en),
    .gated_clk   (reply_clk)
  );

  // An access that meets a core reset is answered at once and has no effect.
  always_ff @(posedge reply_clk) begin
    if (!core_rst_n) begin
      reply_status <= STATUS_CORE_RESET;
      reply_data   <= 32'd0;
    end else begin
      reply_status <= (write ? writable : mapped) ? STATUS_GOOD : STATUS_BAD_ADDRESS;
      reply_data   <= read_value;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // acknowledge held while the request stays high
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(reply_ack && request_seen) || reply_ack);

  // answer held stable while acknowledged
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(reply_ack) || !reply_ack ||
    {reply_status, reply_data} == $past({reply_status, reply_data}));

  // captured access held stable while taken
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(taken && request_seen) ||
    {address, write, write_data} == $past({address, write, write_data}));

endmodule
