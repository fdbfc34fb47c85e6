// ============================================================================
// tb_owner_tests.svh : owner field of completion beats and REVISION
// ============================================================================

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic update_t owned_update(logic [3:0] kind, logic [22:0] key, int index, logic [1:0] owner);
    update_t update;
    update = make_update(kind, index);
    {update.qid, update.cid} = key;
    update.owner = owner;
    return update;
  endfunction

  // CPL_POSTED, CTX_RETIRE and CPL_CONFIRM flits of key taken on ltx after
  // edge from
  function automatic int completion_flits(longint from, logic [22:0] key);
    int total = 0;
    foreach (ltx_notes[i]) begin
      total += int'(ltx_notes[i].stamp > from && ltx_notes[i].key == key &&
                    ltx_notes[i].kind >= FLIT_CPL_POSTED && ltx_notes[i].kind <= FLIT_CPL_CONFIRM);
    end
    return total;
  endfunction

  task automatic read_update_errors(output logic [31:0] value);
    ring_read(8'h19, value);
  endtask

  // The walk runs with rpl_ready low until 40 cycles after its first beat,
  // so that retires applied up to its start beat the search to later groups.
  task automatic held_walk(int first_beat, string what);
    int waited = 0;
    while (rpl_valid !== 1'b1 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    cycles(40);
    u_qm.replay_permille = 1000;
    wait_end_beat(first_beat, what);
  endtask

  task automatic expect_window_keys(string what);
    logic [22:0] keys [$];
    foreach (window_posted[i]) if (window_posted[i]) keys.push_back(window_key[i]);
    expect_answers(keys, 1, what);
  endtask

  // ==========================================================================
  // Retires with the owner named at the peer_fail edge
  // ==========================================================================

  // Edge of each retire's beat, counted from edge n
  task automatic edge_offsets(longint start, update_t retires [$], string what, output int offsets [$]);
    longint stamp;
    offsets.delete();
    foreach (retires[i]) begin
      stamp = retire_taken(start, {retires[i].qid, retires[i].cid});
      if (stamp < 0) fail($sformatf("%s: retire of context %0d was not taken", what, retires[i].index));
      offsets.push_back(int'(stamp - peer_fail_edge));
    end
  endtask

  // ---------------------------------------------------------------- own
  // The queue manager sees peer_fail rise in the same cycle as the engine,
  // so an own retire that it drives in that cycle is taken at edge n. Own
  // retires of valid peer context indexes, each with the peer's key, are
  // taken at edges n - 1 to n + 2. An owner named own is never applied, so
  // the walk holds every valid peer context and every peer key still
  // answers duplicate. Release 1.1 applies the ones taken from edge n on.
  task automatic edge_own();
    update_t retires [$];
    int      indexes [4] = '{300, 40, 555, LAST_CONTEXT};
    int      offsets [$];
    int      first_beat;
    longint  start;
    string   what;
    what = "own retires at the peer_fail edge";
    window_peer_contexts();
    foreach (indexes[i]) retires.push_back(owned_update(KIND_CTX_RETIRE, window_key[indexes[i]], indexes[i], OWNER_OWN));

    first_beat = u_qm.replay_beats.size();
    u_qm.replay_permille = 0;
    u_peer.enabled = 0;
    start = cycle;

    // Beats pushed between edges are taken from two edges later, and
    // peer_fail set between edges is sampled at the next edge, so the first
    // beat is taken at edge n - 1. A write made as the task wakes on an edge
    // is sampled at that same edge by one simulator and at the next by
    // another, so none is made there.
    between_edges(0.5);
    foreach (retires[i]) u_qm.capture_queue.push_back(retires[i]);
    cycles(1);
    between_edges(0.6);
    peer_fail = 1'b1;
    cycles(8);
    edge_offsets(start, retires, what, offsets);
    foreach (offsets[i]) begin
      if (offsets[i] != i - 1) fail($sformatf("%s: retire of context %0d taken at edge %s, meant for edge %s", what, indexes[i],
                                              edge_text(offsets[i]), edge_text(i - 1)));
    end

    held_walk(first_beat, what);
    check_window_walk(first_beat, what);
    expect_window_keys($sformatf("%s, peer keys after the walk", what));
    failover_end();
    peer_comes_back();
    wait_quiet();

    // taken in failover, so never sent
    for (int i = 1; i < retires.size(); i++) begin
      if (retire_flits_of(0, {retires[i].qid, retires[i].cid}) != 0) begin
        fail($sformatf("%s: own retire of context %0d, taken at edge %s, was sent", what, indexes[i], edge_text(offsets[i])));
      end
    end
  endtask

  // ---------------------------------------------------------------- taken over
  // With the link down, two QP_WRITE beats wait at the head of capture, and
  // retires with owner 2 of valid peer contexts are taken behind them from
  // edge n - 1 on. One taken before edge n is still held when failover
  // starts and is never applied. One taken at edge n or later is applied
  // before the walk starts, so its context is left out and its key answers
  // not duplicate. None reaches the peer.
  task automatic edge_taken();
    update_t retires [$];
    int      indexes [3] = '{300, 555, LAST_CONTEXT};
    int      offsets [$];
    int      first_beat, early, late;
    longint  start;
    string   what;
    what = "taken-over retires at the peer_fail edge";
    window_peer_contexts();
    foreach (indexes[i]) retires.push_back(owned_update(KIND_CTX_RETIRE, window_key[indexes[i]], indexes[i], OWNER_TAKEN));

    first_beat = u_qm.replay_beats.size();
    u_qm.replay_permille = 0;
    u_peer.link = 0;
    cycles(12);
    u_peer.enabled = 0;
    u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, 3));
    u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, 4));
    cycles(10);
    start = cycle;
    between_edges(0.5);
    foreach (retires[i]) u_qm.capture_queue.push_back(retires[i]);
    cycles(1);
    between_edges(0.6);
    peer_fail = 1'b1;
    cycles(12);
    edge_offsets(start, retires, what, offsets);

    early = 0;
    late  = 0;
    foreach (offsets[i]) begin
      if (offsets[i] < 0) begin
        early++;
      end else begin
        late++;
        window_data.delete(indexes[i]);
        window_posted.delete(indexes[i]);
      end
    end
    $display("run %s: %s taken at edges %s, %s and %s", test, what, edge_text(offsets[0]), edge_text(offsets[1]), edge_text(offsets[2]));
    if (early == 0 || late == 0) fail($sformatf("%s: %0d retires taken before edge n and %0d at edge n or later, expected some of each", what, early, late));
    held_walk(first_beat, what);
    check_window_walk(first_beat, what);
    foreach (offsets[i]) begin
      expect_answers('{window_key[indexes[i]]}, offsets[i] < 0, $sformatf("%s, retire taken at edge %s", what, edge_text(offsets[i])));
    end

    u_peer.link = 1;
    cycles(10);
    failover_end();
    peer_comes_back();
    wait_quiet();
    foreach (retires[i]) begin
      if (retire_flits_of(0, {retires[i].qid, retires[i].cid}) != 0) begin
        fail($sformatf("%s: retire of context %0d, taken at edge %s, was sent", what, indexes[i], edge_text(offsets[i])));
      end
    end
  endtask

  task automatic run_owner_edge();
    start_run();
    edge_own();
    start_run();
    edge_taken();
  endtask

  // ==========================================================================
  // Owner named in NORMAL and in failover
  // ==========================================================================

  // ---------------------------------------------------------------- NORMAL
  // Completions of unnamed and own contexts reach the peer in the order
  // taken, between QP_WRITE beats. Those of taken-over contexts, with owner
  // 2 or 3, are dropped without an update error.
  task automatic owner_normal();
    logic [22:0] sent_keys [$];
    logic [22:0] dropped_keys [$];
    logic [31:0] errors_before, errors_after;
    logic [3:0]  kinds [3] = '{KIND_CPL_POSTED, KIND_CPL_CONFIRM, KIND_CTX_RETIRE};
    longint      start;
    read_update_errors(errors_before);
    start = cycle;
    for (int i = 0; i < 12; i++) begin
      sent_keys.push_back(fresh_key());
      dropped_keys.push_back(fresh_key());
      foreach (kinds[k]) begin
        u_qm.capture_queue.push_back(owned_update(kinds[k], sent_keys[i], 100 + i, i % 2 ? OWNER_OWN : OWNER_NONE));
        u_qm.capture_queue.push_back(owned_update(kinds[k], dropped_keys[i], 100 + i, i % 2 ? 2'd3 : OWNER_TAKEN));
      end
      u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, i));
    end
    wait_quiet();
    foreach (sent_keys[i]) begin
      if (completion_flits(start, sent_keys[i]) != 3) begin
        fail($sformatf("owner %0d in NORMAL: %0d of 3 completion flits of context %0d sent", i % 2, completion_flits(start, sent_keys[i]), 100 + i));
      end
      if (completion_flits(start, dropped_keys[i]) != 0) begin
        fail($sformatf("owner %0d in NORMAL: %0d completion flits of context %0d sent", i % 2 ? 3 : 2, completion_flits(start, dropped_keys[i]), 100 + i));
      end
    end
    read_update_errors(errors_after);
    if (errors_after != errors_before) fail($sformatf("owner named in NORMAL: COUNT[9] went from %0d to %0d", errors_before, errors_after));
  endtask

  // ---------------------------------------------------------------- failover
  // In the drain the queue manager presents an own retire and an own
  // CPL_CONFIRM of valid peer context indexes, CPL_POSTED beats of the
  // unposted contexts 700 (own) and 0 (owner 2), a CPL_CONFIRM of the last
  // context with owner 3, and taken-over retires of contexts 555 (owner 3)
  // and 300 (owner 2). Only the two taken-over retires are applied, before
  // the walk starts.
  task automatic owner_failover();
    update_t     beats [$];
    logic [22:0] fresh [$];
    logic [22:0] gone [$];
    logic [31:0] errors_before, errors_after;
    int          first_beat;
    longint      start;
    string       what;
    what = "owner named in failover";
    window_peer_contexts();
    read_update_errors(errors_before);
    fresh.push_back(fresh_key());
    fresh.push_back(fresh_key());
    beats.push_back(owned_update(KIND_CTX_RETIRE, window_key[40], 40, OWNER_OWN));
    beats.push_back(owned_update(KIND_CPL_CONFIRM, window_key[40], 40, OWNER_OWN));
    beats.push_back(owned_update(KIND_CPL_POSTED, fresh[0], 700, OWNER_OWN));
    beats.push_back(owned_update(KIND_CPL_POSTED, fresh[1], 0, OWNER_TAKEN));
    beats.push_back(owned_update(KIND_CPL_CONFIRM, window_key[LAST_CONTEXT], LAST_CONTEXT, 2'd3));
    beats.push_back(owned_update(KIND_CTX_RETIRE, window_key[555], 555, 2'd3));
    beats.push_back(owned_update(KIND_CTX_RETIRE, window_key[300], 300, OWNER_TAKEN));

    first_beat = u_qm.replay_beats.size();
    u_qm.replay_permille = 0;
    u_peer.enabled = 0;
    between_edges(0.6);
    peer_fail = 1'b1;
    cycles(20);
    start = cycle;
    foreach (beats[i]) u_qm.capture_queue.push_back(beats[i]);
    cycles(20);
    expect_status(6'b001_000, 6'b111_000);

    gone.push_back(window_key[555]);
    gone.push_back(window_key[300]);
    window_data.delete(555);
    window_posted.delete(555);
    window_data.delete(300);
    window_posted.delete(300);
    window_key.delete(555);
    window_key.delete(300);
    held_walk(first_beat, what);
    check_window_walk(first_beat, what);
    expect_window_keys($sformatf("%s, peer keys after the walk", what));
    expect_answers(gone, 0, $sformatf("%s, retired with owner 2 and 3", what));
    expect_answers(fresh, 0, $sformatf("%s, CPL_POSTED with owner 1 and 2", what));

    failover_end();
    peer_comes_back();
    wait_quiet();
    foreach (beats[i]) begin
      if (completion_flits(start, {beats[i].qid, beats[i].cid}) != 0) begin
        fail($sformatf("%s: %s, taken in failover, was sent", what, update_text(beats[i])));
      end
    end
    read_update_errors(errors_after);
    if (errors_after != errors_before) fail($sformatf("%s: COUNT[9] went from %0d to %0d", what, errors_before, errors_after));
  endtask

  task automatic run_owner_field();
    start_run();
    owner_normal();
    owner_failover();
    owner_normal();
    read_counters();
  endtask

  // ==========================================================================
  // Taken-over commands after FAILOVER_END
  // ==========================================================================

  // Retires of taken-over contexts, with owner 2 or 3 and each followed by a
  // CPL_CONFIRM with owner 2, stream into capture from the end of the walk
  // until after the FAILOVER_END response, with an own retire after every
  // third pair. Retires leave capture only every four cycles in the walk, so
  // capture is full when failover ends and the last beats are taken after
  // it. Then, with the peer back, commands taken over in that failover
  // complete: CPL_POSTED, CPL_CONFIRM and CTX_RETIRE with owner 2 or 3,
  // between unnamed updates. No update of a taken-over context may reach the
  // peer and COUNT[9] must not move, while an own retire taken after the end
  // is sent. The queue manager's duty forbids the taken-over beats once
  // FAILOVER_END is written, so the run sets it aside to show the engine's
  // own handling.
  task automatic run_owner_after_end();
    logic [22:0] streamed [$];
    logic [22:0] own [$];
    logic [22:0] completed [$];
    logic [31:0] errors_before, errors_after;
    logic [3:0]  kinds [3] = '{KIND_CPL_POSTED, KIND_CPL_CONFIRM, KIND_CTX_RETIRE};
    longint      start, marker, stamp;
    int          from, late;
    string       what;
    what = "taken over, completed after FAILOVER_END";
    start_run();
    posted_contexts(320, 24, streamed);
    posted_contexts(400, 6, completed);
    read_update_errors(errors_before);
    failover_walk();
    u_qm.keep_duty = 0;

    // streamed through the write
    u_ref.end_capture_ok = 1;
    u_ref.failover_end_request();
    start = cycle;
    from  = reset_sync_stamps.size();
    foreach (streamed[i]) begin
      u_qm.capture_queue.push_back(owned_update(KIND_CTX_RETIRE, streamed[i], 320 + i, i % 3 == 2 ? 2'd3 : OWNER_TAKEN));
      u_qm.capture_queue.push_back(owned_update(KIND_CPL_CONFIRM, streamed[i], 320 + i, OWNER_TAKEN));
      if (i % 3 == 0) begin
        own.push_back(fresh_key());
        u_qm.capture_queue.push_back(owned_update(KIND_CTX_RETIRE, own[own.size() - 1], 600 + i, OWNER_OWN));
      end
    end
    cycles(12);
    ring_write(8'h01, 32'h1);
    u_qm.end_written();
    cycles(20);
    u_ref.end_capture_ok = 0;
    peer_comes_back();
    wait_quiet();

    // completed with the peer back
    foreach (completed[i]) begin
      foreach (kinds[k]) begin
        u_qm.capture_queue.push_back(owned_update(kinds[k], completed[i], 400 + i, i % 2 ? 2'd3 : OWNER_TAKEN));
        u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, 8 * i + k));
      end
      send_local_completion(KIND_CPL_POSTED, fresh_key(), 500 + i);
    end
    wait_quiet();
    cycles(200);

    if (reset_sync_stamps.size() <= from) begin
      fail($sformatf("%s: no SYNC with the reset flag after FAILOVER_END", what));
      return;
    end
    marker = reset_sync_stamps[from];
    late   = 0;
    foreach (streamed[i]) begin
      stamp = retire_taken(start, streamed[i]);
      late += int'(stamp > marker);
      if (completion_flits(start, streamed[i]) != 0) begin
        fail($sformatf("%s: %0d completion flits of context %0d reached the peer, its retire taken at cycle %0d and the first reset SYNC at %0d",
                       what, completion_flits(start, streamed[i]), 320 + i, stamp, marker));
      end
    end
    foreach (completed[i]) begin
      if (completion_flits(start, completed[i]) != 0) begin
        fail($sformatf("%s: %0d completion flits of context %0d reached the peer", what, completion_flits(start, completed[i]), 400 + i));
      end
    end
    $display("run %s: %0d of %0d streamed retires taken after the first reset SYNC", test, late, streamed.size());
    if (late == 0) fail($sformatf("%s: no streamed retire was taken after failover ended", what));
    late = 0;
    foreach (own[i]) begin
      stamp = retire_taken(start, own[i]);
      if (stamp <= marker) continue;
      late++;
      if (retires_sent(start, own[i]) != 1) fail($sformatf("%s: own retire taken at cycle %0d, after the first reset SYNC, was sent %0d times", what, stamp, retires_sent(start, own[i])));
    end
    if (late == 0) fail($sformatf("%s: no own retire was taken after failover ended", what));
    read_update_errors(errors_after);
    if (errors_after != errors_before) fail($sformatf("%s: COUNT[9] went from %0d to %0d", what, errors_before, errors_after));
    read_counters();
  endtask

  // ==========================================================================
  // peer_fail again with a taken-over retire outstanding
  // ==========================================================================

  // The local controller takes over every posted peer command in the first
  // failover and retires those of contexts 40 and 300 in the walk. The
  // retire of context 555 is still outstanding at the queue manager when it
  // writes FAILOVER_END. The restarted peer writes its contexts again, 555
  // with a new key, and fails a second time. Only then does the host consume
  // the old completion. The queue manager withholds that retire, so the
  // second walk holds every valid peer context.
  //
  // With broken set the queue manager presents it in the second drain. The
  // engine then takes it as a retire of the new failover and clears the
  // peer's new context 555, so this run is expected to fail with that
  // context missing from the walk. It shows why the duty stays, and it is
  // not a run of the bench list.
  task automatic run_owner_refail(bit broken);
    update_t outstanding;
    int      first_beat, withheld;
    string   what;
    what = "first failover";
    start_run();
    window_peer_contexts();
    first_beat = u_qm.replay_beats.size();
    failover_walk();
    check_window_walk(first_beat, what);
    foreach (window_posted[i]) if (window_posted[i]) u_qm.take_over(window_key[i]);
    u_qm.capture_queue.push_back(owned_update(KIND_CTX_RETIRE, window_key[40], 40, OWNER_TAKEN));
    u_qm.capture_queue.push_back(owned_update(KIND_CTX_RETIRE, window_key[300], 300, OWNER_TAKEN));
    outstanding = owned_update(KIND_CTX_RETIRE, window_key[555], 555, OWNER_TAKEN);
    cycles(40);
    expect_answers('{window_key[40], window_key[300]}, 0, $sformatf("%s, retired with owner 2 after the walk", what));
    expect_answers('{window_key[555]}, 1, $sformatf("%s, retire still outstanding", what));
    failover_end();
    peer_comes_back();
    wait_quiet();

    what = broken ? "second failover, duty broken" : "second failover";
    if (broken) $display("run %s: the queue manager breaks its duty, so the walk is expected to lose context 555", test);
    u_qm.keep_duty = !broken;
    withheld = u_qm.withheld.size();
    window_peer_contexts();
    first_beat = u_qm.replay_beats.size();
    u_qm.replay_permille = 0;
    u_peer.enabled = 0;
    between_edges(0.6);
    peer_fail = 1'b1;
    cycles(14);
    u_qm.capture_queue.push_back(outstanding);
    held_walk(first_beat, what);
    if (!broken && u_qm.withheld.size() != withheld + 1) begin
      fail($sformatf("%s: the queue manager withheld %0d updates, expected the retire of context 555", what, u_qm.withheld.size() - withheld));
    end
    check_window_walk(first_beat, what);
    expect_window_keys($sformatf("%s, peer keys after the walk", what));
    failover_end();
    peer_comes_back();
    wait_quiet();
  endtask

  // ==========================================================================
  // REVISION and CAPACITY
  // ==========================================================================

  // REVISION reads 0x0103 and CAPACITY the number of contexts, with status
  // good. A write to either answers status 3 and changes nothing. While the
  // core is in reset both answer status 1.
  task automatic expect_register(logic [7:0] address, logic [31:0] want, string name);
    logic [1:0]  status;
    logic [31:0] value;
    ring_access(0, address, '0, 1, status, value);
    if (status != 2'd0 || value != want) begin
      fail($sformatf("%s read answered status %0d with %08h, expected status 0 with %08h", name, status, value, want));
    end
  endtask

  task automatic read_only_writes(logic [7:0] address, string name);
    logic [1:0]  status;
    logic [31:0] value;
    ring_access(1, address, 32'hFFFF_FFFF, 1, status, value);
    if (status != 2'd3) fail($sformatf("%s write answered status %0d, expected 3", name, status));
    ring_access(1, address, 32'h0000_0000, 1, status, value);
    if (status != 2'd3) fail($sformatf("%s write answered status %0d, expected 3", name, status));
  endtask

  task automatic run_revision();
    logic [1:0]  status;
    logic [31:0] value;
    start_run();
    expect_register(8'h08, 32'h0000_0103, "REVISION");
    expect_register(8'h09, 32'(CTX_ENTRIES), "CAPACITY");
    expect_register(8'h00, 32'h4D49_5201, "ID");

    read_only_writes(8'h08, "REVISION");
    read_only_writes(8'h09, "CAPACITY");
    expect_register(8'h08, 32'h0000_0103, "REVISION after writes");
    expect_register(8'h09, 32'(CTX_ENTRIES), "CAPACITY after writes");
    expect_register(8'h00, 32'h4D49_5201, "ID after REVISION and CAPACITY writes");
    ring_access(0, 8'h0A, '0, 1, status, value);
    if (status != 2'd3) fail($sformatf("read of 0A answered status %0d, expected 3", status));

    // core in reset
    between_edges(0.45);
    core_rst_n = 1'b0;
    cycles(10);
    ring_access(0, 8'h08, '0, 1, status, value);
    if (status != 2'd1 || value != '0) fail($sformatf("REVISION read in core reset answered status %0d with %08h", status, value));
    cycles(6);
    ring_access(0, 8'h09, '0, 1, status, value);
    if (status != 2'd1 || value != '0) fail($sformatf("CAPACITY read in core reset answered status %0d with %08h", status, value));
    cycles(10);
    between_edges(0.7);
    core_rst_n = 1'b1;
    wait_until_synced();
    repeat (8) @(posedge ring_clk);
    expect_register(8'h08, 32'h0000_0103, "REVISION after core reset");
    expect_register(8'h09, 32'(CTX_ENTRIES), "CAPACITY after core reset");
  endtask
