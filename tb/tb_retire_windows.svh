// ============================================================================
// tb_retire_windows.svh : CTX_RETIRE at failover start and end
// ============================================================================

  // ==========================================================================
  // Retire flits and reset SYNCs on ltx
  // ==========================================================================

  typedef struct {
    longint      stamp;
    logic [9:0]  index;
    logic [22:0] key;
  } retire_flit_t;

  retire_flit_t retire_flits [$];
  longint       reset_sync_stamps [$];

  always @(posedge core_clk) begin
    if (ltx_valid === 1'b1 && ltx_ready === 1'b1 && flit_crc_good(ltx_flit)) begin
      if (ltx_flit[85:82] == FLIT_CTX_RETIRE) retire_flits.push_back('{cycle, ltx_flit[9:0], {ltx_flit[16:10], ltx_flit[32:17]}});
      if (ltx_flit[85:82] == FLIT_SYNC && ltx_flit[4]) reset_sync_stamps.push_back(cycle);
    end
  end

  function automatic int retire_flits_of(int from, logic [22:0] key);
    int total = 0;
    for (int i = from; i < retire_flits.size(); i++) total += int'(retire_flits[i].key == key);
    return total;
  endfunction

  // Edge at which capture took the first CTX_RETIRE beat of key after start,
  // or -1
  function automatic longint retire_taken(longint start, logic [22:0] key);
    foreach (cap_notes[i]) begin
      if (cap_notes[i].stamp > start && cap_notes[i].beat[3:0] == KIND_CTX_RETIRE &&
          {cap_notes[i].beat[22:16], cap_notes[i].beat[47:32]} == key) return cap_notes[i].stamp;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Peer records that the walk must re-issue
  // ==========================================================================

  logic [479:0] window_data [int];
  bit           window_posted [int];
  logic [22:0]  window_key [int];
  logic [63:0]  window_qp [int];
  logic [255:0] window_rsv [int];

  function automatic void window_forget();
    window_data.delete();
    window_posted.delete();
    window_key.delete();
    window_qp.delete();
    window_rsv.delete();
  endfunction

  task automatic window_write(int index);
    update_t update;
    update = make_update(KIND_CTX_WRITE, index);
    u_peer.send_queue.push_back(update);
    window_data[index]   = update.data;
    window_posted[index] = 0;
  endtask

  task automatic window_post(int index);
    window_key[index] = fresh_key();
    send_completion(KIND_CPL_POSTED, window_key[index], index);
    window_posted[index] = 1;
  endtask

  // A confirmed or retired context is never re-issued
  task automatic window_close(int index, logic [3:0] kind);
    send_completion(kind, window_key[index], index);
    window_data.delete(index);
    window_posted.delete(index);
  endtask

  task automatic window_record(logic [3:0] kind, int index);
    update_t update;
    update = make_update(kind, index);
    u_peer.send_queue.push_back(update);
    if (kind == KIND_QP_WRITE) window_qp[index] = update.data[63:0];
    else window_rsv[index] = update.data[255:0];
  endtask

  int window_set [$]   = '{40, 41, 300, 301, 555, 700, LAST_CONTEXT};
  int window_local [$] = '{40, 300, 700};

  // Ten pending contexts of group 0 hold the search while rpl_ready is low,
  // so a retire applied as late as the start of the walk still beats the
  // search to the later groups.
  task automatic window_peer_contexts();
    window_forget();
    for (int index = 0; index < 10; index++) window_write(index);
    foreach (window_set[i]) window_write(window_set[i]);
    foreach (window_set[i]) if (window_set[i] != 700) window_post(window_set[i]);
    window_close(41, KIND_CPL_CONFIRM);
    window_close(301, KIND_CTX_RETIRE);
    wait_sent();
    wait_quiet();
  endtask

  // The END beat is the only all-zero beat of a walk
  task automatic wait_end_beat(int first_beat, string what);
    int waited = 0;
    forever begin
      for (int i = first_beat; i < u_qm.replay_beats.size(); i++) if (u_qm.replay_beats[i] == '0) return;
      if (waited++ > 8000) break;
      cycles(1);
    end
    fail($sformatf("%s: no END beat", what));
  endtask

  // Every valid, unconfirmed peer context appears once, with its own data
  // and with unconfirmed equal to its posted flag, and so does every written
  // pointer and reservation record. Nothing else appears.
  task automatic check_window_walk(int first_beat, string what);
    logic [255:0] beat, next;
    logic [479:0] data;
    int           index, position, missing;
    int           seen [int];
    int           seen_qp [int];
    int           seen_rsv [int];
    position = first_beat;
    while (position < u_qm.replay_beats.size()) begin
      beat = u_qm.replay_beats[position];
      next = position + 1 < u_qm.replay_beats.size() ? u_qm.replay_beats[position + 1] : '0;
      case (beat[3:0])
        REC_CONTEXT: begin
          index = int'(beat[15:6]);
          data  = {next[255:16], beat[255:16]};
          if (seen.exists(index)) begin
            fail($sformatf("%s: context %0d re-issued twice", what, index));
          end else if (!window_data.exists(index)) begin
            fail($sformatf("%s: context %0d re-issued, but the peer never left it valid and unconfirmed", what, index));
          end else begin
            if (data !== window_data[index]) fail($sformatf("%s: context %0d re-issued with data that the peer never wrote", what, index));
            if (beat[4] !== window_posted[index]) fail($sformatf("%s: context %0d re-issued with unconfirmed %b, posted %b", what, index, beat[4], window_posted[index]));
          end
          seen[index] = 1;
          position += 2;
        end
        REC_QP: begin
          index = int'(beat[12:6]);
          if (!window_qp.exists(index) || seen_qp.exists(index)) fail($sformatf("%s: pointer record %0d sent, but the peer wrote it %0d times", what, index, int'(window_qp.exists(index))));
          else if (beat[255:192] !== window_qp[index]) fail($sformatf("%s: pointer record %0d sent with data that the peer never wrote", what, index));
          seen_qp[index] = 1;
          position += 1;
        end
        REC_RESERVATION: begin
          index = int'(beat[11:6]);
          if (!window_rsv.exists(index) || seen_rsv.exists(index)) fail($sformatf("%s: reservation %0d sent, but the peer wrote it %0d times", what, index, int'(window_rsv.exists(index))));
          else if ({next[255:128], beat[255:128]} !== window_rsv[index]) fail($sformatf("%s: reservation %0d sent with data that the peer never wrote", what, index));
          seen_rsv[index] = 1;
          position += 2;
        end
        default: position += 1;
      endcase
    end
    missing = 0;
    foreach (window_data[i]) begin
      if (!seen.exists(i)) begin
        fail($sformatf("%s: valid, unconfirmed peer context %0d was not re-issued", what, i));
        missing++;
      end
    end
    foreach (window_qp[i]) if (!seen_qp.exists(i)) fail($sformatf("%s: written pointer record %0d was not sent", what, i));
    foreach (window_rsv[i]) if (!seen_rsv.exists(i)) fail($sformatf("%s: written reservation %0d was not sent", what, i));
    $display("run %s: %s, %0d contexts re-issued, %0d missing", test, what, seen.size(), missing);
  endtask

  // ==========================================================================
  // Failover start
  // ==========================================================================

  // The local controller retires three of its own contexts, whose indexes
  // the peer's contexts also use, while its sender cannot send: the link is
  // down, or ltx_ready is low behind a context delta that fills the sender.
  // Capture takes every beat before peer_fail rises. The retire of context
  // 40 carries the peer's key of context 40, so that a retire applied to the
  // log would also show in its answer.
  task automatic window_start(bit link_down);
    update_t     retires [$];
    logic [22:0] keys [$];
    longint      start;
    int          first_beat, waited, taken;
    string       what;
    what = link_down ? "local retires held with the link down" : "local retires held behind ltx_ready";
    window_peer_contexts();

    foreach (window_local[i]) retires.push_back(make_update(KIND_CTX_RETIRE, window_local[i]));
    {retires[0].qid, retires[0].cid} = window_key[40];
    {retires[1].qid, retires[1].cid} = fresh_key();
    {retires[2].qid, retires[2].cid} = fresh_key();

    first_beat = u_qm.replay_beats.size();
    u_qm.replay_permille = 0;
    start = cycle;
    if (link_down) begin
      u_peer.link = 0;
      cycles(12);
    end else begin
      u_peer.ready_permille = 0;
      cycles(4);
      u_qm.capture_queue.push_back(make_update(KIND_CTX_WRITE, 12));
    end
    foreach (retires[i]) u_qm.capture_queue.push_back(retires[i]);
    cycles(30);

    taken = 0;
    foreach (retires[i]) taken += int'(retire_taken(start, {retires[i].qid, retires[i].cid}) >= 0);
    if (taken != retires.size()) fail($sformatf("%s: %0d of %0d retires taken before peer_fail", what, taken, retires.size()));
    foreach (retires[i]) begin
      if (retire_flits_of(0, {retires[i].qid, retires[i].cid}) != 0) fail($sformatf("%s: retire of context %0d was sent before peer_fail", what, retires[i].index));
    end

    u_peer.enabled = 0;
    between_edges(0.6);
    peer_fail = 1'b1;
    cycles(4);
    u_peer.ready_permille = 1000;
    waited = 0;
    while (rpl_valid !== 1'b1 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    cycles(40);
    u_qm.replay_permille = 1000;
    wait_end_beat(first_beat, what);

    check_window_walk(first_beat, what);
    foreach (window_posted[i]) if (window_posted[i]) keys.push_back(window_key[i]);
    expect_answers(keys, 1, $sformatf("%s, peer keys after the walk", what));

    if (link_down) begin
      u_peer.link = 1;
      cycles(10);
    end
    failover_end();
    peer_comes_back();
    wait_quiet();

    // dropped, not sent after the exchange
    foreach (retires[i]) begin
      if (retire_flits_of(0, {retires[i].qid, retires[i].cid}) != 0) fail($sformatf("%s: retire of context %0d was sent after FAILOVER_END", what, retires[i].index));
    end
  endtask

  // ==========================================================================
  // Failover end
  // ==========================================================================

  // Three taken-over contexts are retired in the drain, where capture holds
  // the first retire at its head. FAILOVER_END is written with all three
  // held. None may reach the peer, and none of their keys may answer
  // duplicate afterwards.
  task automatic window_end_drain();
    logic [22:0] keys [$];
    longint      start;
    int          from, taken;
    posted_contexts(200, 3, keys);
    u_peer.enabled = 0;
    between_edges(0.6);
    peer_fail = 1'b1;
    cycles(30);

    start = cycle;
    foreach (keys[i]) send_local_completion(KIND_CTX_RETIRE, keys[i], 200 + i);
    cycles(20);
    taken = 0;
    foreach (keys[i]) taken += int'(retire_taken(start, keys[i]) >= 0);
    if (taken != keys.size()) fail($sformatf("held in the drain: %0d of %0d retires taken", taken, keys.size()));
    expect_status(6'b001_000, 6'b111_000);

    from = retire_flits.size();
    failover_end();
    peer_comes_back();
    wait_quiet();
    cycles(200);
    foreach (keys[i]) begin
      if (retire_flits_of(from, keys[i]) != 0) begin
        fail($sformatf("taken-over context %0d: its retire, held in the drain at FAILOVER_END, was sent to the peer", 200 + i));
      end
    end
    expect_answers(keys, 0, "held in the drain at FAILOVER_END");
  endtask

  // After the walk, retires of taken-over contexts stream into capture,
  // between discarded QP_WRITE beats, until the FAILOVER_END write is
  // answered. Retires leave capture only every four cycles, so capture is
  // full when failover ends. Failover has ended by the first SYNC with the
  // reset flag on ltx, so a retire beat taken WINDOW_END_MARGIN or more edges
  // ahead of that SYNC was taken in failover and must never be sent. Later
  // beats may be local retires, which the model checks.
  localparam int WINDOW_END_MARGIN = 6;

  task automatic window_end_stream();
    logic [22:0] keys [$];
    logic [22:0] held [$];
    longint      start, stamp, marker;
    int          from, flits_from, late;
    posted_contexts(320, 24, keys);
    failover_walk();

    u_ref.end_capture_ok = 1;
    u_ref.failover_end_request();
    start      = cycle;
    flits_from = retire_flits.size();
    from       = reset_sync_stamps.size();
    foreach (keys[i]) begin
      send_local_completion(KIND_CTX_RETIRE, keys[i], 320 + i);
      u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, 40 + i % 40));
    end
    cycles(12);
    ring_write(8'h01, 32'h1);
    if (u_qm.capture_queue.size() == 0) fail("held at the end of the walk: the retire stream ended before the FAILOVER_END response");
    cycles(20);
    u_ref.end_capture_ok = 0;
    peer_comes_back();
    wait_quiet();
    cycles(200);

    if (reset_sync_stamps.size() <= from) begin
      fail("held at the end of the walk: no SYNC with the reset flag after FAILOVER_END");
      return;
    end
    marker = reset_sync_stamps[from];
    late   = 0;
    foreach (keys[i]) begin
      stamp = retire_taken(start, keys[i]);
      if (stamp < 0 || stamp > marker - WINDOW_END_MARGIN) continue;
      held.push_back(keys[i]);
      late += int'(stamp > marker - 20);
      if (retire_flits_of(flits_from, keys[i]) != 0) begin
        fail($sformatf("taken-over context %0d: its retire, taken %0d edges ahead of the first reset SYNC, was sent to the peer", 320 + i, marker - stamp));
      end
    end
    $display("run %s: %0d retires taken in failover, %0d of them in the last 20 edges", test, held.size(), late);
    if (late == 0) fail("held at the end of the walk: no retire was taken close to the end of failover");
    expect_answers(held, 0, "taken in failover, streamed at FAILOVER_END");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_retire_windows();
    start_run();
    ring_write(8'h04, 32'd1000);
    window_start(1);
    start_run();
    window_start(0);
    start_run();
    ring_write(8'h04, 32'd1000);
    window_end_drain();
    start_run();
    window_end_stream();
  endtask
