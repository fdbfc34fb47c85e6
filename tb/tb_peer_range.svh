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

  // ==========================================================================
  // Records past the size during the drain
  // ==========================================================================

  // A record past the size taken in DRAIN is dropped and counted as in
  // NORMAL, and the drain goes on (interface 4.3, specification 4.2 and 6.1).
  localparam int DRAIN_WRITE   = 1020;
  localparam int DRAIN_CONFIRM = 980;
  localparam int DRAIN_RETIRE  = 940;
  localparam int DRAIN_LIVE    = 30;
  localparam int DRAIN_CYCLES  = 2000;

  int drain_posted_probes [2] = '{DRAIN_CONFIRM, DRAIN_RETIRE};

  task automatic wait_peer_idle(string what, int limit = 4000);
    int waited = 0;
    while (!u_peer.idle() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!u_peer.idle()) fail($sformatf("%s: peer flits were not acknowledged", what));
    cycles(8);
  endtask

  task automatic run_range_drain();
    update_t     records [$];
    logic [22:0] alias_key [int];
    logic [22:0] posted_key, confirm_key, retire_key, live_key;
    logic [31:0] errors_before, accepted_before;
    int          index, first_beat, walked;
    string       what;
    start_run();

    // Aliases of the write probe are written only, so that a wrapped
    // CPL_POSTED shows as a posted flag. Those of the confirm and retire
    // probes are written and posted, so that a wrapped record drops them
    // from the walk.
    for (int back = 256; back <= 768; back += 256) begin
      u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, DRAIN_WRITE - back));
      foreach (drain_posted_probes[probe]) begin
        index = drain_posted_probes[probe] - back;
        alias_key[index] = fresh_key();
        u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, index));
        send_completion(KIND_CPL_POSTED, alias_key[index], index);
      end
    end

    // probe contexts, which only the 1,024 block holds
    confirm_key = fresh_key();
    u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, DRAIN_CONFIRM));
    send_completion(KIND_CPL_POSTED, confirm_key, DRAIN_CONFIRM);
    u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, DRAIN_RETIRE));
    wait_sent();
    wait_quiet();

    // failover with the peer still sending
    ring_write(8'h04, 32'(DRAIN_CYCLES));
    ring_read(8'h18, errors_before);
    ring_read(8'h11, accepted_before);
    between_edges(0.6);
    peer_fail = 1'b1;
    cycles(16);
    if (u_ref.fo != u_ref.FO_DRAIN) fail("range_drain: peer_fail did not start the drain");

    // one record of each kind past the size, then in-range traffic
    posted_key = fresh_key();
    retire_key = alias_key[DRAIN_RETIRE - 256];
    live_key   = fresh_key();
    records.push_back(make_update(KIND_CTX_WRITE, DRAIN_WRITE));
    records.push_back(owned_update(KIND_CPL_POSTED, posted_key, DRAIN_WRITE, OWNER_NONE));
    records.push_back(owned_update(KIND_CPL_CONFIRM, confirm_key, DRAIN_CONFIRM, OWNER_NONE));
    records.push_back(owned_update(KIND_CTX_RETIRE, retire_key, DRAIN_RETIRE, OWNER_NONE));
    records.push_back(make_update(KIND_CTX_WRITE, DRAIN_LIVE));
    records.push_back(owned_update(KIND_CPL_POSTED, live_key, DRAIN_LIVE, OWNER_NONE));
    what = $sformatf("records past context %0d in DRAIN", CTX_ENTRIES - 1);
    foreach (records[i]) u_peer.send_queue.push_back(records[i]);
    wait_sent();
    wait_peer_idle(what);
    if (u_ref.fo != u_ref.FO_DRAIN) fail($sformatf("%s: the drain ended before the records were counted", what));
    expect_counter_step(8, errors_before, probe_outside(records), what);
    expect_counter_step(1, accepted_before, probe_flits(records), what);
    expect_status(6'b001_000, 6'b111_000);

    // the peer falls silent and the drain times out
    first_beat = u_qm.replay_beats.size();
    u_peer.enabled = 0;
    wait_walk(DRAIN_CYCLES + 8000);

    what = $sformatf("walk after %s", what);
    for (int back = 256; back <= 768; back += 256) begin
      walked = walked_context(first_beat, DRAIN_WRITE - back);
      if (walked != 0) fail($sformatf("%s: alias %0d of the write walked as %0d, expected posted 0", what, DRAIN_WRITE - back, walked));
      foreach (drain_posted_probes[probe]) begin
        index  = drain_posted_probes[probe] - back;
        walked = walked_context(first_beat, index);
        if (walked != 1) fail($sformatf("%s: alias %0d walked as %0d, expected unconfirmed", what, index, walked));
      end
    end
    walked = walked_context(first_beat, DRAIN_WRITE);
    if (walked != (DRAIN_WRITE < CTX_ENTRIES ? 1 : -1)) fail($sformatf("%s: context %0d walked as %0d", what, DRAIN_WRITE, walked));
    if (walked_context(first_beat, DRAIN_CONFIRM) != -1) fail($sformatf("%s: context %0d, confirmed or dropped, was walked", what, DRAIN_CONFIRM));
    if (walked_context(first_beat, DRAIN_RETIRE) != -1) fail($sformatf("%s: context %0d, retired or dropped, was walked", what, DRAIN_RETIRE));
    if (walked_context(first_beat, DRAIN_LIVE) != 1) fail($sformatf("%s: context %0d, posted after the records, was not walked as posted", what, DRAIN_LIVE));

    // a dropped record leaves the log alone
    expect_answers('{posted_key}, DRAIN_WRITE < CTX_ENTRIES, $sformatf("%s, key posted at %0d", what, DRAIN_WRITE));
    expect_answers('{retire_key}, !(DRAIN_RETIRE < CTX_ENTRIES), $sformatf("%s, alias key retired at %0d", what, DRAIN_RETIRE));
    expect_answers('{live_key}, 1, $sformatf("%s, key posted at %0d", what, DRAIN_LIVE));
    foreach (alias_key[i]) if (i != DRAIN_RETIRE - 256) expect_answers('{alias_key[i]}, 1, $sformatf("%s, alias %0d", what, i));

    failover_end();
    peer_comes_back();
    wait_quiet();
  endtask

  // ==========================================================================
  // Slice order around a context update past the size
  // ==========================================================================

  // A slice 0 that breaks the order is one protocol error whatever its
  // index. It starts no update, so each later slice of its update is a
  // middle slice with no update in progress and is counted as well
  // (interface 4.3, specification 4.2).
  typedef struct {
    update_t update;
    int      slice;
  } range_slice_t;

  function automatic range_slice_t range_slice(update_t update, int slice);
    range_slice_t item;
    item.update = update;
    item.slice  = slice;
    return item;
  endfunction

  function automatic int walked_reservation(int first_beat, int index);
    for (int i = first_beat; i < u_qm.replay_beats.size(); i++) begin
      if (u_qm.replay_beats[i][3:0] == REC_RESERVATION && u_qm.replay_beats[i][11:6] == 6'(index)) return 1;
    end
    return 0;
  endfunction

  task automatic send_range_slices(range_slice_t slices [$], int errors, string what);
    logic [31:0] errors_before, accepted_before;
    ring_read(8'h18, errors_before);
    ring_read(8'h11, accepted_before);
    foreach (slices[i]) u_peer.current_flits.push_back(update_flit(slices[i].update, slices[i].slice));
    wait_sent();
    wait_peer_idle(what);
    expect_counter_step(8, errors_before, errors, what);
    expect_counter_step(1, accepted_before, slices.size(), what);
  endtask

  task automatic run_range_order();
    range_slice_t slices [$];
    update_t      in_range, past_size, reservation, whole_context, whole_reservation;
    int           dropped_contexts [$];
    int           dropped_reservations [$];
    int           first_beat;
    string        what;
    start_run();

    // slice 0 past the size behind slice 2 of an update in range
    in_range  = make_update(KIND_CTX_WRITE, 100);
    past_size = make_update(KIND_CTX_WRITE, 1000);
    for (int s = 0; s < 3; s++) slices.push_back(range_slice(in_range, s));
    for (int s = 0; s < 6; s++) slices.push_back(range_slice(past_size, s));
    send_range_slices(slices, 1 + 5, "context 1000 whole behind slice 2 of context 100");
    dropped_contexts = '{100, 1000};

    // the same, with the rest of the update in range behind it
    slices.delete();
    in_range  = make_update(KIND_CTX_WRITE, 101);
    past_size = make_update(KIND_CTX_WRITE, 1001);
    for (int s = 0; s < 3; s++) slices.push_back(range_slice(in_range, s));
    slices.push_back(range_slice(past_size, 0));
    for (int s = 3; s < 6; s++) slices.push_back(range_slice(in_range, s));
    send_range_slices(slices, 1 + 3, "slice 0 of context 1001 inside context 101");
    dropped_contexts.push_back(101);
    dropped_contexts.push_back(1001);

    // a whole reservation between slices 1 and 2 of an update past the size
    slices.delete();
    past_size   = make_update(KIND_CTX_WRITE, 990);
    reservation = make_update(KIND_RSV_WRITE, 5);
    for (int s = 0; s < 2; s++) slices.push_back(range_slice(past_size, s));
    for (int s = 0; s < 4; s++) slices.push_back(range_slice(reservation, s));
    for (int s = 2; s < 6; s++) slices.push_back(range_slice(past_size, s));
    send_range_slices(slices, int'(past_size.index >= CTX_ENTRIES) + 4 + 4, "reservation 5 inside context 990");
    dropped_contexts.push_back(990);
    dropped_reservations.push_back(5);

    // reservation and context slices taken in turn
    slices.delete();
    past_size   = make_update(KIND_CTX_WRITE, 1015);
    reservation = make_update(KIND_RSV_WRITE, 6);
    for (int s = 0; s < 6; s++) begin
      slices.push_back(range_slice(past_size, s));
      if (s < 4) slices.push_back(range_slice(reservation, s));
    end
    send_range_slices(slices, int'(past_size.index >= CTX_ENTRIES) + 4 + 5, "reservation 6 and context 1015 in turn");
    dropped_contexts.push_back(1015);
    dropped_reservations.push_back(6);

    // an update past the size between slices 1 and 2 of a reservation
    slices.delete();
    past_size   = make_update(KIND_CTX_WRITE, 995);
    reservation = make_update(KIND_RSV_WRITE, 7);
    for (int s = 0; s < 2; s++) slices.push_back(range_slice(reservation, s));
    for (int s = 0; s < 6; s++) slices.push_back(range_slice(past_size, s));
    for (int s = 2; s < 4; s++) slices.push_back(range_slice(reservation, s));
    send_range_slices(slices, 1 + 5 + 2, "context 995 inside reservation 7");
    dropped_contexts.push_back(995);
    dropped_reservations.push_back(7);

    // whole updates are applied again
    slices.delete();
    whole_reservation = make_update(KIND_RSV_WRITE, 8);
    whole_context     = make_update(KIND_CTX_WRITE, 102);
    for (int s = 0; s < 4; s++) slices.push_back(range_slice(whole_reservation, s));
    for (int s = 0; s < 6; s++) slices.push_back(range_slice(whole_context, s));
    send_range_slices(slices, 0, "reservation 8 and context 102 after the broken updates");
    wait_quiet();

    what = "walk after the broken slice order";
    first_beat = u_qm.replay_beats.size();
    failover_walk();
    foreach (dropped_contexts[i]) begin
      if (walked_context(first_beat, dropped_contexts[i]) != -1) fail($sformatf("%s: context %0d was walked", what, dropped_contexts[i]));
    end
    foreach (dropped_reservations[i]) begin
      if (walked_reservation(first_beat, dropped_reservations[i])) fail($sformatf("%s: reservation %0d was walked", what, dropped_reservations[i]));
    end
    if (walked_context(first_beat, 102) != 0) fail($sformatf("%s: context 102 walked as %0d, expected posted 0", what, walked_context(first_beat, 102)));
    if (!walked_reservation(first_beat, 8)) fail($sformatf("%s: reservation 8 was not walked", what));
    failover_end();
    peer_comes_back();
    wait_quiet();
  endtask
