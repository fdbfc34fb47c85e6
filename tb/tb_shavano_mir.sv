// ============================================================================
// tb_shavano_mir.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

`ifndef MIR_TOP
`define MIR_TOP shavano_mir
`endif

module tb_shavano_mir;
  import mir_ref_pkg::*;
  import tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period = 1.111;
  real  ring_period = 5.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Both resets are asserted by an edge just after time zero, as at power-on.
  // A variable's initial value raises no event in a four-state simulator, so
  // the synchronizers' asynchronous clear would otherwise wait for the first
  // clock edge and leave the gated outputs unknown until then.
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(ring_period / 2.0) ring_clk = 1'b1;
      #(ring_period / 2.0) ring_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         cap_valid, cap_ready;
  logic [255:0] cap_data;
  logic         rpl_valid, rpl_ready, rpl_last;
  logic [255:0] rpl_data;
  logic         flt_req_valid, flt_req_ready, flt_rsp_valid, flt_rsp_dup;
  logic [6:0]   flt_req_qid;
  logic [15:0]  flt_req_cid;
  logic         ltx_valid, ltx_ready;
  logic [127:0] ltx_flit;
  logic         ltx_ack_valid, ltx_ack_nak, ltx_ack_par;
  logic [9:0]   ltx_ack_seq;
  logic         lrx_valid;
  logic [127:0] lrx_flit;
  logic         lrx_ack_valid, lrx_ack_nak, lrx_ack_par, lrx_link_up;
  logic [9:0]   lrx_ack_seq;
  logic         peer_fail = 1'b0;
  logic         ring_in_valid, ring_out_valid;
  logic [15:0]  ring_in_data, ring_out_data;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  `MIR_TOP dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cap_valid      (cap_valid),
    .cap_ready      (cap_ready),
    .cap_data       (cap_data),
    .rpl_valid      (rpl_valid),
    .rpl_ready      (rpl_ready),
    .rpl_data       (rpl_data),
    .rpl_last       (rpl_last),
    .flt_req_valid  (flt_req_valid),
    .flt_req_ready  (flt_req_ready),
    .flt_req_qid    (flt_req_qid),
    .flt_req_cid    (flt_req_cid),
    .flt_rsp_valid  (flt_rsp_valid),
    .flt_rsp_dup    (flt_rsp_dup),
    .ltx_valid      (ltx_valid),
    .ltx_ready      (ltx_ready),
    .ltx_flit       (ltx_flit),
    .ltx_ack_valid  (ltx_ack_valid),
    .ltx_ack_nak    (ltx_ack_nak),
    .ltx_ack_seq    (ltx_ack_seq),
    .ltx_ack_par    (ltx_ack_par),
    .lrx_valid      (lrx_valid),
    .lrx_flit       (lrx_flit),
    .lrx_ack_valid  (lrx_ack_valid),
    .lrx_ack_nak    (lrx_ack_nak),
    .lrx_ack_seq    (lrx_ack_seq),
    .lrx_ack_par    (lrx_ack_par),
    .lrx_link_up    (lrx_link_up),
    .peer_fail      (peer_fail),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Agents and model
  // ==========================================================================

  tb_queue_manager u_qm (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cap_valid     (cap_valid),
    .cap_ready     (cap_ready),
    .cap_data      (cap_data),
    .rpl_valid     (rpl_valid),
    .rpl_ready     (rpl_ready),
    .rpl_data      (rpl_data),
    .rpl_last      (rpl_last),
    .flt_req_valid (flt_req_valid),
    .flt_req_ready (flt_req_ready),
    .flt_req_qid   (flt_req_qid),
    .flt_req_cid   (flt_req_cid),
    .flt_rsp_valid (flt_rsp_valid),
    .flt_rsp_dup   (flt_rsp_dup)
  );

  tb_peer u_peer (
    .core_clk      (core_clk),
    .ltx_valid     (ltx_valid),
    .ltx_ready     (ltx_ready),
    .ltx_flit      (ltx_flit),
    .ltx_ack_valid (ltx_ack_valid),
    .ltx_ack_nak   (ltx_ack_nak),
    .ltx_ack_seq   (ltx_ack_seq),
    .ltx_ack_par   (ltx_ack_par),
    .lrx_valid     (lrx_valid),
    .lrx_flit      (lrx_flit),
    .lrx_ack_valid (lrx_ack_valid),
    .lrx_ack_nak   (lrx_ack_nak),
    .lrx_ack_seq   (lrx_ack_seq),
    .lrx_ack_par   (lrx_ack_par),
    .lrx_link_up   (lrx_link_up)
  );

  tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  mir_ref u_ref (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cap_valid      (cap_valid),
    .cap_ready      (cap_ready),
    .cap_data       (cap_data),
    .rpl_valid      (rpl_valid),
    .rpl_ready      (rpl_ready),
    .rpl_data       (rpl_data),
    .rpl_last       (rpl_last),
    .flt_req_valid  (flt_req_valid),
    .flt_req_ready  (flt_req_ready),
    .flt_req_qid    (flt_req_qid),
    .flt_req_cid    (flt_req_cid),
    .flt_rsp_valid  (flt_rsp_valid),
    .flt_rsp_dup    (flt_rsp_dup),
    .ltx_valid      (ltx_valid),
    .ltx_ready      (ltx_ready),
    .ltx_flit       (ltx_flit),
    .ltx_ack_valid  (ltx_ack_valid),
    .ltx_ack_nak    (ltx_ack_nak),
    .ltx_ack_seq    (ltx_ack_seq),
    .ltx_ack_par    (ltx_ack_par),
    .lrx_valid      (lrx_valid),
    .lrx_flit       (lrx_flit),
    .lrx_ack_valid  (lrx_ack_valid),
    .lrx_ack_nak    (lrx_ack_nak),
    .lrx_ack_seq    (lrx_ack_seq),
    .lrx_ack_par    (lrx_ack_par),
    .lrx_link_up    (lrx_link_up),
    .peer_fail      (peer_fail),
    .ring_out_valid (ring_out_valid)
  );

  // ==========================================================================
  // Bench errors
  // ==========================================================================

  int     errors = 0;
  int     printed = 0;
  longint cycle = 0;
  string  test = "workload";

  function automatic void fail(string text);
    errors++;
    if (printed++ < 40) $display("BENCH ERROR bench cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + u_ref.errors + u_peer.errors + u_ring.errors;
  endfunction

  // ==========================================================================
  // Glue between agents and model
  // ==========================================================================

  ring_result_t ring_notes [$];

  always @(posedge core_clk) begin
    update_t update;
    cycle++;
    while (u_peer.delivered.size() > 0) begin
      update = u_peer.delivered.pop_front();
      if (update.kind == 4'd0) u_ref.local_restart();
      else u_ref.local_delivered(update);
    end
  end

  bit trace_ring = 0;

  initial trace_ring = $test$plusargs("trace_ring");

  always @(posedge ring_clk) begin
    ring_result_t result;
    while (u_ring.results.size() > 0) begin
      result = u_ring.results.pop_front();
      if (trace_ring) $display("trace %0d ring %s %02h status %0d data %08h", cycle, result.write ? "write" : "read",
                               result.address, result.status, result.write ? result.wdata : result.rdata);
      if (!result.abandoned && !result.timed_out && !result.behind) begin
        u_ref.ring_access_done(result.write, result.address, result.wdata, result.status, result.rdata,
                               result.reset_overlap, result.reset_cover, result.check_read);
      end
      ring_notes.push_back(result);
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Core edges in a span of ring cycles, rounded up
  function automatic int core_edges_in(real ring_cycles);
    return int'($ceil(ring_cycles * ring_period / core_period));
  endfunction

  // Asynchronous edges land a fraction of a period after a clock edge
  task automatic between_edges(real fraction);
    @(posedge core_clk);
    #(core_period * fraction);
  endtask

  // ---------------------------------------------------------------- ring accesses by tag
  // A request pushed earlier may still be in flight, for instance one pushed
  // during a core reset, and its result can land after a later push. Each
  // access therefore waits for the result that carries its own tag.
  function automatic int ring_push(bit write, logic [7:0] address, logic [31:0] wdata, bit check_read,
                                   bit follow = 0, bit drop_ok = 0);
    ring_push = u_ring.issued;
    u_ring.push(write, address, wdata, check_read, follow, drop_ok);
  endfunction

  task automatic ring_result(int tag, output ring_result_t result);
    int seen = 0;
    forever begin
      for (; seen < ring_notes.size(); seen++) begin
        if (ring_notes[seen].tag == tag) begin
          result = ring_notes[seen];
          return;
        end
      end
      wait (ring_notes.size() > seen);
    end
  endtask

  // Core cycle by which the last word of the request has been driven,
  // polled at core edges. The limit is in ring cycles.
  task automatic wait_request_sent(int tag, output longint sent);
    longint began;
    began = u_ring.ring_cycle;
    while (u_ring.sent_tag < tag && u_ring.ring_cycle - began <= 80) cycles(1);
    if (u_ring.sent_tag < tag) fail($sformatf("ring request %0d was not sent within 80 ring cycles", tag));
    sent = cycle;
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] wdata, bit check,
                             output logic [1:0] status, output logic [31:0] rdata);
    ring_result_t result;
    int           tag;
    tag = ring_push(write, address, wdata, check);
    ring_result(tag, result);
    status = result.status;
    rdata  = result.rdata;
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] wdata);
    logic [1:0]  status;
    logic [31:0] rdata;
    ring_access(1, address, wdata, 1, status, rdata);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] rdata);
    logic [1:0] status;
    ring_access(0, address, '0, 1, status, rdata);
  endtask

  task automatic read_counters();
    logic [31:0] value;
    for (int i = 0; i < 16; i++) ring_read(8'h10 + 8'(i), value);
  endtask

  // ---------------------------------------------------------------- filter answers by key
  logic [22:0] asked [$];
  bit          answer [logic [22:0]];

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      asked.delete();
    end else begin
      if (flt_rsp_valid === 1'b1 && asked.size() > 0) answer[asked.pop_front()] = flt_rsp_dup === 1'b1;
      if (flt_req_valid === 1'b1 && flt_req_ready === 1'b1) asked.push_back({flt_req_qid, flt_req_cid});
    end
  end

  // Every key is queried once and must answer as wanted
  task automatic expect_answers(logic [22:0] keys [$], bit want, string what);
    int wrong = 0;
    foreach (keys[i]) answer.delete(keys[i]);
    foreach (keys[i]) u_qm.query_queue.push_back(keys[i]);
    wait_queries(4 * keys.size() + 2000);
    foreach (keys[i]) begin
      if (!answer.exists(keys[i])) begin
        fail($sformatf("%s: qid %0d cid %04h got no answer", what, keys[i][22:16], keys[i][15:0]));
        wrong++;
      end else if (answer[keys[i]] != want) begin
        if (wrong < 8) fail($sformatf("%s: qid %0d cid %04h answered dup=%b", what, keys[i][22:16], keys[i][15:0], answer[keys[i]]));
        wrong++;
      end
    end
    if (wrong > 0) fail($sformatf("%s: %0d of %0d keys answered wrongly", what, wrong, keys.size()));
  endtask

  task automatic expect_status(logic [5:0] want, logic [5:0] mask = 6'b111_111);
    logic [31:0] value;
    ring_read(8'h02, value);
    if ((value[5:0] & mask) !== (want & mask)) fail($sformatf("STATUS reads %b, expected %b under mask %b", value[5:0], want, mask));
  endtask

  // ---------------------------------------------------------------- random updates
  localparam int LAST_CONTEXT = CTX_ENTRIES - 1;

  int          next_cid = 1;
  int          peer_stage [CTX_ENTRIES];
  logic [22:0] peer_key [CTX_ENTRIES];
  logic [22:0] retired_keys [$];

  initial foreach (peer_stage[i]) peer_stage[i] = 0;

  function automatic logic [479:0] random_bits();
    logic [479:0] bits;
    for (int i = 0; i < 15; i++) bits[32*i +: 32] = $urandom;
    return bits;
  endfunction

  function automatic logic [22:0] fresh_key();
    next_cid++;
    return {7'($urandom_range(127)), 16'(next_cid)};
  endfunction

  function automatic update_t make_update(logic [3:0] kind, int index);
    update_t update;
    update       = '0;
    update.kind  = kind;
    update.index = 10'(index);
    update.data  = random_bits();
    update.qid   = 7'($urandom_range(127));
    update.cid   = 16'($urandom);
    return update;
  endfunction

  function automatic update_t local_random();
    int pick;
    pick = $urandom_range(99);
    if (pick < 30) return make_update(KIND_CTX_WRITE, $urandom_range(CTX_ENTRIES - 1));
    if (pick < 40) return make_update(KIND_RSV_WRITE, $urandom_range(63));
    if (pick < 55) return make_update(KIND_QP_WRITE, $urandom_range(127));
    if (pick < 70) return make_update(KIND_CPL_POSTED, $urandom_range(CTX_ENTRIES - 1));
    if (pick < 85) return make_update(KIND_CPL_CONFIRM, $urandom_range(CTX_ENTRIES - 1));
    return make_update(KIND_CTX_RETIRE, $urandom_range(CTX_ENTRIES - 1));
  endfunction

  // Peer updates follow a context's life: write, posted, confirmed, retired
  function automatic update_t peer_lifecycle(int span);
    update_t update;
    int      index, pick;
    pick = $urandom_range(99);
    if (pick < 8) return make_update(KIND_QP_WRITE, $urandom_range(127));
    if (pick < 14) return make_update(KIND_RSV_WRITE, $urandom_range(63));
    index = $urandom_range(span - 1);

    // a context can be written again while its completion is in flight
    if (peer_stage[index] >= 2 && $urandom_range(99) < 20) begin
      peer_stage[index] = 1;
      return make_update(KIND_CTX_WRITE, index);
    end
    case (peer_stage[index])
      0: begin
        update = make_update(KIND_CTX_WRITE, index);
        peer_stage[index] = 1;
      end
      1: begin
        update = make_update(KIND_CPL_POSTED, index);
        peer_key[index] = fresh_key();
        {update.qid, update.cid} = peer_key[index];
        peer_stage[index] = 2;
      end
      2: begin
        update = make_update(KIND_CPL_CONFIRM, index);
        {update.qid, update.cid} = peer_key[index];
        peer_stage[index] = 3;
      end
      default: begin
        update = make_update(KIND_CTX_RETIRE, index);
        {update.qid, update.cid} = peer_key[index];
        retired_keys.push_back(peer_key[index]);
        peer_stage[index] = 0;
      end
    endcase
    return update;
  endfunction

  function automatic logic [22:0] query_key();
    int index;
    if ($urandom_range(99) < 60) begin
      index = $urandom_range(CTX_ENTRIES - 1);
      if (peer_stage[index] >= 2) return peer_key[index];
    end
    if (retired_keys.size() > 0 && $urandom_range(99) < 30) return retired_keys[$urandom_range(retired_keys.size() - 1)];
    return {7'($urandom_range(127)), 16'($urandom)};
  endfunction

  task automatic local_updates(int count);
    repeat (count) u_qm.capture_queue.push_back(local_random());
  endtask

  task automatic peer_updates(int count, int span);
    repeat (count) u_peer.send_queue.push_back(peer_lifecycle(span));
  endtask

  task automatic queries(int count);
    repeat (count) u_qm.query_queue.push_back(query_key());
  endtask

  // ---------------------------------------------------------------- phases
  task automatic wait_until_synced();
    int waited = 0;
    while (!(u_peer.tx_syncing == 0 && u_peer.rx_synced && !u_peer.dut_exchange_open && u_ref.rx_synced)) begin
      cycles(1);
      waited++;
      if (waited > 3000) begin
        fail("link did not synchronize");
        return;
      end
    end
    cycles(8);
  endtask

  bit run_started = 0;

  task automatic start_run();
    if (run_started) power_cycle();
    run_started    = 1;
    u_peer.link    = 1;
    u_peer.enabled = 1;
    u_peer.restart();
    cycles(10);
    #(core_period * 0.3) core_rst_n = 1'b1;
    @(posedge ring_clk);
    #(ring_period * 0.4) ring_rst_n = 1'b1;
    wait_until_synced();
  endtask

  // A later test of the same run starts from both resets with every agent
  // back at its defaults, as the first one does at power-on.
  task automatic power_cycle();
    between_edges(0.4);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    peer_fail  = 1'b0;
    u_qm.capture_queue.delete();
    u_qm.query_queue.delete();
    u_qm.capture_permille = 1000;
    u_qm.replay_permille  = 1000;
    u_qm.query_permille   = 1000;
    u_qm.duty_clear();
    u_ring.pass_permille  = 0;
    u_ring.requests.delete();
    u_peer.latency                  = 2;
    u_peer.ack_latency              = 2;
    u_peer.ready_permille           = 1000;
    u_peer.corrupt_permille         = 0;
    u_peer.drop_permille            = 0;
    u_peer.duplicate_permille       = 0;
    u_peer.rev_drop_permille        = 0;
    u_peer.rev_corrupt_permille     = 0;
    u_peer.ack_corrupt_permille     = 0;
    u_peer.dut_ack_corrupt_permille = 0;
    u_peer.corrupt_dut_naks         = 0;
    u_peer.corrupt_peer_naks        = 0;
    u_peer.drop_next_data           = 0;
    u_peer.drop_next_dut_data       = 0;
    u_peer.hold_acks                = 0;
    u_peer.junk_when_down           = 0;
    u_peer.retx_timeout             = 1024;
    u_peer.cut_slice                = -1;
    u_peer.hold_kind                = -1;
    u_peer.measure                  = 0;
    foreach (peer_stage[i]) peer_stage[i] = 0;
    retired_keys.delete();
    answer.delete();
    u_ref.ctx_free_clear();
    cycles(4);
    @(posedge ring_clk);
    #(ring_period * 0.5);
  endtask

  task automatic wait_quiet(int limit = 6000);
    int waited = 0;
    while (!(u_qm.capture_queue.size() == 0 && u_qm.query_queue.size() == 0 && u_ref.local_outstanding() == 0 &&
             u_peer.idle() && u_ref.ack_expected.size() == 0 && u_ref.query_pending.size() == 0)) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: capture %0d, undelivered %0d, peer in flight %0d, queries %0d",
                       u_qm.capture_queue.size(), u_ref.local_outstanding(), u_peer.in_flight(), u_qm.query_queue.size()));
        return;
      end
    end
    cycles(20);
  endtask

  // The peer dies, flits on the link drain, and the walk runs to its END beat
  task automatic failover_walk(bit peer_dies = 1, int limit = 8000);
    int waited = 0;
    if (peer_dies) u_peer.enabled = 0;
    between_edges(0.6);
    peer_fail = 1'b1;
    cycles(2);
    if (u_ref.fo == u_ref.FO_NORMAL) fail("peer_fail did not start a failover");
    while (!u_ref.walk_finished) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail("walk did not finish");
        return;
      end
    end
    cycles(10);
  endtask

  // Every re-issued command completes again: a posted one must be a duplicate
  task automatic reissue_queries(int first_beat);
    logic [255:0] beat;
    logic [9:0]   index;
    int           position;
    position = first_beat;
    while (position < u_qm.replay_beats.size()) begin
      beat = u_qm.replay_beats[position];
      case (beat[3:0])
        REC_CONTEXT: begin
          index = beat[15:6];
          if (beat[4]) begin
            if (!u_ref.log_has(u_ref.ctx_qid[index], u_ref.ctx_cid[index])) begin
              fail($sformatf("context %0d replayed as unconfirmed but its completion is not in the log", index));
            end
            u_qm.query_queue.push_back({u_ref.ctx_qid[index], u_ref.ctx_cid[index]});
          end else begin
            u_qm.query_queue.push_back(fresh_key());
          end
          position += 2;
        end
        REC_RESERVATION: position += 2;
        default:         position += 1;
      endcase
    end
  endtask

  task automatic wait_queries(int limit = 4000);
    int waited = 0;
    while (u_qm.query_queue.size() > 0 || u_ref.query_pending.size() > 0) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail("queries were not answered");
        return;
      end
    end
  endtask

  // The peer pauses while the write crosses, because the engine leaves
  // failover at some point before the response returns.
  task automatic failover_end();
    bit peer_was_enabled;
    peer_was_enabled     = u_peer.enabled;
    u_peer.enabled       = 0;
    u_ref.failover_end_request();
    cycles(u_peer.latency + 4);
    ring_write(8'h01, 32'h1);
    u_qm.end_written();
    cycles(4);
    u_peer.enabled = peer_was_enabled;
    cycles(20);
  endtask

  // Figures of the workload run, in core cycles. Each is the largest value
  // seen, so a single slow sample shows.
  //   tx_delta_cycles: edges between the first flits (slice 0, new sequence
  //     number) of consecutive context deltas taken on ltx, while the queue
  //     manager streams CTX_WRITE beats back to back and ltx_ready is high.
  //   rx_delta_cycles: edges between the first acknowledgements on ltx_ack
  //     that cover the last flits of consecutive context deltas, while the
  //     peer sends deltas on lrx at one flit per cycle.
  //   replay_context_cycles: edges between the first beats of consecutive
  //     CONTEXT records taken on rpl during the final walk, rpl_ready high.
  //   filter_latency_cycles: edges from a query taken on flt_req to its
  //     flt_rsp_valid, over every query of the run.
  task automatic print_figures();
    longint worst_tx = 0, worst_rx = 0;
    for (int i = 1; i < u_peer.tx_ctx_starts.size(); i++) begin
      if (u_peer.tx_ctx_starts[i] - u_peer.tx_ctx_starts[i-1] > worst_tx) worst_tx = u_peer.tx_ctx_starts[i] - u_peer.tx_ctx_starts[i-1];
    end
    for (int i = 1; i < u_peer.rx_ctx_acked.size(); i++) begin
      if (u_peer.rx_ctx_acked[i] - u_peer.rx_ctx_acked[i-1] > worst_rx) worst_rx = u_peer.rx_ctx_acked[i] - u_peer.rx_ctx_acked[i-1];
    end
    if (u_peer.tx_ctx_starts.size() < 10 || u_peer.rx_ctx_acked.size() < 10 || u_ref.context_starts.size() < 10 ||
        u_ref.filter_answers < 10) begin
      fail("too few samples for the figures");
    end
    $display("FIGURE tx_delta_cycles %0d", worst_tx);
    $display("FIGURE rx_delta_cycles %0d", worst_rx);
    $display("FIGURE replay_context_cycles %0d", u_ref.replay_context_cycles());
    $display("FIGURE filter_latency_cycles %0d", u_ref.filter_latency_max);
  endtask

  `include "tb_shavano_mir_tests.svh"
  `include "tb_shavano_mir_collisions.svh"
  `include "tb_epoch_tests.svh"
  `include "tb_retire_windows.svh"
  `include "tb_confirm_reset.svh"
  `include "tb_epoch_wrap.svh"
  `include "tb_owner_tests.svh"
  `include "tb_filter_directed.svh"
  `include "tb_peer_range.svh"
  `include "tb_relocation_stale.svh"
  `include "tb_failover_holds.svh"
  `include "tb_churn.svh"

  // ==========================================================================
  // Run selection, watchdog and verdict
  // ==========================================================================

  // +test=A+B runs test A and then test B in one simulation
  string tests [$];

  initial begin
    int    seed, first;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test));
    first = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == "+") begin
        tests.push_back(test.substr(first, i - 1));
        first = i + 1;
      end
    end
  end

  initial begin
    real budget = 0.0;
    #1;
    foreach (tests[i]) begin
      if (tests[i] == "churn") budget += 20000.0 + 10.0 * churn_inserts;
      else budget += tests[i] == "directed" || tests[i] == "epoch_wrap" ? 120000.0 : 60000.0;
    end
    #(core_period * budget);
    $display("BENCH FAIL watchdog expired in run %s at cycle %0d", test, cycle);
    $finish;
  end

  // Every run of a group prints up to 40 error lines of each checker, so
  // that a run late in the group still shows its own failures.
  task automatic run_test(string name);
    $display("run %s", name);
    printed        = 0;
    u_ref.printed  = 0;
    u_peer.printed = 0;
    u_ring.printed = 0;
    case (name)
      "workload":         run_workload();
      "link_errors":      run_link_errors();
      "core_reset":       run_core_reset();
      "ring":             run_ring();
      "retrain":          run_retrain();
      "failover":         run_failover();
      "failover_restart": run_failover_restart();
      "contention":       run_contention();
      "fill":             run_fill();
      "secded":           run_secded();
      "reset_edge":       run_reset_edge();
      "directed":         run_directed();
      "inject_rearm":     run_inject_rearm();
      "regs_collide":     run_regs_collide();
      "link_collide":     run_link_collide();
      "filter_collide":   run_filter_collide();
      "failover_collide": run_failover_collide();
      "reset_access":     run_reset_access();
      "failover_edges":   run_failover_edges();
      "retire_races":     run_retire_races();
      "retire_windows":   run_retire_windows();
      "confirm_reset":    run_confirm_reset();
      "epoch_wrap":       run_epoch_wrap();
      "owner_field":      run_owner_field();
      "owner_edge":       run_owner_edge();
      "owner_after_end":  run_owner_after_end();
      "owner_refail":     run_owner_refail(0);
      "owner_refail_broken":
                          run_owner_refail(1);
      "revision":         run_revision();
      "remove_pending":   run_remove_pending();
      "relocation_move":  run_relocation_move();
      "relocation_stale": run_relocation_stale();
      "drain_retires":    run_drain_retires();
      "replay_end_skid":  run_replay_end_skid();
      "churn":            run_churn();
      "peer_range":       run_peer_range();
      "range_drain":      run_range_drain();
      "range_order":      run_range_order();
      "epoch", "epoch_log", "epoch_edge", "epoch_queue", "epoch_stash",
      "epoch_failover", "epoch_retire", "epoch_stream":
                          run_epoch(name);
      default:            fail($sformatf("unknown run %s", name));
    endcase
  endtask

  initial begin
    #1;
    $display("bench: %0d contexts, %0d log ways of %0d slots", CTX_ENTRIES, LOG_WAYS, LOG_SETS);
    foreach (tests[i]) run_test(tests[i]);
    cycles(20);
    $display("run %s: %0d cycles, %0d local updates, %0d peer flits, %0d acknowledgements, %0d SYNC_ACKs",
             test, cycle, u_ref.delivered_updates, u_peer.flits_sent, u_ref.acks_checked, u_ref.sync_acks_checked);
    $display("run %s: %0d filter answers, %0d query stalls, %0d replay beats, %0d register reads checked",
             test, u_ref.filter_answers, u_ref.query_stalls, u_ref.beats_checked, u_ref.reads_checked);
    $display("run %s: acknowledgement latency %0d to %0d, ring response latency %0d to %0d",
             test, u_ref.ack_latency_min, u_ref.ack_latency_max, u_ring.latency_min, u_ring.latency_max);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", total_errors());
    $finish;
  end

endmodule
