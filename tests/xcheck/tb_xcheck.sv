// ============================================================================
// tb_xcheck.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

// The top's name comes from the level's defines.
`ifndef MIR_TOP
`define MIR_TOP shavano_mir
`endif

module tb_xcheck;
  import mir_pkg::*;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int  REPORT_LIMIT   = 20;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0) core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic          core_rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;

  logic          cap_valid = 1'b0;
  logic          cap_ready;
  logic [255:0]  cap_data = '0;
  logic          rpl_valid;
  logic          rpl_ready = 1'b0;
  logic [255:0]  rpl_data;
  logic          rpl_last;
  logic          flt_req_valid = 1'b0;
  logic          flt_req_ready;
  logic [6:0]    flt_req_qid = '0;
  logic [15:0]   flt_req_cid = '0;
  logic          flt_rsp_valid;
  logic          flt_rsp_dup;

  logic          ltx_valid;
  logic          ltx_ready = 1'b0;
  logic [127:0]  ltx_flit;
  logic          ltx_ack_valid;
  logic          ltx_ack_nak;
  logic [9:0]    ltx_ack_seq;
  logic          ltx_ack_par;
  logic          lrx_valid = 1'b0;
  logic [127:0]  lrx_flit = '0;
  logic          lrx_ack_valid = 1'b0;
  logic          lrx_ack_nak = 1'b0;
  logic [9:0]    lrx_ack_seq = '0;
  logic          lrx_ack_par = 1'b0;
  logic          lrx_link_up = 1'b0;
  logic          peer_fail = 1'b0;

  logic          ring_in_valid = 1'b0;
  logic [15:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;

  logic          scan_en = 1'b0;
  logic [16:0]   scan_in = '0;
  logic [16:0]   scan_out;

  `MIR_TOP u_dut (.*);

  // ==========================================================================
  // Scenario controls
  // ==========================================================================

  logic checking      = 1'b0;
  logic traffic       = 1'b0;
  logic end_failover  = 1'b0;
  int   core_unknowns = 0;
  int   ring_unknowns = 0;
  int   core_samples  = 0;
  int   ring_samples  = 0;
  int   data_unknowns = 0;
  int   replay_beats  = 0;
  int   ring_replies  = 0;

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  function automatic string core_unknown_names();
    string names = "";
    if ($isunknown(cap_ready))     names = {names, " cap_ready"};
    if ($isunknown(rpl_valid))     names = {names, " rpl_valid"};
    if ($isunknown(rpl_last))      names = {names, " rpl_last"};
    if ($isunknown(flt_req_ready)) names = {names, " flt_req_ready"};
    if ($isunknown(flt_rsp_valid)) names = {names, " flt_rsp_valid"};
    if ($isunknown(flt_rsp_dup))   names = {names, " flt_rsp_dup"};
    if ($isunknown(ltx_valid))     names = {names, " ltx_valid"};
    if ($isunknown(ltx_ack_valid)) names = {names, " ltx_ack_valid"};
    if ($isunknown(ltx_ack_nak))   names = {names, " ltx_ack_nak"};
    return names;
  endfunction

  always @(posedge core_clk) begin
    string names;
    if (checking) begin
      core_samples++;
      names = core_unknown_names();
      if (names != "") begin
        core_unknowns++;
        if (core_unknowns <= REPORT_LIMIT) begin
          $error("XCHECK unknown at %0t ps on core_clk:%s", $realtime, names);
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        ring_unknowns++;
        if (ring_unknowns <= REPORT_LIMIT) begin
          $error("XCHECK unknown at %0t ps on ring_clk: ring_out_valid", $realtime);
        end
      end
    end
  end

  // ==========================================================================
  // Capture and filter queries
  // ==========================================================================

  // A beat is taken on an edge where valid and a known ready are both high.
  // Kinds 0 and 7 go in now and then, to reach the update error path.
  // Completion keys come from a small set, so that queries find some.
  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++) begin
      beat[32 * word +: 32] = $urandom();
    end
    beat[3:0]   = ($urandom_range(19, 0) == 0) ? 4'($urandom_range(1, 0) * 7) : 4'($urandom_range(6, 1));
    beat[22:16] = 7'($urandom_range(3, 0));
    beat[47:32] = 16'($urandom_range(63, 0));
    return beat;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n || !traffic) begin
      cap_valid     <= 1'b0;
      flt_req_valid <= 1'b0;
      rpl_ready     <= 1'b0;
    end else begin
      if (!cap_valid || cap_ready === 1'b1) begin
        cap_valid <= $urandom_range(3, 0) != 0;
        cap_data  <= random_beat();
      end
      if (!flt_req_valid || flt_req_ready === 1'b1) begin
        flt_req_valid <= $urandom_range(2, 0) == 0;
        flt_req_qid   <= 7'($urandom_range(3, 0));
        flt_req_cid   <= 16'($urandom_range(63, 0));
      end
      rpl_ready <= $urandom_range(3, 0) != 0;
      if (rpl_valid === 1'b1 && rpl_ready) begin
        replay_beats++;
      end
    end
  end

  // ==========================================================================
  // Link loopback
  // ==========================================================================

  function automatic logic [31:0] flit_crc(logic [95:0] bits);
    logic [31:0] state = '1;
    for (int bit_index = 95; bit_index >= 0; bit_index--) begin
      state = {state[30:0], 1'b0} ^ ((state[31] ^ bits[bit_index]) ? 32'h04C1_1DB7 : 32'h0);
    end
    return ~state;
  endfunction

  // Transmit is looped back to receive, so the engine mirrors its own
  // updates. One flit in 50 gets a flipped bit and one acknowledgement in 50
  // a flipped parity, to reach the CRC, NAK and parity paths. Unknown data
  // is looped back as 0 and only counted, to keep the inputs known.
  //
  // A SYNC with the reset flag makes the receiver restart its own sender's
  // exchange, which in a loop would never end. The loop therefore passes the
  // flag once after each core reset and clears it, with a new CRC, later on.
  logic reset_sync_looped = 1'b0;

  always @(posedge core_clk) begin
    logic [127:0] flit;
    logic [9:0]   ack_seq;
    if (!core_rst_n) begin
      reset_sync_looped <= 1'b0;
    end
    if (!traffic) begin
      ltx_ready     <= 1'b0;
      lrx_valid     <= 1'b0;
      lrx_ack_valid <= 1'b0;
      lrx_link_up   <= 1'b0;
    end else begin
      ltx_ready   <= $urandom_range(9, 0) != 0;
      lrx_link_up <= 1'b1;

      flit = ltx_flit;
      if ($isunknown(flit)) begin
        data_unknowns += ltx_valid === 1'b1 && ltx_ready;
        flit = '0;
      end
      if (ltx_valid === 1'b1 && ltx_ready && flit[85:82] == FLIT_SYNC && flit[4]) begin
        if (reset_sync_looped) begin
          flit[4]      = 1'b0;
          flit[127:96] = flit_crc(flit[95:0]);
        end
        reset_sync_looped <= core_rst_n;
      end
      if ($urandom_range(49, 0) == 0) begin
        flit[$urandom_range(127, 0)] ^= 1'b1;
      end
      lrx_valid <= ltx_valid === 1'b1 && ltx_ready;
      lrx_flit  <= flit;

      ack_seq = ltx_ack_seq;
      if ($isunknown({ack_seq, ltx_ack_par})) begin
        data_unknowns += ltx_ack_valid === 1'b1;
        ack_seq = '0;
      end
      lrx_ack_valid <= ltx_ack_valid === 1'b1;
      lrx_ack_nak   <= ltx_ack_nak === 1'b1;
      lrx_ack_seq   <= ack_seq;
      lrx_ack_par   <= (ltx_ack_par === 1'b1) ^ ($urandom_range(49, 0) == 0);
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  // Requests go out one at a time with a long idle gap, so each response
  // comes back before the next request.
  localparam int REQUESTS = 8;
  localparam logic [1:0] RING_READ  = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;

  logic [1:0]  request_op      [REQUESTS] = '{RING_READ, RING_WRITE, RING_READ, RING_WRITE,
                                              RING_READ, RING_READ, RING_READ, RING_WRITE};
  logic [7:0]  request_address [REQUESTS] = '{REG_ID, REG_SCRATCH, REG_SCRATCH, REG_RETX_TIMEOUT,
                                              REG_STATUS, REG_COUNT_BASE + 8'd2, 8'h3F, REG_DRAIN_TIME};
  logic [31:0] request_data    [REQUESTS] = '{32'h0, 32'h1234_5678, 32'h0, 32'd64,
                                              32'h0, 32'h0, 32'h0, 32'd32};

  int          ring_step  = 0;
  int          ring_index = 0;
  logic [47:0] frame;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_replies++;
    end
    if (!ring_rst_n || !traffic) begin
      ring_in_valid <= 1'b0;
      ring_step     <= 0;
    end else if (ring_step == 0) begin
      if (end_failover) begin
        frame        = {RING_NODE, RING_WRITE, 2'd0, REG_CTRL, 32'h1};
        end_failover = 1'b0;
      end else begin
        frame      = {RING_NODE, request_op[ring_index], 2'd0, request_address[ring_index],
                      request_data[ring_index]};
        ring_index = (ring_index + 1) % REQUESTS;
      end
      ring_in_valid <= 1'b1;
      ring_in_data  <= frame[47:32];
      ring_step     <= 1;
    end else if (ring_step < 3) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_step == 1 ? frame[31:16] : frame[15:0];
      ring_step     <= ring_step + 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;
      ring_step     <= ring_step == 30 ? 0 : ring_step + 1;
    end
  end

  // ==========================================================================
  // Scenario
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    // Both resets from time 0, then released apart and off the clock edges
    core_cycles(20);
    #0.2 ring_rst_n = 1'b1;
    core_cycles(7);
    #0.3 core_rst_n = 1'b1;
    checking = 1'b1;

    // Idle, then traffic in normal operation
    core_cycles(200);
    traffic = 1'b1;
    core_cycles(3000);

    // Failover: drain, walk, and the end written over the ring
    peer_fail = 1'b1;
    core_cycles(2500);
    end_failover = 1'b1;
    core_cycles(400);
    peer_fail = 1'b0;
    core_cycles(600);

    // Core reset alone, then ring reset alone, with traffic going on
    #0.4 core_rst_n = 1'b0;
    core_cycles(12);
    #0.3 core_rst_n = 1'b1;
    core_cycles(800);
    #0.6 ring_rst_n = 1'b0;
    core_cycles(20);
    #0.1 ring_rst_n = 1'b1;
    core_cycles(800);

    $display("XCHECK core_clk edges %0d, ring_clk edges %0d, replay beats %0d, ring words out %0d",
             core_samples, ring_samples, replay_beats, ring_replies);
    $display("XCHECK unknown control outputs at %0d core edges and %0d ring edges, unknown looped data %0d",
             core_unknowns, ring_unknowns, data_unknowns);
    if (core_unknowns + ring_unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
