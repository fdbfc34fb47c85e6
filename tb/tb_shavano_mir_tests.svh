// ============================================================================
// tb_shavano_mir_tests.svh : runs of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Sustained workload, figures and a failover at the end
  // ==========================================================================

  task automatic run_workload();
    update_t update;
    int      first_beat;
    start_run();

    // back-to-back context deltas in both directions
    u_peer.measure = 1;
    u_qm.query_permille = 1000;
    for (int i = 0; i < 40; i++) begin
      u_qm.capture_queue.push_back(make_update(KIND_CTX_WRITE, $urandom_range(CTX_ENTRIES - 1)));
      update = make_update(KIND_CTX_WRITE, 400 + i);
      peer_stage[400 + i] = 1;
      u_peer.send_queue.push_back(update);
    end
    queries(300);
    wait_quiet();
    u_peer.measure = 0;

    // mixed traffic with ring accesses alongside
    u_peer.ready_permille  = 950;
    u_qm.capture_permille  = 700;
    u_qm.query_permille    = 500;
    local_updates(400);
    peer_updates(700, CTX_ENTRIES);
    queries(1200);
    ring_write(8'h07, 32'hC0DE_0001);
    expect_status(6'b000_111);
    ring_read(8'h07, update.data[31:0]);
    wait_quiet();
    read_counters();

    // the peer fails with its last deltas on the link
    peer_updates(40, CTX_ENTRIES);
    cycles(30);
    first_beat = u_qm.replay_beats.size();
    failover_walk();
    reissue_queries(first_beat);
    queries(100);
    wait_queries();
    expect_status(6'b100_100, 6'b111_100);
    print_figures();
  endtask

  // ==========================================================================
  // Link errors in both directions
  // ==========================================================================

  task automatic run_link_errors();
    logic [31:0] count_before, count_after;
    int          naks, timeouts;
    start_run();
    ring_write(8'h04, 32'd64);

    // random corruption, loss, duplication and parity errors
    u_peer.latency                  = 3;
    u_peer.ack_latency              = 3;
    u_peer.corrupt_permille         = 20;
    u_peer.drop_permille            = 20;
    u_peer.duplicate_permille       = 20;
    u_peer.rev_drop_permille        = 15;
    u_peer.rev_corrupt_permille     = 15;
    u_peer.ack_corrupt_permille     = 20;
    u_peer.dut_ack_corrupt_permille = 20;
    u_peer.ready_permille           = 900;
    u_qm.query_permille             = 300;
    local_updates(250);
    peer_updates(350, CTX_ENTRIES);
    queries(500);
    wait_quiet(15000);
    u_peer.corrupt_permille         = 0;
    u_peer.drop_permille            = 0;
    u_peer.duplicate_permille       = 0;
    u_peer.rev_drop_permille        = 0;
    u_peer.rev_corrupt_permille     = 0;
    u_peer.ack_corrupt_permille     = 0;
    u_peer.dut_ack_corrupt_permille = 0;
    u_peer.ready_permille           = 1000;
    read_counters();

    // a lost flit whose NAK is corrupted: the NAK after 64 more drops recovers
    naks = u_ref.count[4];
    timeouts = u_peer.timeouts;
    u_peer.retx_timeout     = 100000;
    u_peer.corrupt_dut_naks = 1;
    for (int i = 0; i < 30; i++) u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, 500 + i));
    cycles(12);
    u_peer.drop_next_data = 1;
    wait_quiet();
    if (u_ref.count[4] - naks != 2) fail($sformatf("expected 2 NAKs for the lost flit, model counted %0d", u_ref.count[4] - naks));
    if (u_peer.timeouts != timeouts) fail("the peer needed its time-out to recover");
    u_peer.retx_timeout = 1024;

    // the same from the engine's sender: a corrupted NAK is ignored
    ring_read(8'h16, count_before);
    u_peer.corrupt_peer_naks = 1;
    for (int i = 0; i < 30; i++) u_qm.capture_queue.push_back(make_update(KIND_CTX_WRITE, $urandom_range(CTX_ENTRIES - 1)));
    cycles(20);
    u_peer.drop_next_dut_data = 1;
    wait_quiet();
    ring_read(8'h16, count_after);
    if (count_after != count_before) fail($sformatf("time-outs went from %0d to %0d; the repeated NAK should recover first", count_before, count_after));

    // acknowledgements held past the retransmit time-out
    ring_write(8'h03, 32'd300);
    ring_read(8'h16, count_before);
    u_peer.hold_acks = 1;
    for (int i = 0; i < 40; i++) u_qm.capture_queue.push_back(make_update(KIND_CTX_WRITE, $urandom_range(CTX_ENTRIES - 1)));
    cycles(450);
    u_peer.hold_acks = 0;
    wait_quiet();
    ring_read(8'h16, count_after);
    if (count_after != count_before + 1) fail($sformatf("expected one time-out, counter went from %0d to %0d", count_before, count_after));

    // more than 512 flits with acknowledgements held fill the window
    ring_write(8'h03, 32'd1000);
    u_peer.hold_acks = 1;
    for (int i = 0; i < 100; i++) u_qm.capture_queue.push_back(make_update(KIND_CTX_WRITE, $urandom_range(CTX_ENTRIES - 1)));
    cycles(700);
    if (u_ref.delivered_updates == 0) fail("nothing delivered");
    u_peer.hold_acks = 0;
    wait_quiet();
    read_counters();

    failover_walk();
  endtask

  // ==========================================================================
  // Core reset in mid-traffic against a running peer
  // ==========================================================================

  task automatic run_core_reset();
    logic [1:0]  status;
    logic [31:0] value;
    int          first_beat;
    start_run();
    ring_write(8'h07, 32'h1234_5678);
    ring_write(8'h03, 32'd2000);
    u_qm.capture_permille = 600;
    u_qm.query_permille   = 400;
    local_updates(300);
    peer_updates(400, 300);
    queries(800);
    cycles(500);

    // a ring access in flight when the core reset asserts
    u_ring.push(0, 8'h07, '0, 1, 0);
    repeat (3) @(posedge ring_clk);
    between_edges(0.45);
    core_rst_n = 1'b0;

    // accesses while the core is in reset answer status 1
    ring_access(0, 8'h00, '0, 1, status, value);
    ring_access(1, 8'h07, 32'hDEAD_BEEF, 1, status, value);
    cycles(150);
    between_edges(0.7);
    core_rst_n = 1'b1;
    wait_until_synced();

    // configuration was cleared and no access repeated
    ring_read(8'h07, value);
    ring_read(8'h03, value);
    local_updates(200);
    peer_updates(300, 300);
    wait_quiet();
    read_counters();

    first_beat = u_qm.replay_beats.size();
    failover_walk();
    reissue_queries(first_beat);
    wait_queries();
  endtask

  // ==========================================================================
  // Register ring, ring reset and accesses in flight
  // ==========================================================================

  task automatic run_ring();
    logic [1:0]   status;
    logic [31:0]  value, epoch_value;
    int           first, second;
    ring_result_t result;
    start_run();
    u_ring.pass_permille = 300;
    local_updates(150);
    peer_updates(250, 300);

    // reset values and read-only registers
    ring_read(8'h00, value);
    ring_read(8'h01, value);
    ring_read(8'h03, value);
    ring_read(8'h04, value);
    ring_read(8'h06, value);
    ring_read(8'h07, value);
    ring_read(8'h08, value);
    ring_read(8'h09, value);
    ring_read(8'h05, epoch_value);
    expect_status(6'b000_111);

    // read and write registers
    ring_write(8'h07, 32'hA5A5_5A5A);
    ring_read(8'h07, value);
    ring_write(8'h03, 32'h0000_1234);
    ring_read(8'h03, value);
    ring_write(8'h04, 32'h0000_0080);
    ring_read(8'h04, value);
    ring_write(8'h06, 32'h3E12_7E34);
    ring_read(8'h06, value);
    ring_write(8'h06, 32'h0000_0000);

    // bad addresses and writes to read-only registers answer status 3
    ring_write(8'h00, 32'h1);
    ring_write(8'h02, 32'h1);
    ring_write(8'h05, 32'h1);
    ring_write(8'h13, 32'h1);
    ring_read(8'h0A, value);
    ring_read(8'h0F, value);
    ring_read(8'h20, value);
    ring_read(8'hFF, value);
    ring_write(8'h09, 32'h1);

    // a second request while one is in flight is busy
    first  = ring_push(0, 8'h07, '0, 1, 1);
    second = ring_push(0, 8'h00, '0, 0, 0);
    ring_result(first, result);
    ring_result(second, result);
    if (result.timed_out) begin
      fail("no answer to the request behind an access in flight");
    end else begin
      if (result.status != 2'd2) fail($sformatf("request behind an access in flight answered status %0d, expected busy", result.status));
      if (result.rdata != '0) fail($sformatf("busy answer carries data %08h, expected 0", result.rdata));
    end

    // ring reset alone keeps the configuration and the mirroring
    @(posedge ring_clk);
    #(ring_period * 0.3) ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(ring_period * 0.6) ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_read(8'h07, value);
    ring_read(8'h04, value);

    // an access in flight at a ring reset is abandoned
    first = ring_push(1, 8'h07, 32'h600D_F00D, 1);
    repeat (5) @(posedge ring_clk);
    #(ring_period * 0.45) ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(ring_period * 0.2) ring_rst_n = 1'b1;
    ring_result(first, result);
    if (!result.abandoned) fail("access in flight at the ring reset was answered");
    repeat (20) @(posedge ring_clk);
    ring_access(0, 8'h07, '0, 0, status, value);
    if (value != 32'hA5A5_5A5A && value != 32'h600D_F00D) fail($sformatf("SCRATCH reads %08h after the abandoned write", value));
    u_ref.cfg_scratch = value;

    // counters cleared, then exact while quiet
    wait_quiet();
    ring_write(8'h01, 32'h2);
    ring_read(8'h01, value);
    read_counters();
    ring_read(8'h05, value);
    if (value != epoch_value) fail("EPOCH changed with no retrain");
    local_updates(50);
    peer_updates(60, 300);
    wait_quiet();
    read_counters();
    u_ring.pass_permille = 0;
  endtask

  // ==========================================================================
  // Retrain in the middle of a delta
  // ==========================================================================

  task automatic retrain_once(int slices_left, int down_cycles);
    int waited = 0;
    while (u_peer.current_flits.size() != slices_left) begin
      cycles(1);
      waited++;
      if (waited > 3000) begin
        fail("peer never reached the middle of a delta");
        return;
      end
    end
    if (u_ref.rx_expected == u_peer.tx_base) fail("the engine's receiver is not ahead of the acknowledgements at the retrain");
    u_peer.link = 0;
    cycles(down_cycles);
    u_peer.link = 1;
    wait_until_synced();
  endtask

  task automatic run_retrain();
    logic [31:0] epoch_before, value;
    start_run();
    ring_read(8'h05, epoch_before);
    u_peer.junk_when_down = 1;

    // both directions busy when the link drops mid-delta
    for (int i = 0; i < 20; i++) begin
      u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, 10 + i));
      u_qm.capture_queue.push_back(make_update(KIND_CTX_WRITE, $urandom_range(CTX_ENTRIES - 1)));
    end
    cycles(30);
    retrain_once(3, 40);
    wait_quiet();
    ring_read(8'h05, value);
    if (value != epoch_before + 1) fail($sformatf("EPOCH %0d after one retrain, expected %0d", value, epoch_before + 1));

    // the receivers ran ahead of the acknowledgements that the senders saw
    u_peer.ack_latency = 40;
    for (int i = 0; i < 30; i++) begin
      u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, 40 + i));
      u_qm.capture_queue.push_back(make_update(KIND_CTX_WRITE, $urandom_range(CTX_ENTRIES - 1)));
    end
    peer_updates(40, 100);
    cycles(60);
    retrain_once(2, 30);
    u_peer.ack_latency = 2;
    wait_quiet();
    ring_read(8'h05, value);
    if (value != epoch_before + 2) fail($sformatf("EPOCH %0d after two retrains, expected %0d", value, epoch_before + 2));
    read_counters();

    failover_walk();
  endtask

  // ==========================================================================
  // Peer fails in the middle of a resend and of a delta
  // ==========================================================================

  task automatic run_failover();
    update_t     update;
    int          naks, first_beat, waited;
    logic [9:0]  index;
    logic [22:0] key;
    logic [31:0] value;
    start_run();
    ring_write(8'h04, 32'd100);

    // contexts written, posted, confirmed and retired
    peer_updates(500, 120);
    local_updates(80);
    queries(200);
    wait_quiet();

    // in every 32-context group, one context posted and written again, and
    // one left posted
    for (int group = 0; group < CTX_ENTRIES / 32; group++) begin
      index = 10'(32 * group + 7);
      u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, index));
      update = make_update(KIND_CPL_POSTED, index);
      {update.qid, update.cid} = fresh_key();
      u_peer.send_queue.push_back(update);
      u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, index));
      peer_stage[index] = 1;
      index = 10'(32 * group + 21);
      u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, index));
      update = make_update(KIND_CPL_POSTED, index);
      peer_key[index] = fresh_key();
      {update.qid, update.cid} = peer_key[index];
      u_peer.send_queue.push_back(update);
      peer_stage[index] = 2;
    end
    wait_quiet();

    // posted flits and a delta behind a lost flit
    for (int i = 0; i < 6; i++) begin
      index = 10'(200 + i);
      u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, index));
      peer_stage[index] = 1;
    end
    wait_quiet();
    for (int i = 0; i < 3; i++) begin
      index = 10'(200 + 2 * i);
      update = make_update(KIND_CPL_POSTED, index);
      peer_key[index] = fresh_key();
      {update.qid, update.cid} = peer_key[index];
      peer_stage[index] = 2;
      u_peer.send_queue.push_back(update);
      index = 10'(201 + 2 * i);
      update = make_update(KIND_CPL_POSTED, index);
      peer_key[index] = fresh_key();
      {update.qid, update.cid} = peer_key[index];
      peer_stage[index] = 2;
      u_peer.send_queue.push_back(update);
      u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, 220 + i));
    end
    naks = u_peer.nak_seen;
    u_peer.drop_next_data = 1;
    waited = 0;
    while (u_peer.nak_seen == naks && waited < 500) begin
      cycles(1);
      waited++;
    end
    if (u_peer.nak_seen == naks) fail("the lost flit drew no NAK");

    // peer_fail while the peer resends, which stops before slice 3
    if (u_peer.tx_resend == u_peer.tx_next) fail("the peer is not resending at peer_fail");
    u_peer.cut_slice = 3;
    first_beat = u_qm.replay_beats.size();
    failover_walk(0);
    if (u_peer.enabled) fail("the peer never reached the cut");
    if (!u_ref.rx_partial) fail("no partial delta was left at the end of the drain");
    if (u_ref.posted_in_drain == 0) fail("no posted flit arrived after peer_fail");
    if (u_ref.confirmed_skipped == 0) fail("no confirmed context to leave out of the walk");
    reissue_queries(first_beat);
    wait_queries();

    // a local retire after takeover removes the stale log entry
    index = 10'(200);
    key   = {u_ref.ctx_qid[index], u_ref.ctx_cid[index]};
    update = make_update(KIND_CTX_RETIRE, index);
    {update.qid, update.cid} = key;
    u_qm.capture_queue.push_back(update);
    cycles(40);
    u_qm.query_queue.push_back(key);
    wait_queries();
    if (u_ref.log_has(key[22:16], key[15:0])) fail("local retire left the key in the model's log");

    failover_end();
    ring_read(8'h02, value);
    if (value[5:3] != 3'd0) fail($sformatf("fo_state %0d after FAILOVER_END", value[5:3]));
  endtask

  // ==========================================================================
  // Restarting peer during the drain, and mirroring after failover
  // ==========================================================================

  task automatic run_failover_restart();
    int first_beat, waited;
    start_run();
    peer_updates(600, 200);
    peer_updates(300, CTX_ENTRIES);
    local_updates(100);
    wait_quiet();

    // the peer fails, then restarts with a reset SYNC while the engine drains
    u_peer.enabled = 0;
    u_qm.replay_permille = 500;
    first_beat = u_qm.replay_beats.size();
    between_edges(0.4);
    peer_fail = 1'b1;
    cycles(60);
    u_peer.restart();
    u_peer.enabled = 1;
    waited = 0;
    while (!u_ref.walk_finished && waited < 8000) begin
      cycles(1);
      waited++;
    end
    if (!u_ref.walk_finished) fail("walk did not finish after the peer restarted");
    if (u_ref.fo_stop_cycle - u_ref.fo_entry_cycle > 200) fail("the restarting peer's SYNC did not end the drain");
    reissue_queries(first_beat);
    wait_queries();

    // failover ends and the link resynchronizes with the restarted peer
    failover_end();
    between_edges(0.5);
    peer_fail = 1'b0;
    wait_until_synced();
    expect_status(6'b000_111);
    foreach (peer_stage[i]) peer_stage[i] = 0;
    peer_updates(300, 150);
    local_updates(100);
    wait_quiet();

    // a second failover shows the mirror rebuilt from new updates only
    u_qm.replay_permille = 1000;
    first_beat = u_qm.replay_beats.size();
    failover_walk();
    reissue_queries(first_beat);
    wait_queries();
    failover_end();
    peer_comes_back();

    // FAILOVER_END during the drain: no walk starts
    peer_updates(300, 300);
    wait_quiet();
    first_beat = u_qm.replay_beats.size();
    u_peer.enabled = 0;
    between_edges(0.3);
    peer_fail = 1'b1;
    cycles(60);
    failover_end();
    expect_status(6'b000_000, 6'b111_000);
    cycles(300);
    if (u_qm.replay_beats.size() != first_beat) fail("a walk ran after FAILOVER_END in the drain");
    peer_comes_back();

    // FAILOVER_END in the middle of the walk
    peer_updates(300, 300);
    wait_quiet();
    first_beat = u_qm.replay_beats.size();
    u_peer.enabled = 0;
    between_edges(0.3);
    peer_fail = 1'b1;
    waited = 0;
    while (u_qm.replay_beats.size() < first_beat + 40 && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (u_ref.walk_finished) fail("the walk ended before FAILOVER_END");
    failover_end();
    expect_status(6'b000_000, 6'b111_000);
    peer_comes_back();
    local_updates(50);
    peer_updates(50, 300);
    wait_quiet();
  endtask

  task automatic peer_comes_back();
    between_edges(0.5);
    peer_fail = 1'b0;
    u_peer.restart();
    u_peer.enabled = 1;
    wait_until_synced();
  endtask

  // ==========================================================================
  // Filter contention at the paced update limit
  // ==========================================================================

  task automatic run_contention();
    update_t     update;
    logic [22:0] recent [$];
    int          index;
    start_run();
    u_qm.query_permille = 1000;

    // posted and retire flits every 4 cycles, queries every cycle
    for (int k = 0; k < 300; k++) begin
      if (k % 3 != 2) begin
        index = k;
        update = make_update(KIND_CPL_POSTED, index);
        peer_key[index] = fresh_key();
        {update.qid, update.cid} = peer_key[index];
        peer_stage[index] = 2;
        recent.push_back(peer_key[index]);
      end else begin
        index = k - 2;
        update = make_update(KIND_CTX_RETIRE, index);
        {update.qid, update.cid} = peer_key[index];
        retired_keys.push_back(peer_key[index]);
        peer_stage[index] = 0;
      end
      u_peer.send_queue.push_back(update);
    end
    while (u_peer.send_queue.size() > 0 || u_peer.current_flits.size() > 0) begin
      if (u_qm.query_queue.size() < 4) begin
        if ($urandom_range(1) == 0 && recent.size() > 0) u_qm.query_queue.push_back(recent[$urandom_range(recent.size() - 1, recent.size() > 6 ? recent.size() - 6 : 0)]);
        else u_qm.query_queue.push_back(query_key());
      end
      cycles(1);
    end
    wait_quiet();

    if (u_ref.query_stalls == 0) fail("no query was held back by flt_req_ready");

    // no update lost
    for (int k = 0; k < 300; k++) if (peer_stage[k] == 2) u_qm.query_queue.push_back(peer_key[k]);
    foreach (retired_keys[i]) u_qm.query_queue.push_back(retired_keys[i]);
    wait_quiet();
    read_counters();
  endtask

  // ==========================================================================
  // Completion log filled to one live entry per context
  // ==========================================================================

  task automatic run_fill();
    update_t     update;
    int          index;
    logic [31:0] value;
    start_run();
    u_qm.query_permille = 300;

    for (int i = 0; i < CTX_ENTRIES; i++) begin
      update = make_update(KIND_CPL_POSTED, i);
      peer_key[i] = fresh_key();
      {update.qid, update.cid} = peer_key[i];
      peer_stage[i] = 2;
      u_peer.send_queue.push_back(update);
    end
    while (u_peer.send_queue.size() > 0) begin
      if (u_qm.query_queue.size() < 2) u_qm.query_queue.push_back(query_key());
      cycles(1);
    end
    wait_quiet(8000);
    if (u_ref.live_keys != CTX_ENTRIES) fail($sformatf("model holds %0d live keys, expected %0d", u_ref.live_keys, CTX_ENTRIES));
    ring_read(8'h1C, value);
    ring_read(8'h1E, value);

    // paced retire and posted flits keep the log full or one entry short
    for (int k = 0; k < 60; k++) begin
      index = $urandom_range(CTX_ENTRIES - 1);
      update = make_update(KIND_CTX_RETIRE, index);
      {update.qid, update.cid} = peer_key[index];
      retired_keys.push_back(peer_key[index]);
      u_peer.send_queue.push_back(update);
      update = make_update(KIND_CPL_POSTED, index);
      peer_key[index] = fresh_key();
      {update.qid, update.cid} = peer_key[index];
      u_peer.send_queue.push_back(update);
    end
    while (u_peer.send_queue.size() > 0) begin
      if (u_qm.query_queue.size() < 2) u_qm.query_queue.push_back(query_key());
      cycles(1);
    end
    wait_quiet();

    // every live key is a duplicate and no other key is
    for (int i = 0; i < CTX_ENTRIES; i++) u_qm.query_queue.push_back(peer_key[i]);
    foreach (retired_keys[i]) u_qm.query_queue.push_back(retired_keys[i]);
    for (int i = 0; i < 60; i++) u_qm.query_queue.push_back({7'($urandom_range(127)), 16'($urandom)});
    wait_quiet();
    read_counters();
    ring_write(8'h01, 32'h2);
    for (int i = 0; i < 200; i++) u_qm.query_queue.push_back(peer_key[$urandom_range(CTX_ENTRIES - 1)]);
    wait_quiet();
    read_counters();
  endtask

  // ==========================================================================
  // SEC-DED single and double errors through ERR_INJECT
  // ==========================================================================

  task automatic inject(int index, logic [31:0] setting);
    logic [31:0] value;
    ring_write(8'h06, setting);
    ring_read(8'h06, value);
    u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, index));
    wait_quiet();
    ring_read(8'h06, value);
    if (value[31]) fail("ERR_INJECT still armed after a context write");
  endtask

  task automatic run_secded();
    update_t update;
    start_run();
    peer_updates(300, 60);
    wait_quiet();

    inject(100, 32'h8000_0005);
    inject(101, 32'hC0C8_0082);
    inject(102, 32'hC12C_000A);
    inject(103, 32'h8000_007D);
    inject(104, 32'hC1FC_0190);
    inject(105, 32'h8000_0111);
    u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, 105));
    update = make_update(KIND_CPL_POSTED, 101);
    update.cid = 16'hF00D;
    u_peer.send_queue.push_back(update);
    wait_quiet();

    u_qm.replay_permille = 400;
    failover_walk();
    read_counters();
  endtask

  // ==========================================================================
  // Asynchronous resets between edges with traffic on every port
  // ==========================================================================

  task automatic async_core_reset(real assert_fraction, real release_fraction, int hold);
    between_edges(assert_fraction);
    core_rst_n = 1'b0;
    cycles(hold);
    between_edges(release_fraction);
    core_rst_n = 1'b1;
  endtask

  task automatic run_reset_edge();
    real phases [3] = '{0.15, 0.5, 0.85};
    logic [31:0] value;
    int          beats;
    start_run();
    u_ring.pass_permille = 300;
    u_qm.capture_permille = 1000;
    u_qm.query_permille = 1000;

    foreach (phases[p]) begin
      local_updates(120);
      peer_updates(160, 200);
      queries(400);
      for (int i = 0; i < 6; i++) u_ring.push(0, 8'h07, '0, 0, 0);
      cycles(150 + $urandom_range(50));
      async_core_reset(phases[p], 1.0 - phases[p], 6 + p);
      wait_until_synced();
    end
    wait_quiet();

    // ring reset between ring edges with frames passing
    for (int i = 0; i < 4; i++) u_ring.push(0, 8'h00, '0, 1, 0);
    repeat (7) @(posedge ring_clk);
    #(ring_period * 0.3) ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(ring_period * 0.8) ring_rst_n = 1'b1;
    repeat (30) @(posedge ring_clk);
    ring_read(8'h00, value);

    // both resets at once
    local_updates(60);
    peer_updates(80, 200);
    cycles(100);
    between_edges(0.3);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cycles(20);
    between_edges(0.6);
    ring_rst_n = 1'b1;
    cycles(3);
    core_rst_n = 1'b1;
    wait_until_synced();
    wait_quiet();

    // core reset in the middle of a walk with rpl_ready toggling
    peer_updates(200, 200);
    wait_quiet();
    u_qm.replay_permille = 500;
    beats = u_qm.replay_beats.size();
    u_peer.enabled = 0;
    between_edges(0.6);
    peer_fail = 1'b1;
    while (u_qm.replay_beats.size() < beats + 20 && cycle < 50000) cycles(1);
    between_edges(0.35);
    core_rst_n = 1'b0;
    cycles(2);
    peer_fail = 1'b0;
    cycles(6);
    between_edges(0.55);
    core_rst_n = 1'b1;
    u_peer.restart();
    u_peer.enabled = 1;
    wait_until_synced();
    local_updates(60);
    peer_updates(80, 200);
    wait_quiet();
    read_counters();
  endtask

  // ==========================================================================
  // Directed corners of the log, the exchange, the walk flags and the ring
  // ==========================================================================

  task automatic send_completion(logic [3:0] kind, logic [22:0] key, int index);
    update_t update;
    update = make_update(kind, index);
    {update.qid, update.cid} = key;
    u_peer.send_queue.push_back(update);
  endtask

  task automatic send_local_completion(logic [3:0] kind, logic [22:0] key, int index);
    update_t update;
    update = make_update(kind, index);
    {update.qid, update.cid} = key;
    u_qm.capture_queue.push_back(update);
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited = 0;
    while ((u_peer.send_queue.size() > 0 || u_peer.current_flits.size() > 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) fail("peer flits were not sent");
  endtask

  // ---------------------------------------------------------------- log filled to every slot
  // With n address bits a way, keys with one qid and one cid[15:n] take every
  // slot of every way, so group g of them fills way g when inserted in turn.
  // Eight more keys then fill the stash, and relocation keeps displacing
  // them.
  function automatic logic [22:0] slot_key(int group, int low);
    return {7'(group + 1), 16'(((8'h40 + group) << LOG_SET_BITS) | low)};
  endfunction

  task automatic post_slot_keys(output logic [22:0] table_keys [$]);
    table_keys.delete();
    for (int group = 0; group < LOG_WAYS; group++) begin
      for (int low = 0; low < LOG_SETS; low++) begin
        table_keys.push_back(slot_key(group, low));
        send_completion(KIND_CPL_POSTED, slot_key(group, low), (LOG_SETS * group + low) % CTX_ENTRIES);
      end
    end
  endtask

  task automatic directed_log_full();
    logic [22:0] table_keys [$];
    logic [22:0] extra_keys [$];
    logic [22:0] removed [$];
    logic [22:0] every [$];
    logic [31:0] value;
    int          index;

    // every slot taken, stash empty
    post_slot_keys(table_keys);
    wait_sent();
    wait_quiet();
    expect_answers(table_keys, 1, "full log");
    ring_read(8'h1C, value);

    // the stash and the relocation register full as well
    for (int i = 0; i < 8; i++) begin
      extra_keys.push_back({7'd100, 16'(16'h9000 + i)});
      send_completion(KIND_CPL_POSTED, extra_keys[i], 700 + i);
    end
    wait_sent();
    wait_quiet();
    cycles(200);
    u_qm.query_permille = 500;
    every = {table_keys, extra_keys};
    expect_answers(every, 1, "full log and stash");
    expect_answers(extra_keys, 1, "stash keys");
    ring_read(8'h1C, value);
    ring_read(8'h1E, value);
    if (value == 0) fail("no relocation move was counted with the stash full");

    // With seven keys left over, a table key is removed, stored again in
    // its freed slot and removed again.
    send_completion(KIND_CTX_RETIRE, extra_keys[7], 707);
    void'(extra_keys.pop_back());
    wait_sent();
    cycles(40);
    for (int i = 0; i < 24; i++) begin
      index = LOG_SETS * (i % LOG_WAYS) + 10 * i + 3;
      send_completion(KIND_CTX_RETIRE, table_keys[index], index % CTX_ENTRIES);
      wait_sent();
      cycles(10);
      send_completion(KIND_CPL_POSTED, table_keys[index], index % CTX_ENTRIES);
      wait_sent();
      cycles(10);
      send_completion(KIND_CTX_RETIRE, table_keys[index], index % CTX_ENTRIES);
      wait_sent();
      cycles(30);
      removed.push_back(table_keys[index]);
    end
    wait_quiet();
    expect_answers(removed, 0, "removed after a second insert");
    expect_answers(extra_keys, 1, "stash keys after the removals");

    // everything removed
    every = {table_keys, extra_keys};
    foreach (every[i]) send_completion(KIND_CTX_RETIRE, every[i], i % CTX_ENTRIES);
    wait_sent(40000);
    wait_quiet();
    expect_answers(every, 0, "emptied log");
    read_counters();
    u_qm.query_permille = 1000;
  endtask

  // ---------------------------------------------------------------- remove behind a queued insert
  // Queries on every cycle keep updates waiting in the queue, so a retire
  // flit four cycles behind its posted flit can find the insert still queued.
  task automatic directed_cancel();
    logic [22:0] kept [$];
    logic [22:0] cancelled [$];
    u_qm.query_permille = 1000;
    for (int i = 0; i < 40; i++) begin
      kept.push_back({7'd102, 16'(16'hB000 + i)});
      cancelled.push_back({7'd103, 16'(16'hC000 + i)});
      send_completion(KIND_CPL_POSTED, kept[i], 10 + i);
      send_completion(KIND_CPL_POSTED, cancelled[i], 60 + i);
      send_completion(KIND_CTX_RETIRE, cancelled[i], 60 + i);
    end
    while (u_peer.send_queue.size() > 0 || u_peer.current_flits.size() > 0) begin
      if (u_qm.query_queue.size() < 4) u_qm.query_queue.push_back({7'd104, 16'($urandom)});
      cycles(1);
    end
    wait_quiet();
    expect_answers(cancelled, 0, "insert cancelled by its remove");
    expect_answers(kept, 1, "insert ahead of a cancelled one");
    foreach (kept[i]) send_completion(KIND_CTX_RETIRE, kept[i], 10 + i);
    wait_sent();
    wait_quiet();
  endtask

  // ---------------------------------------------------------------- log emptied by a peer reset
  task automatic directed_peer_restart();
    logic [22:0] keys [$];
    int          clears;
    for (int i = 0; i < 24; i++) begin
      keys.push_back({7'd105, 16'(16'hD000 + i)});
      send_completion(KIND_CPL_POSTED, keys[i], 300 + i);
    end
    wait_sent();
    wait_quiet();
    expect_answers(keys, 1, "posted before the peer reset");
    clears = u_ref.log_clears;
    u_peer.restart();
    wait_until_synced();
    if (u_ref.log_clears != clears + 1) fail("the peer's reset SYNC did not mark the mirror invalid");
    expect_answers(keys, 0, "posted before the peer reset, queried after it");
    wait_quiet();
  endtask

  // ---------------------------------------------------------------- retrain while the engine streams
  task automatic directed_retrain_stream();
    int holds;
    holds = u_ref.tx_holds;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 20; i++) u_qm.capture_queue.push_back(make_update(KIND_CTX_WRITE, $urandom_range(CTX_ENTRIES - 1)));
      cycles(30 + 7 * round);
      u_peer.link = 0;
      cycles(12 + round);
      u_peer.link = 1;
      wait_until_synced();
      wait_quiet();
    end
    if (u_ref.tx_holds < holds + 4) fail("a retrain started no exchange in the model");
  endtask

  // ---------------------------------------------------------------- peer reset while the engine streams
  // One-flit updates only, so that the flits sent again from base never
  // start in the middle of a delta at the restarted peer.
  task automatic directed_peer_restart_stream();
    int holds;
    holds = u_ref.tx_holds;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 60; i++) u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, $urandom_range(127)));
      cycles(25 + 5 * round);
      u_ref.peer_restarted();
      u_peer.restart();
      wait_until_synced();
      wait_quiet();
      u_ref.peer_restart_settled();
    end
    if (u_ref.redelivered == 0) fail("no update was sent again to the restarted peer");
    if (u_ref.tx_holds < holds + 4) fail("a peer reset SYNC started no exchange in the model");
  endtask

  // ---------------------------------------------------------------- walk flags of every context
  // Every context is written and every other one posted, in index order,
  // once for each parity, so that both flag values are walked at every
  // index. The sender's next number is made odd before FAILOVER_END, which
  // must restart the exchange at next.
  task automatic directed_context_flags(int posted_parity);
    logic [22:0] keys [$];
    logic [9:0]  next;
    int          syncs, waited;
    foreach (peer_stage[i]) peer_stage[i] = 0;
    for (int i = 0; i < CTX_ENTRIES; i++) u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, i));
    for (int i = posted_parity; i < CTX_ENTRIES; i += 2) begin
      keys.push_back({7'd106, 16'(16'h1000 * posted_parity + i)});
      send_completion(KIND_CPL_POSTED, keys[keys.size() - 1], i);
    end
    wait_sent(40000);
    wait_quiet();
    if (u_ref.pending_contexts() != CTX_ENTRIES) fail($sformatf("%0d contexts pending before the walk", u_ref.pending_contexts()));

    // odd number of data flits sent, all acknowledged
    if (!u_peer.tx_any || u_peer.tx_highest[0] != 1'b0) begin
      u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, 5));
      wait_quiet();
    end
    next = u_peer.tx_highest + 10'd1;
    if (next[0] != 1'b1) fail("the sender's next number is not odd before the failover");

    failover_walk();

    // in failover, capture discards every update but CTX_RETIRE
    send_local_completion(KIND_CPL_POSTED, keys[40], posted_parity + 80);
    send_local_completion(KIND_CPL_CONFIRM, keys[41], posted_parity + 82);
    u_qm.capture_queue.push_back(make_update(KIND_CTX_WRITE, posted_parity + 84));
    cycles(40);
    expect_answers(keys[40:41], 1, "posted key after a local update that is not a retire");
    syncs = u_peer.dut_syncs;
    failover_end();
    expect_answers(keys[0:31], 0, "posted before FAILOVER_END, queried after it");
    waited = 0;
    while (u_peer.dut_syncs == syncs && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (u_peer.dut_syncs == syncs) begin
      fail("no SYNC after FAILOVER_END");
    end else begin
      if (!u_peer.dut_sync_reset) fail("SYNC after FAILOVER_END without the reset flag");
      if (u_peer.dut_sync_seq != next) fail($sformatf("SYNC after FAILOVER_END carries seq %0d, expected next %0d", u_peer.dut_sync_seq, next));
    end
    peer_comes_back();
    wait_quiet();
  endtask

  // ---------------------------------------------------------------- ring reset release and registers
  logic [31:0] register_patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};

  task automatic directed_ring_release();
    logic [31:0] value;
    @(posedge ring_clk);
    #(ring_period * 0.3) ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    u_ring.release_frame = 1;
    #(ring_period * 0.4) ring_rst_n = 1'b1;
    u_ring.start_passing();
    repeat (30) @(posedge ring_clk);
    if (u_ring.release_frames_sent != 1) fail("the frame at the ring reset release was not sent");
    ring_read(8'h00, value);

    // responses addressed to this node pass as well
    u_ring.start_passing({4'd1, 2'd2, 2'd0, 8'hEE});
    u_ring.start_passing({4'd1, 2'd3, 2'd3, 8'hED});
    repeat (30) @(posedge ring_clk);

    // every bit of the read-write registers
    foreach (register_patterns[i]) begin
      ring_write(8'h03, register_patterns[i]);
      ring_read(8'h03, value);
      ring_write(8'h04, register_patterns[i]);
      ring_read(8'h04, value);
      ring_write(8'h07, register_patterns[i]);
      ring_read(8'h07, value);
      ring_write(8'h06, register_patterns[i] & 32'h7FFF_FFFF);
      ring_read(8'h06, value);
    end
    ring_write(8'h03, 32'd1024);
    ring_write(8'h04, 32'd256);
    ring_write(8'h06, 32'd0);
  endtask

  // ---------------------------------------------------------------- core reset empties the walk
  task automatic directed_core_reset_walk();
    for (int i = 0; i < CTX_ENTRIES; i++) u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, i));
    wait_sent(40000);
    wait_quiet();
    between_edges(0.45);
    core_rst_n = 1'b0;
    cycles(40);
    between_edges(0.7);
    core_rst_n = 1'b1;
    wait_until_synced();
    if (u_ref.pending_contexts() != 0) fail("the model kept contexts over a core reset");
    failover_walk();
  endtask

  task automatic run_directed();
    start_run();
    directed_ring_release();
    directed_log_full();
    directed_cancel();
    directed_peer_restart();
    directed_retrain_stream();
    directed_peer_restart_stream();
    directed_context_flags(1);
    directed_context_flags(0);
    directed_core_reset_walk();
  endtask
