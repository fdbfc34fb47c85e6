// ============================================================================
// tb_relocation_stale.svh : insert written into a slot under relocation read
// ============================================================================

  // ==========================================================================
  // Slots taken by inserts that found a free way
  // ==========================================================================

  bit slot_taken [LOG_WAYS][LOG_SETS];

  function automatic void slots_clear();
    foreach (slot_taken[w, s]) slot_taken[w][s] = 0;
  endfunction

  function automatic int first_free_way(logic [22:0] key);
    for (int way = 0; way < LOG_WAYS; way++) if (!slot_taken[way][slot_of(way, key)]) return way;
    return -1;
  endfunction

  // First key from queue first_qid on whose way 0 slot is slot0 and whose
  // slot in way is slot. With way 0 only the first holds.
  function automatic logic [22:0] key_on_slots(int first_qid, int slot0, int way = 0, int slot = 0);
    logic [22:0] key;
    for (int qid = first_qid; qid < 128; qid++) begin
      for (int cid = 0; cid < 65536; cid++) begin
        key = {7'(qid), 16'(cid)};
        if (slot_of(0, key) == slot0 && (way == 0 || slot_of(way, key) == slot)) return key;
      end
    end
    fail($sformatf("no key from qid %0d on takes way 0 slot %0d and way %0d slot %0d", first_qid, slot0, way, slot));
    return '1;
  endfunction

  task automatic post_into(logic [22:0] key, int way, ref logic [22:0] posted [$]);
    if (first_free_way(key) != way) begin
      fail($sformatf("qid %0d cid %04h would take way %0d, not way %0d", key[22:16], key[15:0], first_free_way(key), way));
    end
    slot_taken[way][slot_of(way, key)] = 1;
    send_completion(KIND_CPL_POSTED, key, 600 + posted.size());
    posted.push_back(key);
  endtask

  // ==========================================================================
  // Candidate slots of the held key
  // ==========================================================================

  // Every candidate slot of held is taken, the way 0 slot by stale and each
  // other one by a key that finds its lower ways taken. Way 1 slots that a
  // way 2 or way 3 key needs are taken first by keys that share the way 0
  // slot. No two keys share three slots, so each of those lands in way 1.
  task automatic fill_candidates(logic [22:0] held, output logic [22:0] stale, ref logic [22:0] posted [$]);
    logic [22:0] key, below;
    int          slot [LOG_WAYS];
    for (int way = 0; way < LOG_WAYS; way++) slot[way] = slot_of(way, held);
    slots_clear();
    posted.delete();

    stale = key_on_slots(20, slot[0]);
    post_into(stale, 0, posted);
    post_into(key_on_slots(30, slot[0], 1, slot[1]), 1, posted);

    key = key_on_slots(50, slot[0], 2, slot[2]);
    post_into(key_on_slots(40, slot[0], 1, slot_of(1, key)), 1, posted);
    post_into(key, 2, posted);

    key = key_on_slots(90, slot[0], 3, slot[3]);
    if (!slot_taken[1][slot_of(1, key)]) post_into(key_on_slots(60, slot[0], 1, slot_of(1, key)), 1, posted);
    below = key_on_slots(80, slot[0], 2, slot_of(2, key));
    if (!slot_taken[1][slot_of(1, below)]) post_into(key_on_slots(70, slot[0], 1, slot_of(1, below)), 1, posted);
    post_into(below, 2, posted);
    post_into(key, 3, posted);
    wait_sent();
    wait_quiet();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Held is posted with its four slots taken, so it goes to the stash and
  // relocation reads its slots. The retire of stale, the next flit, ends
  // that attempt, and the slots are read again after the remove. A burst of
  // queries holds the new read back until late, which shares the way 0
  // slot, is looked up at the head of the update queue. The read then takes
  // the bank cycle before late acts, so late is written into the freed slot
  // in the cycle in which relocation captures the word read before it,
  // which still holds stale. The burst's offset from the retire flit is
  // swept, because the cycle that lines up depends on the receiver's
  // latency. Late must stay a duplicate, stale must not come back, and
  // COUNT[12] must stay 0.
  task automatic run_relocation_stale();
    logic [22:0] posted [$];
    logic [22:0] held, stale, late;
    logic [31:0] overflows;
    longint      retire_sent;
    int          trial, burst, lead, lost, revived;
    string       what;
    trial   = 0;
    lost    = 0;
    revived = 0;
    for (burst = 2; burst <= 3; burst++) begin
      for (lead = 5; lead <= 11; lead++) begin
        what = $sformatf("trial %0d (%0d queries from %0d edges after the retire flit)", trial, burst, lead);
        start_run();
        u_qm.query_permille = 1000;
        held = {7'd117, 16'(16'hE000 + trial)};
        fill_candidates(held, stale, posted);
        late = key_on_slots(118, slot_of(0, held));

        between_edges(0.5);
        send_completion(KIND_CPL_POSTED, held, 700);
        send_completion(KIND_CTX_RETIRE, stale, 600);
        while (u_peer.send_queue.size() > 0 || u_peer.current_flits.size() > 0) between_edges(0.5);
        retire_sent = u_peer.last_paced;

        // late reaches the head of the queue as the burst ends
        for (longint at = retire_sent; at <= retire_sent + lead; at++) begin
          while (cycle < at) between_edges(0.5);
          if (at == retire_sent + burst + 2) send_completion(KIND_CPL_POSTED, late, 702);
          if (at == retire_sent + lead) repeat (burst) u_qm.query_queue.push_back({7'd119, 16'($urandom)});
        end
        wait_sent();
        wait_quiet();
        cycles(40);

        void'(posted.pop_front());
        posted.push_back(held);
        expect_answers(posted, 1, $sformatf("%s, keys around the relocation read", what));
        ring_read(8'h1C, overflows);
        answer.delete(late);
        answer.delete(stale);
        u_qm.query_queue.push_back(late);
        u_qm.query_queue.push_back(stale);
        wait_queries();
        if (!answer.exists(late) || !answer[late]) begin
          fail($sformatf("%s: qid %0d cid %04h, written into the slot under relocation read, answers not duplicate with COUNT[12] at %0d",
                         what, late[22:16], late[15:0], overflows));
          lost++;
        end
        if (!answer.exists(stale) || answer[stale]) begin
          fail($sformatf("%s: qid %0d cid %04h answers duplicate again after its retire, with no update of it",
                         what, stale[22:16], stale[15:0]));
          revived++;
        end
        trial++;
      end
    end
    $display("run relocation_stale: %0d trials, %0d inserts lost, %0d retired keys back", trial, lost, revived);
  endtask
