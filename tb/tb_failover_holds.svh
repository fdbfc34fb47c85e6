// ============================================================================
// tb_failover_holds.svh : drained retires and replay beats held at the end
// ============================================================================

  // ==========================================================================
  // Queries of retired keys and the rise of flt_req_ready
  // ==========================================================================

  bit          watch_retired = 0;
  bit          retired_key [logic [22:0]];
  longint      retired_asked [$];
  logic [22:0] retired_asked_key [$];
  int          retired_answers = 0;
  int          retired_dups = 0;
  longint      retired_last_dup = -1;
  longint      ready_rise_edge = -1;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1 || !watch_retired) begin
      retired_asked.delete();
      retired_asked_key.delete();
    end else begin
      if (flt_rsp_valid === 1'b1 && retired_asked.size() > 0) begin
        if (retired_key.exists(retired_asked_key[0])) begin
          retired_answers++;
          if (flt_rsp_dup === 1'b1) begin
            retired_dups++;
            retired_last_dup = retired_asked[0];
          end
        end
        void'(retired_asked.pop_front());
        void'(retired_asked_key.pop_front());
      end
      if (flt_req_valid === 1'b1 && flt_req_ready === 1'b1) begin
        retired_asked.push_back(cycle);
        retired_asked_key.push_back({flt_req_qid, flt_req_cid});
      end
      if (ready_rise_edge < 0 && flt_req_ready === 1'b1) ready_rise_edge = cycle;
    end
  end

  // ==========================================================================
  // Taken-over retires held in the drain
  // ==========================================================================

  // Four taken-over retires of posted group 0 contexts are taken at edges
  // n + 1 to n + 4 and fill capture, and four QP_WRITE beats wait behind
  // them. Capture holds the retires through the drain. The receiver applies
  // them once it has stopped, one every four cycles or more, and starts the
  // walk after the last one, so the QP_WRITE beats are taken at that pace
  // as room opens, before flt_req_ready rises and before the first replay
  // beat. Queries of the four keys wait from the drain on and are taken
  // every cycle once ready rises, and every answer must be not duplicate.
  // None of the four contexts is replayed.
  task automatic run_drain_retires();
    logic [22:0] keys [$];
    update_t     retires [$];
    longint      start, stamp;
    longint      taken [$];
    int          retired [4] = '{2, 4, 6, 8};
    int          first_beat, walked;
    string       edges;
    start_run();
    posted_contexts(0, 10, keys);
    retired_key.delete();
    foreach (retired[i]) begin
      retires.push_back(owned_update(KIND_CTX_RETIRE, keys[retired[i]], retired[i], OWNER_TAKEN));
      retired_key[keys[retired[i]]] = 1;
    end

    first_beat      = u_qm.replay_beats.size();
    rpl_first_edge  = -1;
    ready_rise_edge = -1;
    retired_answers = 0;
    retired_dups    = 0;
    u_peer.enabled  = 0;
    start = cycle;

    // pushed between edges, so the first retire is taken at edge n + 1
    between_edges(0.5);
    peer_fail = 1'b1;
    foreach (retires[i]) u_qm.capture_queue.push_back(retires[i]);
    for (int i = 0; i < 4; i++) u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, 20 + i));
    repeat (50) foreach (retires[i]) u_qm.query_queue.push_back({retires[i].qid, retires[i].cid});
    cycles(4);
    watch_retired = 1;
    cycles(8);
    foreach (retires[i]) begin
      stamp = retire_taken(start, {retires[i].qid, retires[i].cid});
      if (stamp < 0 || stamp - peer_fail_edge != i + 1) begin
        fail($sformatf("retire of context %0d taken at edge %s, meant for edge n + %0d", retired[i],
                       stamp < 0 ? "none" : edge_text(stamp - peer_fail_edge), i + 1));
      end
    end
    if (cap_ready !== 1'b0) fail("cap_ready high with four retires held in the drain");

    wait_walk();
    wait_queries();
    watch_retired = 0;

    // room in capture opens as each held retire is applied
    foreach (cap_notes[i]) if (cap_notes[i].stamp > start && cap_notes[i].beat[3:0] == KIND_QP_WRITE) taken.push_back(cap_notes[i].stamp);
    if (taken.size() != 4) begin
      fail($sformatf("%0d of the 4 QP_WRITE beats behind the held retires were taken", taken.size()));
    end else begin
      for (int i = 1; i < 4; i++) begin
        if (taken[i] - taken[i - 1] < 4) begin
          fail($sformatf("QP_WRITE beats behind the held retires taken %0d edges apart, so retires were applied faster than one every 4 cycles",
                         taken[i] - taken[i - 1]));
        end
      end
      if (ready_rise_edge <= taken[3]) begin
        fail($sformatf("flt_req_ready rose at edge %s, before capture took the last beat behind the held retires at edge %s",
                       edge_text(ready_rise_edge - peer_fail_edge), edge_text(taken[3] - peer_fail_edge)));
      end
      if (rpl_first_edge <= taken[3]) begin
        fail($sformatf("first replay beat taken at edge %s, before capture took the last beat behind the held retires at edge %s",
                       edge_text(rpl_first_edge - peer_fail_edge), edge_text(taken[3] - peer_fail_edge)));
      end
    end
    if (retired_answers < 100) fail($sformatf("only %0d queries of the retired keys were answered", retired_answers));
    if (retired_dups > 0) begin
      fail($sformatf("%0d of %0d queries of the keys retired in the drain answered duplicate, the last accepted at edge %s, with flt_req_ready high from edge %s",
                     retired_dups, retired_answers, edge_text(retired_last_dup - peer_fail_edge), edge_text(ready_rise_edge - peer_fail_edge)));
    end

    for (int index = 0; index < 10; index++) begin
      walked = walked_context(first_beat, index);
      if (index inside {retired}) begin
        if (walked >= 0) fail($sformatf("context %0d, retired in the drain, was replayed", index));
      end else if (walked != 1) begin
        fail($sformatf("context %0d was not replayed as posted", index));
      end
    end
    edges = "";
    foreach (taken[i]) edges = {edges, i == 0 ? "" : ", ", edge_text(taken[i] - peer_fail_edge)};
    $display("run drain_retires: QP_WRITE beats taken at edges %s, flt_req_ready high from edge %s, first replay beat at edge %s",
             edges, edge_text(ready_rise_edge - peer_fail_edge), edge_text(rpl_first_edge - peer_fail_edge));
    failover_end();
    peer_comes_back();
  endtask

  // ==========================================================================
  // Replay beats at FAILOVER_END
  // ==========================================================================

  function automatic string record_name(logic [255:0] beat);
    case (beat[3:0])
      REC_END:         return "END";
      REC_CONTEXT:     return $sformatf("CONTEXT %0d", beat[15:6]);
      REC_RESERVATION: return $sformatf("RESERVATION %0d", beat[11:6]);
      REC_QP:          return $sformatf("QP %0d", beat[12:6]);
      default:         return $sformatf("code %0d", beat[3:0]);
    endcase
  endfunction

  function automatic string name_list(string names [$]);
    string text = "";
    foreach (names[i]) text = {text, i == 0 ? "" : ", ", names[i]};
    return names.size() == 0 ? "nothing" : text;
  endfunction

  // rpl_ready high for exactly one edge
  task automatic replay_one();
    between_edges(0.5);
    u_qm.replay_permille = 1000;
    between_edges(0.5);
    u_qm.replay_permille = 0;
    cycles(2);
  endtask

  // The peer writes the reservations and contexts and fails. The local
  // controller takes the walk one beat at a time until it has taken beat
  // (1 or 2) of the record named stop, then holds rpl_ready low with the
  // next beat on the port and the one after it in the walker's skid
  // register. FAILOVER_END is written and rpl_ready rises 60 cycles after
  // the response. Only the beats named in after may then leave.
  task automatic end_with_beat_held(string what, int reservations [$], int contexts [$], string stop, int beat, string after [$]);
    string names [$];
    int    first_beat, from, waited, count;
    start_run();
    u_qm.replay_permille = 0;
    foreach (reservations[i]) u_peer.send_queue.push_back(make_update(KIND_RSV_WRITE, reservations[i]));
    foreach (contexts[i]) u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, contexts[i]));
    wait_sent();
    wait_quiet();

    first_beat = u_qm.replay_beats.size();
    u_peer.enabled = 0;
    between_edges(0.6);
    peer_fail = 1'b1;
    waited = 0;
    while (rpl_valid !== 1'b1 && waited < 2000) begin
      cycles(1);
      waited++;
    end

    // one beat at a time up to the stop
    count  = 0;
    waited = 0;
    while (count < beat && waited < 200) begin
      replay_one();
      waited++;
      if (u_qm.replay_beats.size() > first_beat && record_name(u_qm.replay_beats[u_qm.replay_beats.size() - 1]) == stop) begin
        count = 0;
        for (int i = first_beat; i < u_qm.replay_beats.size(); i++) count += int'(record_name(u_qm.replay_beats[i]) == stop);
      end
    end
    if (count != beat) begin
      fail($sformatf("%s: beat %0d of %s was never taken", what, beat, stop));
      return;
    end
    cycles(20);
    if (rpl_valid !== 1'b1) fail($sformatf("%s: no beat on the port after beat %0d of %s", what, beat, stop));

    from = u_qm.replay_beats.size();
    failover_end();
    cycles(60);
    if (u_qm.replay_beats.size() != from) fail($sformatf("%s: a beat left with rpl_ready low", what));
    u_qm.replay_permille = 1000;
    cycles(100);
    if (rpl_valid !== 1'b0) fail($sformatf("%s: rpl_valid still high 100 cycles after rpl_ready rose", what));
    for (int i = from; i < u_qm.replay_beats.size(); i++) names.push_back(record_name(u_qm.replay_beats[i]));
    if (name_list(names) != name_list(after)) begin
      fail($sformatf("%s: after FAILOVER_END the walk sent %s, expected %s", what, name_list(names), name_list(after)));
    end
    $display("run replay_end_skid: %s, then %s", what, name_list(names));
    peer_comes_back();
    wait_quiet();
  endtask

  // Reservation 18 and the END beat wait in the skid register when failover
  // ends and must be dropped. An END beat or a first beat on the port is
  // still sent, and so is the second beat of its record.
  task automatic run_replay_end_skid();
    int none [$];
    end_with_beat_held("first beat of reservation 15 taken", '{3, 15, 18, 40}, '{5, 9}, "RESERVATION 15", 1, '{"RESERVATION 15"});
    end_with_beat_held("first beat of the last context taken", none, '{3, 5}, "CONTEXT 5", 1, '{"CONTEXT 5"});
    end_with_beat_held("last context taken, END presented", none, '{3, 5}, "CONTEXT 5", 2, '{"END"});
    end_with_beat_held("first beat of the last context presented", none, '{3, 5}, "CONTEXT 3", 2, '{"CONTEXT 5", "CONTEXT 5"});
  endtask
