// ============================================================================
// tb_filter_directed.svh : directed completion log removes and moves
// ============================================================================

  // ==========================================================================
  // Remove held back by queries
  // ==========================================================================

  // watched queries and retire flit
  logic [22:0] watched_key = '0;
  bit          watching = 0;
  longint      watch_edge = 0;
  longint      retire_edge = -1;
  int          stray_queries = 0;
  longint      watched_open [$];
  longint      watched_edges [$];
  bit          watched_answers [$];

  always @(posedge core_clk) begin
    watch_edge++;
    if (core_rst_n !== 1'b1 || !watching) begin
      watched_open.delete();
    end else begin
      if (flt_rsp_valid === 1'b1 && watched_open.size() > 0) begin
        watched_edges.push_back(watched_open.pop_front());
        watched_answers.push_back(flt_rsp_dup === 1'b1);
      end
      if (flt_req_valid === 1'b1 && flt_req_ready === 1'b1) begin
        if ({flt_req_qid, flt_req_cid} != watched_key) stray_queries++;
        watched_open.push_back(watch_edge);
      end
      if (lrx_valid === 1'b1 && lrx_link_up === 1'b1 && flit_crc_good(lrx_flit) && retire_edge < 0 &&
          lrx_flit[85:82] == FLIT_CTX_RETIRE && {lrx_flit[16:10], lrx_flit[32:17]} == watched_key) begin
        retire_edge = watch_edge;
      end
    end
  end

  // With a query on every cycle the retire waits in the update queue until
  // it is urgent, so a query accepted 8 or more edges after the flit can
  // still read the key from its bank. It must answer not duplicate all the
  // same.
  task automatic remove_under_queries(logic [22:0] key, int index, int lead, output int latest);
    int in_window = 0;
    int early     = 0;
    int late      = 0;
    int first_late;
    watched_key   = key;
    retire_edge   = -1;
    stray_queries = 0;
    watched_edges.delete();
    watched_answers.delete();
    watching = 1;
    repeat (lead + 60) u_qm.query_queue.push_back(key);
    cycles(lead);
    send_completion(KIND_CTX_RETIRE, key, index);
    wait_sent();
    wait_queries();
    cycles(8);
    watching = 0;

    latest = -100;
    if (stray_queries > 0) fail($sformatf("%0d queries of other keys entered the stream of qid %0d cid %04h",
                                          stray_queries, key[22:16], key[15:0]));
    if (retire_edge < 0) begin
      fail($sformatf("the retire flit of qid %0d cid %04h was not seen on lrx", key[22:16], key[15:0]));
      return;
    end
    foreach (watched_edges[i]) begin
      longint offset;
      offset = watched_edges[i] - retire_edge;
      if (watched_answers[i] && offset > latest) latest = int'(offset);
      if (offset < 0 && !watched_answers[i]) early++;
      if (offset >= 8 && watched_answers[i]) begin
        if (late == 0) first_late = int'(offset);
        late++;
      end
      if (offset >= 8 && offset < 16) in_window++;
    end
    if (early > 0) begin
      fail($sformatf("qid %0d cid %04h answered not duplicate to %0d queries accepted before its retire flit",
                     key[22:16], key[15:0], early));
    end
    if (late > 0) begin
      fail($sformatf("qid %0d cid %04h answered duplicate to %0d queries accepted 8 or more edges after its retire flit, the first %0d edges after it",
                     key[22:16], key[15:0], late, first_late));
    end
    if (in_window < 6) fail($sformatf("only %0d queries accepted 8 to 15 edges after the retire flit", in_window));
  endtask

  task automatic run_remove_pending();
    logic [22:0] keys [$];
    int          latest, worst;
    start_run();
    u_qm.query_permille = 1000;
    for (int i = 0; i < 12; i++) begin
      keys.push_back({7'd115, 16'(16'hD100 + i)});
      send_completion(KIND_CPL_POSTED, keys[i], 600 + i);
    end
    wait_sent();
    wait_quiet();
    expect_answers(keys, 1, "posted before the retires");

    // the query stream starts 4 to 15 edges ahead of the retire
    worst = -100;
    foreach (keys[i]) begin
      remove_under_queries(keys[i], 600 + i, 4 + i, latest);
      if (latest > worst) worst = latest;
      cycles(20);
    end
    wait_quiet();
    expect_answers(keys, 0, "retired under queries");
    $display("run remove_pending: latest duplicate answer %0d edges after a retire flit", worst);
  endtask

  // ==========================================================================
  // Relocation move into way 1
  // ==========================================================================

  // hash masks, bit 0 first; bit 8 only addresses ways of 512 slots
  logic [22:0] hash_masks [4][9] = '{
    '{23'h681028, 23'h11A422, 23'h0950B0, 23'h006A58, 23'h07C082, 23'h068B01, 23'h340C03, 23'h0214C5, 23'h084931},
    '{23'h002D19, 23'h0AE110, 23'h0C1204, 23'h106846, 23'h61C003, 23'h4E0501, 23'h368880, 23'h40062E, 23'h0023CC},
    '{23'h1082B2, 23'h096044, 23'h484040, 23'h232520, 23'h540242, 23'h007AA0, 23'h07048A, 23'h2C0C09, 23'h6A0112},
    '{23'h19C005, 23'h301216, 23'h5C0841, 23'h02A88A, 23'h002B91, 23'h611048, 23'h222650, 23'h0A50A8, 23'h0045CC}};

  function automatic int slot_of(int way, logic [22:0] key);
    slot_of = 0;
    for (int b = 0; b < LOG_SET_BITS; b++) slot_of |= int'(^(key & hash_masks[way][b])) << b;
  endfunction

  // With every slot taken, one way 1 key is retired and a key whose four
  // slots are full is inserted. The freed slot is chosen so that the only
  // free slot that relocation finds is the way 2 occupant's slot in way 1,
  // at an address with bit 1 set. That occupant moves there in one move and
  // the insert takes its way 2 slot.
  task automatic run_relocation_move();
    logic [22:0] owner [LOG_WAYS][LOG_SETS];
    logic [22:0] table_keys [$];
    logic [22:0] nearby [$];
    logic [22:0] key, way0_key, mover;
    logic [31:0] moves_before, moves_after;
    logic [1:0]  status;
    int          candidate, target;
    start_run();
    u_qm.query_permille = 1000;

    // group g fills way g
    post_slot_keys(table_keys);
    foreach (table_keys[i]) owner[i / LOG_SETS][slot_of(i / LOG_SETS, table_keys[i])] = table_keys[i];
    wait_sent(40000);
    wait_quiet();

    candidate = 0;
    for (int trial = 0; trial < 4; trial++) begin
      bit found = 0;
      while (!found && candidate < 4096) begin
        key = {7'd116, 16'(16'hE000 + candidate)};
        candidate++;
        way0_key = owner[0][slot_of(0, key)];
        mover    = owner[2][slot_of(2, key)];
        target   = slot_of(1, mover);
        found    = target[1] && target != slot_of(1, key) && target != slot_of(1, way0_key);
      end
      if (!found) begin
        fail("no insert key leads relocation to a way 1 slot with bit 1 set");
        return;
      end

      send_completion(KIND_CTX_RETIRE, owner[1][target], 640 + trial);
      wait_sent();
      wait_quiet();
      ring_access(0, 8'h1E, '0, 0, status, moves_before);
      send_completion(KIND_CPL_POSTED, key, 650 + trial);
      wait_sent();
      wait_quiet();
      cycles(40);
      ring_access(0, 8'h1E, '0, 0, status, moves_after);
      if (moves_after != moves_before + 1) begin
        fail($sformatf("insert of qid %0d cid %04h made %0d relocation moves, expected 1",
                       key[22:16], key[15:0], moves_after - moves_before));
      end

      // keys next to the move
      nearby.delete();
      nearby.push_back(key);
      nearby.push_back(mover);
      nearby.push_back(owner[1][target ^ 2]);
      nearby.push_back(way0_key);
      expect_answers(nearby, 1, "relocation into way 1");
      expect_answers('{owner[1][target]}, 0, "retired to free the way 1 slot");
      owner[1][target] = mover;
      owner[2][slot_of(2, key)] = key;
    end

    // every key still in its slot
    table_keys.delete();
    for (int way = 0; way < LOG_WAYS; way++) foreach (owner[way][i]) table_keys.push_back(owner[way][i]);
    expect_answers(table_keys, 1, "full log after the relocation moves");
    read_counters();
  endtask
