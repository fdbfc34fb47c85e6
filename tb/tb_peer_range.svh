// ============================================================================
// tb_peer_range.svh : peer records with a context index past the size
// ============================================================================

  // ==========================================================================
  // Probe records and their aliases
  // ==========================================================================

  // Each probe index p is at or above 768, so a 768 block drops every probe
  // record. Contexts p - 256, p - 512 and p - 768 are written and posted
  // first, so that a receiver that wraps or truncates the index writes one
  // of them and the walk or the log shows it. A 1,024 block applies every
  // probe record, 1023 included.
  int range_probes [3] = '{900, 1000, 1023};

  localparam int RANGE_CUT       = 1010;
  localparam int RANGE_CUT_VICTIM = 140;

  function automatic int probe_outside(update_t updates [$]);
    probe_outside = 0;
    foreach (updates[i]) probe_outside += int'(updates[i].index >= CTX_ENTRIES);
  endfunction

  function automatic int probe_flits(update_t updates [$]);
    probe_flits = 0;
    foreach (updates[i]) probe_flits += flit_count(updates[i].kind);
  endfunction

  task automatic expect_counter_step(int counter, logic [31:0] start, int step, string what);
    logic [31:0] value;
    ring_read(8'h10 + 8'(counter), value);
    if (value != start + 32'(step)) begin
      fail($sformatf("%s: COUNT[%0d] went from %0d to %0d, expected a step of %0d", what, counter, start, value, step));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_peer_range();
    update_t     probes [$];
    update_t     cut, victim, between;
    logic [22:0] alias_key [int];
    logic [22:0] alias_list [$];
    logic [22:0] posted_key [int];
    logic [22:0] fresh;
    logic [31:0] errors_before, accepted_before;
    int          index, first_beat, cut_errors;
    string       what;
    start_run();

    // aliases written and posted
    foreach (range_probes[p]) begin
      for (int back = 256; back <= 768; back += 256) begin
        index = range_probes[p] - back;
        alias_key[index] = fresh_key();
        alias_list.push_back(alias_key[index]);
        u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, index));
        send_completion(KIND_CPL_POSTED, alias_key[index], index);
      end
    end
    wait_sent();
    wait_quiet();
    expect_answers(alias_list, 1, "alias contexts posted");

    // one record of each kind past the size, a context update split by a
    // pointer record, and a posted key and a retire of an alias key
    posted_key[1023] = fresh_key();
    posted_key[900]  = fresh_key();
    probes.push_back(make_update(KIND_CTX_WRITE, 1023));
    probes.push_back(make_update(KIND_CTX_WRITE, 900));
    probes.push_back(make_update(KIND_CTX_WRITE, 1023));
    probes.push_back(owned_update(KIND_CPL_POSTED, posted_key[1023], 1023, OWNER_NONE));
    probes.push_back(owned_update(KIND_CPL_POSTED, posted_key[900], 900, OWNER_NONE));
    probes.push_back(owned_update(KIND_CPL_CONFIRM, posted_key[900], 900, OWNER_NONE));
    probes.push_back(owned_update(KIND_CTX_RETIRE, alias_key[232], 1000, OWNER_NONE));
    between = make_update(KIND_QP_WRITE, 9);

    what = $sformatf("peer records past context %0d", CTX_ENTRIES - 1);
    ring_read(8'h18, errors_before);
    ring_read(8'h11, accepted_before);
    u_peer.send_queue.push_back(probes[0]);
    u_peer.send_queue.push_back(probes[1]);
    wait_sent();
    for (int s = 0; s < 3; s++) u_peer.current_flits.push_back(update_flit(probes[2], s));
    u_peer.current_flits.push_back(update_flit(between, 0));
    for (int s = 3; s < 6; s++) u_peer.current_flits.push_back(update_flit(probes[2], s));
    for (int i = 3; i < probes.size(); i++) u_peer.send_queue.push_back(probes[i]);
    wait_sent();
    wait_quiet();
    expect_counter_step(8, errors_before, probe_outside(probes), what);
    expect_counter_step(1, accepted_before, probe_flits(probes) + 1, what);

    // nothing of a dropped record reaches the log
    foreach (posted_key[i]) expect_answers('{posted_key[i]}, i < CTX_ENTRIES, $sformatf("%s, key posted at %0d", what, i));
    foreach (alias_key[i]) begin
      expect_answers('{alias_key[i]}, !(i == 232 && 1000 < CTX_ENTRIES), $sformatf("%s, alias %0d", what, i));
    end

    // A context update cut after slice 2 by a whole one: the second slice 0
    // and the five slices behind it break the order, whatever the first
    // index, and neither update is applied.
    cut    = make_update(KIND_CTX_WRITE, RANGE_CUT);
    victim = make_update(KIND_CTX_WRITE, RANGE_CUT_VICTIM);
    cut_errors = 6 + int'(cut.index >= CTX_ENTRIES);
    what = $sformatf("context %0d cut by an update of context %0d", cut.index, RANGE_CUT_VICTIM);
    ring_read(8'h18, errors_before);
    ring_read(8'h11, accepted_before);
    for (int s = 0; s < 3; s++) u_peer.current_flits.push_back(update_flit(cut, s));
    u_peer.send_queue.push_back(victim);
    wait_sent();
    wait_quiet();
    expect_counter_step(8, errors_before, cut_errors, what);
    expect_counter_step(1, accepted_before, 9, what);

    // in-range traffic goes on
    fresh = fresh_key();
    u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, LAST_CONTEXT - 1));
    send_completion(KIND_CPL_POSTED, fresh, LAST_CONTEXT - 1);
    peer_updates(150, 128);
    local_updates(40);
    wait_quiet();
    expect_answers('{fresh}, 1, "posted after the records past the size");
    read_counters();

    // the walk holds every alias, the probes that the size allows, and
    // neither context of the cut update
    what = "walk after the records past the size";
    first_beat = u_qm.replay_beats.size();
    failover_walk();
    foreach (alias_key[i]) begin
      if (walked_context(first_beat, i) != 1) fail($sformatf("%s: alias %0d walked as %0d, expected unconfirmed", what, i, walked_context(first_beat, i)));
    end
    if (walked_context(first_beat, 1023) != (1023 < CTX_ENTRIES ? 1 : -1)) begin
      fail($sformatf("%s: context 1023 walked as %0d", what, walked_context(first_beat, 1023)));
    end
    if (walked_context(first_beat, 900) != -1) fail($sformatf("%s: context 900, confirmed or dropped, walked as %0d", what, walked_context(first_beat, 900)));
    if (walked_context(first_beat, RANGE_CUT) != -1) fail($sformatf("%s: context %0d, cut after slice 2, was walked", what, RANGE_CUT));
    if (walked_context(first_beat, RANGE_CUT_VICTIM) != -1) fail($sformatf("%s: context %0d, whose slice 0 broke the order, was walked", what, RANGE_CUT_VICTIM));
    if (walked_context(first_beat, LAST_CONTEXT - 1) != 1) fail($sformatf("%s: context %0d, posted last, was not walked", what, LAST_CONTEXT - 1));
    failover_end();
    peer_comes_back();
    wait_quiet();
  endtask
