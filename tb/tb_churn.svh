// ============================================================================
// tb_churn.svh : completion log held full under retire and insert churn
// ============================================================================

  // Churn inserts of the run, +churn=N
  int churn_inserts = 2000;

  initial void'($value$plusargs("churn=%d", churn_inserts));

  function automatic logic [22:0] churn_key(ref bit live [logic [22:0]]);
    logic [22:0] key;
    do key = {7'($urandom_range(127)), 16'($urandom)}; while (live.exists(key));
    return key;
  endfunction

  // The log is filled to one key per context, then a retire of a random
  // live key and a posted flit of a new key follow each other, one filter
  // update every 4 cycles, with queries on 30% of cycles. The model judges
  // every answer. No insert may be dropped.
  task automatic run_churn();
    logic [22:0] key_of [CTX_ENTRIES];
    logic [22:0] retired [$];
    logic [22:0] keys [$];
    bit          live [logic [22:0]];
    logic [31:0] overflows, moves;
    int          index, done, pick;
    start_run();
    u_qm.query_permille = 300;

    // fill
    for (int i = 0; i < CTX_ENTRIES; i++) begin
      key_of[i] = churn_key(live);
      live[key_of[i]] = 1;
      send_completion(KIND_CPL_POSTED, key_of[i], i);
    end
    wait_sent(8 * CTX_ENTRIES);
    wait_quiet();
    if (u_ref.live_keys != CTX_ENTRIES) fail($sformatf("model holds %0d live keys after the fill, expected %0d", u_ref.live_keys, CTX_ENTRIES));

    // churn
    done = 0;
    while (done < churn_inserts || u_peer.send_queue.size() > 0 || u_peer.current_flits.size() > 0) begin
      if (done < churn_inserts && u_peer.send_queue.size() < 4) begin
        index = $urandom_range(CTX_ENTRIES - 1);
        send_completion(KIND_CTX_RETIRE, key_of[index], index);
        live.delete(key_of[index]);
        retired.push_back(key_of[index]);
        if (retired.size() > 64) void'(retired.pop_front());
        key_of[index] = churn_key(live);
        live[key_of[index]] = 1;
        send_completion(KIND_CPL_POSTED, key_of[index], index);
        done++;
      end
      if (u_qm.query_queue.size() < 2) begin
        pick = $urandom_range(3);
        if (pick < 2) u_qm.query_queue.push_back(key_of[$urandom_range(CTX_ENTRIES - 1)]);
        else if (pick == 2 && retired.size() > 0) u_qm.query_queue.push_back(retired[$urandom_range(retired.size() - 1)]);
        else u_qm.query_queue.push_back({7'($urandom_range(127)), 16'($urandom)});
      end
      cycles(1);
    end
    wait_quiet();

    // every live key still a duplicate, nothing dropped
    foreach (key_of[i]) keys.push_back(key_of[i]);
    u_qm.query_permille = 1000;
    expect_answers(keys, 1, "live after the churn");
    ring_read(8'h1C, overflows);
    ring_read(8'h1E, moves);
    if (overflows != 0) fail($sformatf("COUNT[12] reads %0d after %0d churn inserts with %0d live keys", overflows, done, CTX_ENTRIES));
    $display("run churn: %0d churn inserts with %0d live keys, COUNT[12] %0d, COUNT[14] %0d, %0d query answers",
             done, CTX_ENTRIES, overflows, moves, u_ref.filter_answers);
  endtask
