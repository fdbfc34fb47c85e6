// ============================================================================
// tb_epoch_tests.svh : runs of the completion filter's epoch check
// ============================================================================

  // ==========================================================================
  // Queries by edge, and the edge at which the link rise is sampled
  // ==========================================================================

  typedef struct {
    longint      accepted;
    logic [22:0] key;
    bit          dup;
  } epoch_query_t;

  longint       core_edge = 0;
  longint       rise_edge = -1;
  bit           link_seen = 0;
  epoch_query_t epoch_asked [$];
  epoch_query_t epoch_answers [$];
  longint       posted_taken [logic [22:0]];

  always @(posedge core_clk) begin
    epoch_query_t query;
    core_edge++;
    if (lrx_link_up === 1'b1 && !link_seen) rise_edge = core_edge;
    link_seen = lrx_link_up === 1'b1;
    if (lrx_link_up === 1'b1 && lrx_valid === 1'b1 && lrx_flit[85:82] == FLIT_CPL_POSTED && flit_crc_good(lrx_flit) &&
        !posted_taken.exists({lrx_flit[16:10], lrx_flit[32:17]})) begin
      posted_taken[{lrx_flit[16:10], lrx_flit[32:17]}] = core_edge;
    end
    if (core_rst_n !== 1'b1) begin
      epoch_asked.delete();
    end else begin
      if (flt_rsp_valid === 1'b1 && epoch_asked.size() > 0) begin
        query     = epoch_asked.pop_front();
        query.dup = flt_rsp_dup === 1'b1;
        epoch_answers.push_back(query);
      end
      if (flt_req_valid === 1'b1 && flt_req_ready === 1'b1) begin
        query.accepted = core_edge;
        query.key      = {flt_req_qid, flt_req_cid};
        query.dup      = 0;
        epoch_asked.push_back(query);
      end
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Each run of the set starts from a core reset, with the peer alive
  task automatic epoch_restart();
    between_edges(0.4);
    core_rst_n = 1'b0;
    cycles(2);
    peer_fail = 1'b0;
    u_peer.link = 1;
    cycles(20);
    between_edges(0.6);
    core_rst_n = 1'b1;
    u_peer.restart();
    u_peer.enabled = 1;
    u_qm.query_permille = 1000;
    posted_taken.delete();
    wait_until_synced();
  endtask

  task automatic epoch_retrain(int down);
    between_edges(0.3);
    u_peer.link = 0;
    cycles(down);
    between_edges(0.3);
    u_peer.link = 1;
    cycles(4);
    wait_until_synced();
  endtask

  task automatic expect_epoch(int want);
    logic [31:0] value;
    ring_read(8'h05, value);
    if (value != want) fail($sformatf("EPOCH reads %0d, expected %0d", value, want));
  endtask

  task automatic post_keys(logic [22:0] keys [$], int first_index);
    foreach (keys[i]) send_completion(KIND_CPL_POSTED, keys[i], first_index + i);
    wait_sent();
    wait_quiet();
  endtask

  function automatic void make_keys(output logic [22:0] keys [$], input logic [6:0] qid, input logic [15:0] first, input int count);
    keys.delete();
    for (int i = 0; i < count; i++) keys.push_back({qid, 16'(first + i)});
  endfunction

  function automatic string edge_name(longint offset);
    if (offset == 0) return "p";
    return $sformatf("p %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // The link falls and stays down for down edges. It then rises so that
  // the queries of keys are accepted one per edge from edge p - 3 on, p
  // being the edge at which lrx_link_up is first sampled high. Each key must
  // be stored under the old epoch.
  task automatic rise_under_queries(logic [22:0] keys [$], int down, string what);
    int  first;
    int  offset;
    int  permille;
    bit  covered [4];
    permille = u_qm.query_permille;
    u_qm.query_permille = 1000;
    between_edges(0.3);
    u_peer.link = 0;
    cycles(down);
    first = epoch_answers.size();
    between_edges(0.3);
    foreach (keys[i]) u_qm.query_queue.push_back(keys[i]);
    repeat (3) @(posedge core_clk);
    #(core_period * 0.3);
    u_peer.link = 1;
    cycles(keys.size() + 12);
    if (epoch_answers.size() - first != keys.size()) fail($sformatf("%s: %0d of %0d queries answered", what, epoch_answers.size() - first, keys.size()));
    for (int i = first; i < epoch_answers.size(); i++) begin
      offset = int'(epoch_answers[i].accepted - rise_edge);
      if (offset >= -2 && offset <= 1) covered[offset + 2] = 1;

      // At p - 1 the side compare still uses the old epoch and the banks
      // the new one, so either answer is taken.
      if (offset == -1) begin
        $display("%s: query at edge p - 1 answered dup=%b (either is accepted)", what, epoch_answers[i].dup);
      end else if (epoch_answers[i].dup != (offset < -1)) begin
        fail($sformatf("%s: query at edge %s answered dup=%b", what, edge_name(offset), epoch_answers[i].dup));
      end
    end
    foreach (covered[i]) if (!covered[i]) fail($sformatf("%s: no query accepted at edge %s", what, edge_name(i - 2)));
    u_qm.query_permille = permille;
    cycles(4);
    wait_until_synced();
  endtask

  // ==========================================================================
  // Entries logged before and after retrains
  // ==========================================================================

  task automatic epoch_log();
    logic [22:0] first [$];
    logic [22:0] second [$];
    logic [22:0] third [$];
    make_keys(first, 7'd110, 16'h1000, 12);
    make_keys(second, 7'd110, 16'h1100, 12);
    make_keys(third, 7'd110, 16'h1200, 12);

    post_keys(first, 0);
    expect_answers(first, 1, "logged and queried in epoch 0");
    expect_epoch(0);

    epoch_retrain(40);
    expect_epoch(1);
    expect_answers(first, 0, "logged before a retrain, queried after it");
    post_keys(second, 20);
    expect_answers(second, 1, "logged after a retrain");
    expect_answers(first, 0, "logged before a retrain, queried after later inserts");

    epoch_retrain(25);
    expect_epoch(2);
    post_keys(third, 40);
    expect_answers(third, 1, "logged after a second retrain");
    expect_answers(second, 0, "logged one retrain back");
    expect_answers(first, 0, "logged two retrains back");
  endtask

  // ==========================================================================
  // Queries around the epoch change, bank entries
  // ==========================================================================

  task automatic epoch_edge();
    logic [22:0] keys [$];
    logic [22:0] sweep [$];
    make_keys(keys, 7'd111, 16'h2000, 2);
    post_keys(keys, 60);
    for (int i = 0; i < 6; i++) sweep.push_back(keys[i % 2]);
    rise_under_queries(sweep, 30, "bank entries around the epoch change");
    expect_epoch(1);
    expect_answers(keys, 0, "bank entries after the epoch change");
  endtask

  // ==========================================================================
  // Insert in the update queue when the link falls
  // ==========================================================================

  // Queries on every cycle hold the insert in the update queue, and the link
  // is sampled low two edges after its flit is taken.
  task automatic epoch_queue();
    logic [22:0] key;
    longint      taken;
    int          waited = 0;
    int          early = 0;
    int          late = 0;
    int          first;
    key = {7'd112, 16'h3000};
    u_qm.query_permille = 1000;
    for (int i = 0; i < 8; i++) u_peer.send_queue.push_back(make_update(KIND_QP_WRITE, i));
    send_completion(KIND_CPL_POSTED, key, 70);
    for (int i = 0; i < 8; i++) u_peer.send_queue.push_back(make_update(KIND_QP_WRITE, 8 + i));
    first = epoch_answers.size();
    repeat (160) u_qm.query_queue.push_back(key);
    while (!posted_taken.exists(key) && waited < 400) begin
      between_edges(0.3);
      waited++;
    end
    if (!posted_taken.exists(key)) begin
      fail("the posted flit was never taken");
      return;
    end
    taken = posted_taken[key];
    u_peer.link = 0;
    cycles(30);
    between_edges(0.3);
    u_peer.link = 1;
    cycles(4);
    wait_until_synced();
    wait_queries();
    wait_quiet();
    for (int i = first; i < epoch_answers.size(); i++) begin
      if (epoch_answers[i].key != key) continue;
      if (epoch_answers[i].accepted >= taken + 8 && epoch_answers[i].accepted <= rise_edge - 2) begin
        early++;
        if (!epoch_answers[i].dup) fail($sformatf("queued insert: query at edge %s answered not duplicate", edge_name(epoch_answers[i].accepted - rise_edge)));
      end
      if (epoch_answers[i].accepted >= rise_edge) begin
        late++;
        if (epoch_answers[i].dup) fail($sformatf("queued insert: query at edge %s answered duplicate", edge_name(epoch_answers[i].accepted - rise_edge)));
      end
    end
    if (early < 10 || late < 10) fail($sformatf("queued insert: %0d queries before the retrain and %0d after it", early, late));
    expect_answers('{key}, 0, "insert queued when the link fell, queried after the retrain");
  endtask

  // ==========================================================================
  // Stash and relocation register across a retrain
  // ==========================================================================

  // Queries on every cycle leave relocation no bank cycle, so that a key in
  // the stash or the relocation register stays there until it is queried.
  task automatic busy_queries(logic [22:0] keys [$], int count);
    repeat (count) begin
      if (u_qm.query_queue.size() < 4) u_qm.query_queue.push_back(keys[$urandom_range(keys.size() - 1)]);
      cycles(1);
    end
  endtask

  // Every table slot is taken as in the full-log corner, so that extra keys
  // stay in the stash and the relocation register, and relocation keeps
  // trading them for table keys with their tags.
  task automatic epoch_stash();
    logic [22:0] table_keys [$];
    logic [22:0] old_keys [$];
    logic [22:0] old_side [$];
    logic [22:0] new_side [$];
    logic [22:0] sweep [$];
    make_keys(old_side, 7'd113, 16'h4000, 4);
    make_keys(new_side, 7'd113, 16'h4100, 4);

    // table full, then four keys that find no slot
    post_slot_keys(table_keys);
    wait_sent(40000);
    wait_quiet();
    post_keys(old_side, 700);
    cycles(100);
    u_qm.query_permille = 500;
    expect_answers(old_side, 1, "stash keys before the retrain");

    // side keys queried around the epoch change, then every key once
    for (int i = 0; i < 8; i++) sweep.push_back(old_side[i % 4]);
    rise_under_queries(sweep, 30, "stash entries around the epoch change");
    u_qm.query_permille = 1000;
    old_keys = {old_side, table_keys};
    expect_answers(old_keys, 0, "logged before the retrain, stash and table");

    // four more keys go to the stash under the new epoch and are queried there
    foreach (new_side[i]) send_completion(KIND_CPL_POSTED, new_side[i], 710 + i);
    while (u_peer.send_queue.size() > 0 || u_peer.current_flits.size() > 0) busy_queries(table_keys, 1);
    busy_queries(table_keys, 16);
    expect_answers(new_side, 1, "stash keys logged after the retrain");

    // relocation trades them for table keys
    cycles(300);
    expect_answers(new_side, 1, "stash keys logged after the retrain, after relocation");
    expect_answers(old_keys, 0, "logged before the retrain, beside new stash keys");

    // retires take the old keys wherever relocation has put them
    foreach (old_side[i]) send_completion(KIND_CTX_RETIRE, old_side[i], 700 + i);
    wait_sent();
    wait_quiet();
    cycles(200);
    expect_answers(new_side, 1, "stash keys logged after the retrain, after retires of old ones");
    expect_answers(old_side, 0, "retired stash keys");
    foreach (new_side[i]) send_completion(KIND_CTX_RETIRE, new_side[i], 710 + i);
    wait_sent();
    wait_quiet();
    expect_answers(new_side, 0, "retired stash keys logged after the retrain");
  endtask

  // ==========================================================================
  // Failover after a retrain
  // ==========================================================================

  function automatic bit replayed_unconfirmed(int first_beat, int index, output bit found);
    logic [255:0] beat;
    int           position;
    found    = 0;
    position = first_beat;
    while (position < u_qm.replay_beats.size()) begin
      beat = u_qm.replay_beats[position];
      if (beat[3:0] == REC_CONTEXT && beat[15:6] == 10'(index)) begin
        found = 1;
        return beat[4];
      end
      position += (beat[3:0] == REC_CONTEXT || beat[3:0] == REC_RESERVATION) ? 2 : 1;
    end
    return 0;
  endfunction

  // Contexts 40 to 43: posted before the retrain and open, posted before
  // and confirmed, posted after, and posted once before and once after.
  task automatic epoch_failover();
    logic [22:0] old_open, old_done, new_open, twice;
    int          first_beat;
    bit          found;
    old_open = {7'd114, 16'h5000};
    old_done = {7'd114, 16'h5001};
    new_open = {7'd114, 16'h5002};
    twice    = {7'd114, 16'h5003};

    for (int i = 40; i < 44; i++) u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, i));
    send_completion(KIND_CPL_POSTED, old_open, 40);
    send_completion(KIND_CPL_POSTED, old_done, 41);
    send_completion(KIND_CPL_POSTED, twice, 43);
    send_completion(KIND_CPL_CONFIRM, old_done, 41);
    wait_sent();
    wait_quiet();
    epoch_retrain(40);
    u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, 42));
    send_completion(KIND_CPL_POSTED, new_open, 42);
    send_completion(KIND_CPL_POSTED, twice, 43);
    wait_sent();
    wait_quiet();
    expect_answers('{old_open, old_done}, 0, "logged before the retrain");
    expect_answers('{new_open, twice}, 1, "logged after the retrain");

    // the link falls in NORMAL and rises in failover, then falls and rises again
    between_edges(0.3);
    u_peer.link = 0;
    cycles(20);
    first_beat = u_qm.replay_beats.size();
    failover_walk();
    u_peer.link = 1;
    cycles(30);
    u_peer.link = 0;
    cycles(30);
    u_peer.link = 1;
    cycles(30);
    expect_epoch(1);

    if (!replayed_unconfirmed(first_beat, 40, found) || !found) fail("context 40, posted before the retrain, not replayed as unconfirmed");
    if (!replayed_unconfirmed(first_beat, 42, found) || !found) fail("context 42, posted after the retrain, not replayed as unconfirmed");
    void'(replayed_unconfirmed(first_beat, 41, found));
    if (found) fail("confirmed context 41 was replayed");
    reissue_queries(first_beat);
    wait_queries();
    expect_answers('{old_open}, 0, "unconfirmed context logged before the retrain, queried in failover");
    expect_answers('{new_open, twice}, 1, "logged after the retrain, queried in failover");

    // Local retires remove a copy whatever its tag. The older copy of twice
    // took way 0 and the newer one way 1, and a remove takes the first
    // matching way.
    send_local_completion(KIND_CTX_RETIRE, twice, 43);
    cycles(40);
    expect_answers('{twice}, 1, "stored twice, one copy retired in failover");
    send_local_completion(KIND_CTX_RETIRE, twice, 43);
    send_local_completion(KIND_CTX_RETIRE, old_open, 40);
    cycles(40);
    expect_answers('{twice, old_open}, 0, "retired in failover");
    if (u_ref.log_has(old_open[22:16], old_open[15:0])) fail("local retire left the old key in the model's log");

    failover_end();
    expect_answers('{new_open}, 0, "logged after the retrain, queried after FAILOVER_END");
  endtask

  // ==========================================================================
  // Retires of keys logged before a retrain
  // ==========================================================================

  // A retire that missed the old copy would leave it in way 0, ahead of the
  // new copy, for the next retire to take.
  task automatic epoch_retire();
    logic [22:0] gone, twice;
    gone  = {7'd115, 16'h6000};
    twice = {7'd115, 16'h6001};
    post_keys('{gone, twice}, 50);
    epoch_retrain(40);

    send_completion(KIND_CTX_RETIRE, gone, 50);
    wait_sent();
    wait_quiet();
    expect_answers('{gone}, 0, "retired after the retrain");
    send_completion(KIND_CPL_POSTED, gone, 50);
    wait_sent();
    wait_quiet();
    expect_answers('{gone}, 1, "posted again after its retire");
    send_completion(KIND_CTX_RETIRE, gone, 50);
    wait_sent();
    wait_quiet();
    expect_answers('{gone}, 0, "retired twice, posted twice across a retrain");

    // stored under two tags: the first retire takes the older copy in way 0
    send_completion(KIND_CPL_POSTED, twice, 51);
    wait_sent();
    wait_quiet();
    expect_answers('{twice}, 1, "posted before and after the retrain");
    send_completion(KIND_CTX_RETIRE, twice, 51);
    wait_sent();
    wait_quiet();
    expect_answers('{twice}, 1, "stored twice, one copy retired");
    send_completion(KIND_CTX_RETIRE, twice, 51);
    wait_sent();
    wait_quiet();
    expect_answers('{twice}, 0, "stored twice, both copies retired");

    // stored under two tags: the retire cancels the newer copy's queued insert
    stale_copy_left();
  endtask

  // The key is posted before the retrain and again after it, behind a
  // leading insert, with its retire four cycles later. Queries take the
  // banks on every cycle, so each update waits four cycles in the queue and
  // the retire arrives while the newer copy's insert is still queued. The
  // retire cancels that insert, and the older copy left answers not
  // duplicate under its old tag.
  task automatic stale_copy_left();
    logic [22:0] stale, leading;
    int          after_last;
    stale   = {7'd115, 16'h6002};
    leading = {7'd115, 16'h6003};
    post_keys('{stale}, 52);
    epoch_retrain(40);
    expect_answers('{stale}, 0, "posted before the retrain only");

    send_completion(KIND_CPL_POSTED, leading, 53);
    send_completion(KIND_CPL_POSTED, stale, 52);
    send_completion(KIND_CTX_RETIRE, stale, 52);
    after_last = 0;
    while (u_peer.send_queue.size() > 0 || u_peer.current_flits.size() > 0 || after_last < 40) begin
      if (u_qm.query_queue.size() < 4) u_qm.query_queue.push_back({7'd120, 16'($urandom)});
      if (u_peer.send_queue.size() == 0 && u_peer.current_flits.size() == 0) after_last++;
      cycles(1);
    end
    wait_quiet();
    expect_answers('{leading}, 1, "posted ahead of the cancelled insert");
    expect_answers('{stale}, 0, "stored twice, newer insert cancelled by its retire");

    send_completion(KIND_CTX_RETIRE, stale, 52);
    send_completion(KIND_CTX_RETIRE, leading, 53);
    wait_sent();
    wait_quiet();
    expect_answers('{stale, leading}, 0, "older copy and leading key retired");
  endtask

  // ==========================================================================
  // Traffic across retrains, checked by the model
  // ==========================================================================

  task automatic epoch_stream();
    int stale;
    stale = u_ref.stale_answers;
    foreach (peer_stage[i]) peer_stage[i] = 0;
    retired_keys.delete();
    u_qm.query_permille = 600;
    for (int round = 0; round < 3; round++) begin
      peer_updates(120, 96);
      queries(240);
      cycles(150 + 40 * round);
      between_edges(0.3);
      u_peer.link = 0;
      cycles(20 + 5 * round);
      between_edges(0.3);
      u_peer.link = 1;
      cycles(4);
      wait_until_synced();
    end
    wait_quiet();
    for (int i = 0; i < 96; i++) if (peer_stage[i] >= 2) u_qm.query_queue.push_back(peer_key[i]);
    wait_quiet();
    expect_epoch(3);
    if (u_ref.stale_answers - stale < 20) fail($sformatf("only %0d answers for keys logged under an older epoch", u_ref.stale_answers - stale));
    u_qm.query_permille = 1000;
  endtask

  // ==========================================================================
  // Selection
  // ==========================================================================

  task automatic run_epoch(string name);
    string names [7] = '{"epoch_log", "epoch_edge", "epoch_queue", "epoch_stash", "epoch_failover", "epoch_retire", "epoch_stream"};
    bit    known = 0;
    foreach (names[i]) begin
      if (name != names[i] && name != "epoch") continue;
      known = 1;
      if (core_rst_n === 1'b1) epoch_restart();
      else start_run();
      $display("run %s: %s from cycle %0d", test, names[i], cycle);
      case (names[i])
        "epoch_log":      epoch_log();
        "epoch_edge":     epoch_edge();
        "epoch_queue":    epoch_queue();
        "epoch_stash":    epoch_stash();
        "epoch_failover": epoch_failover();
        "epoch_retire":   epoch_retire();
        "epoch_stream":   epoch_stream();
        default: ;
      endcase
    end
    if (!known) fail($sformatf("unknown run %s", name));
  endtask
