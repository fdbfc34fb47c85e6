// ============================================================================
// mir_regs_ring.sv : register ring node and ring side of the crossing
// ============================================================================

module mir_regs_ring
  import mir_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_out_enable,
  input  logic        test_en,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        access_request,
  output logic [7:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_data,

  input  logic        core_rst_n,
  input  logic        reply_ack,
  input  logic [1:0]  reply_status,
  input  logic [31:0] reply_data
);

  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_BUSY       = 2'd2;

  // After giving up on a core in reset, the core can still raise a late
  // acknowledge for the dropped request. Five ring cycles cover the four core
  // cycles it takes to see the request fall, as long as ring_clk is no faster
  // than core_clk (true in both modes).
  localparam logic [2:0] SETTLE_CYCLES     = 3'd5;

  // ==========================================================================
  // Crossing synchronizers
  // ==========================================================================

  logic ack_seen;
  logic core_running;

  mir_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reply_ack),
    .q     (ack_seen)
  );

  mir_sync u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // ==========================================================================
  // Input port and framing
  // ==========================================================================

  logic        in_valid;
  logic [15:0] in_data;
  logic [1:0]  in_word;
  logic        aligned;

  // After reset the node takes words only once it has seen an idle cycle,
  // counted from the last edge in reset, so that a frame whose header fell
  // in reset is dropped whole and never read from its middle.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      aligned <= !ring_in_valid;
    end else begin
      aligned <= aligned || !ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_word  <= 2'd0;
    end else begin
      in_valid <= ring_in_valid && aligned;
      in_word  <= (in_valid && in_word != 2'd2) ? in_word + 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  logic in_header;
  logic in_last;
  logic header_for_node;

  assign in_header       = in_valid && in_word == 2'd0;
  assign in_last         = in_valid && in_word == 2'd2;
  assign header_for_node = in_data[15:12] == RING_NODE && !in_data[11];

  // ==========================================================================
  // Request intake
  // ==========================================================================

  logic access_free;
  logic busy_free;
  logic take_access;
  logic take_busy;

  assign take_access = in_header && header_for_node && access_free;
  assign take_busy   = in_header && header_for_node && !access_free && busy_free;

  logic frame_taken;
  logic frame_access;
  logic frame_busy;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_taken  <= 1'b0;
      frame_access <= 1'b0;
      frame_busy   <= 1'b0;
    end else if (in_header) begin
      frame_taken  <= header_for_node;
      frame_access <= take_access;
      frame_busy   <= take_busy;
    end
  end

  logic access_start;
  logic data_shift;
  logic busy_arrived;

  assign access_start = frame_access && in_last;
  assign data_shift   = frame_access && in_valid && in_word != 2'd0;
  assign busy_arrived = frame_busy && in_last;

  // ==========================================================================
  // Access handshake
  // ==========================================================================

  logic       releasing;
  logic [2:0] settle;
  logic       complete;

  assign complete = access_request && (ack_seen || !core_running);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_request <= 1'b0;
      releasing      <= 1'b0;
      settle         <= 3'd0;
    end else begin
      if (access_start) begin
        access_request <= 1'b1;
      end else if (complete) begin
        access_request <= 1'b0;
      end

      if (complete) begin
        releasing <= 1'b1;
      end else if (settle == 3'd0 && !ack_seen) begin
        releasing <= 1'b0;
      end

      if (complete && !core_running) begin
        settle <= SETTLE_CYCLES;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
    end
  end

  // address and operation
  always_ff @(posedge ring_clk) begin
    if (take_access) begin
      access_address <= in_data[7:0];
      access_write   <= in_data[10];
    end
  end

  logic [1:0] access_status;

  always_ff @(posedge ring_clk) begin
    if (complete) begin
      access_status <= core_running ? reply_status : STATUS_CORE_RESET;
    end
  end

  // Write data shifts in from the frame and is replaced by the read data when
  // a read completes, so that one register serves both directions.
  logic        load_reply;
  logic        data_enable;
  logic        data_clk;
  logic [31:0] data_next;

  assign load_reply  = complete && !access_write;
  assign data_enable = data_shift || load_reply;
  assign data_next   = !load_reply  ? {access_data[15:0], in_data} :
                       core_running ? reply_data : 32'd0;

  mir_clock_gate u_data_gate (
    .clk         (ring_clk),
    .enable      (data_enable),
    .test_enable (test_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_data <= data_next;
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic       response_pending;
  logic       busy_pending;
  logic [7:0] busy_address;
  logic       busy_write;
  logic [1:0] send_word;
  logic       send_busy;
  logic [1:0] delay;
  logic       out_valid;
  logic       start;
  logic       choose_busy;
  logic       sending;

  // A response waits for an idle output slot and an empty delay line, so it
  // never splits a passing frame and delays the next one by three at most.
  assign choose_busy = !response_pending;
  assign start       = (response_pending || busy_pending) && send_word == 2'd0 &&
                       delay == 2'd0 && !out_valid;
  assign sending     = start || send_word != 2'd0;

  assign access_free = !access_request && !releasing && !ack_seen && !response_pending &&
                       !(send_word != 2'd0 && !send_busy);
  // A request that finds both the access and the busy answer taken is
  // dropped with no response.
  assign busy_free   = !busy_pending;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      response_pending <= 1'b0;
      busy_pending     <= 1'b0;
      send_word        <= 2'd0;
      send_busy        <= 1'b0;
    end else begin
      if (complete) begin
        response_pending <= 1'b1;
      end else if (start && !choose_busy) begin
        response_pending <= 1'b0;
      end

      if (busy_arrived) begin
        busy_pending <= 1'b1;
      end else if (start && choose_busy) begin
        busy_pending <= 1'b0;
      end

      if (start) begin
        send_word <= 2'd1;
        send_busy <= choose_busy;
      end else if (send_word != 2'd0) begin
        send_word <= (send_word == 2'd2) ? 2'd0 : send_word + 2'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_busy) begin
      busy_address <= in_data[7:0];
      busy_write   <= in_data[10];
    end
  end

  // response words
  logic [15:0] response_word;

  always_comb begin
    response_word = 16'd0;
    if (start) begin
      if (choose_busy) begin
        response_word = {RING_NODE, 1'b1, busy_write, STATUS_BUSY, busy_address};
      end else begin
        response_word = {RING_NODE, 1'b1, access_write, access_status, access_address};
      end
    end else if (!send_busy) begin
      response_word = (send_word == 2'd1) ? access_data[31:16] : access_data[15:0];
    end
  end

  // ==========================================================================
  // Forwarding and delay line
  // ==========================================================================

  // Tap 0 is the word in the input register and tap k the word forwarded k
  // cycles earlier. The output reads the tap that delay selects. A response
  // raises delay by one for every passing word it holds back, and each idle
  // slot that reaches the selected tap lowers it again.
  logic [2:0]       held_valid;
  logic [2:0][15:0] held_data;
  logic [3:0]       tap_valid;
  logic [3:0][15:0] tap_data;

  assign tap_valid = {held_valid, in_valid && !(in_header ? header_for_node : frame_taken)};
  assign tap_data  = {held_data, in_data};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_valid <= 3'd0;
    end else begin
      held_valid <= tap_valid[2:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    held_data <= tap_data[2:0];
  end

  logic        skip;
  logic        out_valid_next;
  logic [15:0] out_data_next;
  logic [1:0]  delay_next;

  assign skip = !sending && delay != 2'd0 && !tap_valid[delay];

  always_comb begin
    if (sending) begin
      out_valid_next = 1'b1;
      out_data_next  = response_word;
      delay_next     = tap_valid[delay] ? delay + 2'd1 : delay;
    end else if (skip) begin
      out_valid_next = tap_valid[delay - 2'd1];
      out_data_next  = tap_data[delay - 2'd1];
      delay_next     = delay - 2'd1;
    end else begin
      out_valid_next = tap_valid[delay];
      out_data_next  = tap_data[delay];
      delay_next     = delay;
    end
  end

  // ==========================================================================
  // Output port
  // ==========================================================================

  logic [15:0] out_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      delay     <= 2'd0;
    end else begin
      out_valid <= out_valid_next;
      delay     <= delay_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= out_data_next;
  end

  assign ring_out_valid = out_valid && ring_out_enable;
  assign ring_out_data  = out_data;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // request held until acknowledge or core reset
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    !$past(access_request && !ack_seen && core_running) || access_request);

  // access held stable while requested
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    !$past(access_request) || !access_request ||
    {access_address, access_write, access_data} ==
    $past({access_address, access_write, access_data}));

  // no new request before the acknowledge has fallen
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    !access_start || (!ack_seen && !releasing));

  // delay line never overflows
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    !(sending && delay == 2'd3 && tap_valid[3]));

endmodule
