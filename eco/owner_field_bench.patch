diff --git a/design.json b/design.json
index e4b465b..47f8a5a 100644
--- a/design.json
+++ b/design.json
@@ -77,7 +77,7 @@
       "+test=fill+secded",
       "+test=inject_rearm",
       "+test=reset_edge+reset_access",
-      "+test=directed"
+      "+test=directed+owner_field+owner_edge+owner_after_end+owner_refail+revision"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/ref/mir_ref.sv b/model/ref/mir_ref.sv
index 8fc8462..7f6af9a 100644
--- a/model/ref/mir_ref.sv
+++ b/model/ref/mir_ref.sv
@@ -45,6 +45,7 @@ module mir_ref
   // ==========================================================================
 
   int      errors = 0;
+  int      printed = 0;
   longint  cycle = 0;
   int      release_edges = 0;
   int      ring_release_edges = 0;
@@ -52,7 +53,7 @@ module mir_ref
 
   function automatic void fail(string text);
     errors++;
-    if (errors <= 40) $display("BENCH ERROR model cycle %0d: %s", cycle, text);
+    if (printed++ < 40) $display("BENCH ERROR model cycle %0d: %s", cycle, text);
   endfunction
 
   // ==========================================================================
@@ -81,6 +82,8 @@ module mir_ref
   // Registers and counters
   // ==========================================================================
 
+  localparam logic [31:0] REVISION = 32'h0000_0102;
+
   logic [15:0] cfg_retx_timeout = 16'd1024;
   logic [15:0] cfg_drain_time   = 16'd256;
 
@@ -319,6 +322,15 @@ module mir_ref
   bit      optional_taken = 0;
   int      optional_delivered = 0;
 
+  // Captured updates that name a taken-over context, which never reach the
+  // peer. They are kept only to name such an update if the peer gets one.
+  update_t taken_captured [$];
+
+  function automatic bit taken_was_captured(update_t update);
+    foreach (taken_captured[i]) if (update_clean(taken_captured[i]) == update) return 1;
+    return 0;
+  endfunction
+
   function automatic void peer_restarted();
     redeliver_from = 0;
   endfunction
@@ -341,12 +353,16 @@ module mir_ref
     end
     while (expected_updates.size() > 0 && expected_updates[0].optional &&
            update_clean(expected_updates[0].update) != update) begin
-      if (optional_taken && expected_updates[0].update.kind != KIND_CTX_RETIRE) begin
+      if (optional_taken && (expected_updates[0].update.kind != KIND_CTX_RETIRE || owner_own(expected_updates[0].update))) begin
         fail($sformatf("%s, captured as failover ended, was lost behind a later beat that reached the peer",
                        update_text(expected_updates[0].update)));
       end
       void'(expected_updates.pop_front());
     end
+    if ((expected_updates.size() == 0 || update_clean(expected_updates[0].update) != update) && taken_was_captured(update)) begin
+      fail($sformatf("peer received %s, which the queue manager captured for a taken-over context", update_text(update)));
+      return;
+    end
     if (expected_updates.size() == 0) begin
       fail($sformatf("peer received %s that the queue manager never captured", update_text(update)));
       return;
@@ -380,10 +396,12 @@ module mir_ref
   // A beat still in capture when failover ends reaches the peer after the
   // SYNC exchange, so it belongs to the generation that the end starts. A
   // CTX_RETIRE known to be taken in failover is dropped instead, and one
-  // taken as failover ends may go either way.
+  // taken as failover ends may go either way. An update that names its owner
+  // goes as its owner gives, whatever the edge.
   function automatic void expect_after_end(update_t update, bit optional);
     expected_t entry;
-    if (update.kind == KIND_CTX_RETIRE && !optional) return;
+    if (owner_taken(update)) return;
+    if (update.kind == KIND_CTX_RETIRE && !owner_own(update) && !optional) return;
     entry.update     = update;
     entry.generation = generation + 1;
     entry.stamp      = cycle;
@@ -781,7 +799,7 @@ module mir_ref
   // ==========================================================================
 
   function automatic bit register_known(logic [7:0] address);
-    return address <= 8'h07 || (address >= 8'h10 && address <= 8'h1F);
+    return address <= 8'h08 || (address >= 8'h10 && address <= 8'h1F);
   endfunction
 
   function automatic bit register_writable(logic [7:0] address);
@@ -859,6 +877,7 @@ module mir_ref
         cfg_scratch    = want_data;
         scratch_either = 0;
       end
+      8'h08: want_data = REVISION;
       default: begin
         known_data = count_exact[address - 8'h10];
         want_data  = count[address - 8'h10];
@@ -1081,17 +1100,27 @@ module mir_ref
       return;
     end
     if (fo_end_pending && !end_capture_ok) fail("bench captured a beat while FAILOVER_END was in flight");
+
+    // An update of a taken-over context never reaches the peer, and only its
+    // retire, taken in failover, changes the mirror. One of an own context
+    // goes as an update of another kind.
+    if (owner_taken(update)) begin
+      taken_captured.push_back(update);
+      if (taken_captured.size() > 200) void'(taken_captured.pop_front());
+      if (fo == FO_NORMAL || update.kind != KIND_CTX_RETIRE) return;
+    end
+
     // A retire taken as failover ends is applied, dropped or, once failover
     // has ended, sent. The end's clear takes its key, and queries from the
     // request on may answer not duplicate, so the log is left to the clear.
     if (fo_end_pending && end_capture_ok && fo != FO_NORMAL) begin
       expect_after_end(update, 1);
-      if (update.kind == KIND_CTX_RETIRE && walk_built) walk_optional_context(update.index);
+      if (update.kind == KIND_CTX_RETIRE && !owner_own(update) && walk_built) walk_optional_context(update.index);
       return;
     end
     if (fo != FO_NORMAL) begin
-      if (update.kind == KIND_CTX_RETIRE) begin
-        if (cycle - fo_entry_cycle < 12 && !near_fail_ok) fail("bench captured a retire within 12 edges of peer_fail");
+      if (update.kind == KIND_CTX_RETIRE && !owner_own(update)) begin
+        if (cycle - fo_entry_cycle < 12 && !near_fail_ok && !owner_taken(update)) fail("bench captured a retire within 12 edges of peer_fail");
         ctx_valid[update.index]     = 0;
         ctx_posted[update.index]    = 0;
         ctx_confirmed[update.index] = 0;
@@ -1124,6 +1153,7 @@ module mir_ref
         update.data[63:0] = beat0[255:192];
       end
       default: begin
+        update.owner = beat0[5:4];
         update.index = beat0[15:6];
         update.qid   = beat0[22:16];
         update.cid   = beat0[47:32];
diff --git a/model/ref/mir_ref_pkg.sv b/model/ref/mir_ref_pkg.sv
index 48f2864..3590604 100644
--- a/model/ref/mir_ref_pkg.sv
+++ b/model/ref/mir_ref_pkg.sv
@@ -17,6 +17,10 @@ package mir_ref_pkg;
   localparam logic [3:0] KIND_CTX_RETIRE  = 4'd5;
   localparam logic [3:0] KIND_CPL_CONFIRM = 4'd6;
 
+  localparam logic [1:0] OWNER_NONE  = 2'd0;
+  localparam logic [1:0] OWNER_OWN   = 2'd1;
+  localparam logic [1:0] OWNER_TAKEN = 2'd2;
+
   localparam logic [3:0] FLIT_SYNC        = 4'd0;
   localparam logic [3:0] FLIT_CTX0        = 4'd1;
   localparam logic [3:0] FLIT_RSV0        = 4'd7;
@@ -33,8 +37,11 @@ package mir_ref_pkg;
 
   // One update of either side. The index field holds the context index, the
   // reservation index or the queue, and data holds 480, 256 or 64 bits.
+  // Owner is the field of a capture beat of a completion kind. Flits carry
+  // no owner, so it is 0 in every update that the peer delivers.
   typedef struct packed {
     logic [3:0]   kind;
+    logic [1:0]   owner;
     logic [9:0]   index;
     logic [6:0]   qid;
     logic [15:0]  cid;
@@ -57,6 +64,15 @@ package mir_ref_pkg;
     return kind == KIND_CPL_POSTED || kind == KIND_CTX_RETIRE || kind == KIND_CPL_CONFIRM;
   endfunction
 
+  function automatic bit owner_own(update_t update);
+    return is_completion_kind(update.kind) && update.owner == OWNER_OWN;
+  endfunction
+
+  // Owner 3 is handled as 2
+  function automatic bit owner_taken(update_t update);
+    return is_completion_kind(update.kind) && update.owner[1];
+  endfunction
+
   function automatic bit is_paced_flit(logic [3:0] flit_kind);
     return flit_kind == FLIT_CPL_POSTED || flit_kind == FLIT_CTX_RETIRE;
   endfunction
@@ -66,13 +82,15 @@ package mir_ref_pkg;
   endfunction
 
   function automatic string update_text(update_t update);
+    string owner;
+    owner = update.owner != OWNER_NONE && is_completion_kind(update.kind) ? $sformatf(" owner=%0d", update.owner) : "";
     case (update.kind)
       KIND_CTX_WRITE:   return $sformatf("CTX_WRITE idx=%0d data[31:0]=%08h", update.index, update.data[31:0]);
       KIND_RSV_WRITE:   return $sformatf("RSV_WRITE idx=%0d data[31:0]=%08h", update.index, update.data[31:0]);
       KIND_QP_WRITE:    return $sformatf("QP_WRITE q=%0d ptr=%016h", update.index, update.data[63:0]);
-      KIND_CPL_POSTED:  return $sformatf("CPL_POSTED idx=%0d qid=%0d cid=%04h", update.index, update.qid, update.cid);
-      KIND_CTX_RETIRE:  return $sformatf("CTX_RETIRE idx=%0d qid=%0d cid=%04h", update.index, update.qid, update.cid);
-      KIND_CPL_CONFIRM: return $sformatf("CPL_CONFIRM idx=%0d qid=%0d cid=%04h", update.index, update.qid, update.cid);
+      KIND_CPL_POSTED:  return $sformatf("CPL_POSTED idx=%0d qid=%0d cid=%04h%s", update.index, update.qid, update.cid, owner);
+      KIND_CTX_RETIRE:  return $sformatf("CTX_RETIRE idx=%0d qid=%0d cid=%04h%s", update.index, update.qid, update.cid, owner);
+      KIND_CPL_CONFIRM: return $sformatf("CPL_CONFIRM idx=%0d qid=%0d cid=%04h%s", update.index, update.qid, update.cid, owner);
       default:          return $sformatf("kind %0d", update.kind);
     endcase
   endfunction
@@ -201,6 +219,7 @@ package mir_ref_pkg;
         word[255:192] = update.data[63:0];
       end
       default: begin
+        word[5:4]   = update.owner;
         word[15:6]  = update.index;
         word[22:16] = update.qid;
         word[47:32] = update.cid;
diff --git a/tb/tb_owner_tests.svh b/tb/tb_owner_tests.svh
new file mode 100644
index 0000000..4e9d3a8
--- /dev/null
+++ b/tb/tb_owner_tests.svh
@@ -0,0 +1,508 @@
+// ============================================================================
+// tb_owner_tests.svh : owner field of completion beats and REVISION
+// ============================================================================
+
+  // ==========================================================================
+  // Helpers
+  // ==========================================================================
+
+  function automatic update_t owned_update(logic [3:0] kind, logic [22:0] key, int index, logic [1:0] owner);
+    update_t update;
+    update = make_update(kind, index);
+    {update.qid, update.cid} = key;
+    update.owner = owner;
+    return update;
+  endfunction
+
+  // CPL_POSTED, CTX_RETIRE and CPL_CONFIRM flits of key taken on ltx after
+  // edge from
+  function automatic int completion_flits(longint from, logic [22:0] key);
+    int total = 0;
+    foreach (ltx_notes[i]) begin
+      total += int'(ltx_notes[i].stamp > from && ltx_notes[i].key == key &&
+                    ltx_notes[i].kind >= FLIT_CPL_POSTED && ltx_notes[i].kind <= FLIT_CPL_CONFIRM);
+    end
+    return total;
+  endfunction
+
+  task automatic read_update_errors(output logic [31:0] value);
+    ring_read(8'h19, value);
+  endtask
+
+  // The walk runs with rpl_ready low until 40 cycles after its first beat,
+  // so that retires applied at its start beat the search to later groups.
+  task automatic held_walk(int first_beat, string what);
+    int waited = 0;
+    while (rpl_valid !== 1'b1 && waited < 2000) begin
+      cycles(1);
+      waited++;
+    end
+    cycles(40);
+    u_qm.replay_permille = 1000;
+    wait_end_beat(first_beat, what);
+  endtask
+
+  task automatic expect_window_keys(string what);
+    logic [22:0] keys [$];
+    foreach (window_posted[i]) if (window_posted[i]) keys.push_back(window_key[i]);
+    expect_answers(keys, 1, what);
+  endtask
+
+  // ==========================================================================
+  // Retires with the owner named at the peer_fail edge
+  // ==========================================================================
+
+  // Edge of each retire's beat, counted from edge n
+  task automatic edge_offsets(longint start, update_t retires [$], string what, output int offsets [$]);
+    longint stamp;
+    offsets.delete();
+    foreach (retires[i]) begin
+      stamp = retire_taken(start, {retires[i].qid, retires[i].cid});
+      if (stamp < 0) fail($sformatf("%s: retire of context %0d was not taken", what, retires[i].index));
+      offsets.push_back(int'(stamp - peer_fail_edge));
+    end
+  endtask
+
+  // ---------------------------------------------------------------- own
+  // The queue manager sees peer_fail rise in the same cycle as the engine,
+  // so an own retire that it drives in that cycle is taken at edge n. Own
+  // retires of valid peer context indexes, each with the peer's key, are
+  // taken at edges n - 1 to n + 2. An owner named own is never applied, so
+  // the walk holds every valid peer context and every peer key still
+  // answers duplicate. Release 1.1 applies the ones taken from edge n on.
+  task automatic edge_own();
+    update_t retires [$];
+    int      indexes [4] = '{300, 40, 555, 767};
+    int      offsets [$];
+    int      first_beat;
+    longint  start;
+    string   what;
+    what = "own retires at the peer_fail edge";
+    window_peer_contexts();
+    foreach (indexes[i]) retires.push_back(owned_update(KIND_CTX_RETIRE, window_key[indexes[i]], indexes[i], OWNER_OWN));
+
+    first_beat = u_qm.replay_beats.size();
+    u_qm.replay_permille = 0;
+    u_peer.enabled = 0;
+    start = cycle;
+
+    // Beats pushed between edges are taken from two edges later, and
+    // peer_fail set between edges is sampled at the next edge, so the first
+    // beat is taken at edge n - 1. A write made as the task wakes on an edge
+    // is sampled at that same edge by one simulator and at the next by
+    // another, so none is made there.
+    between_edges(0.5);
+    foreach (retires[i]) u_qm.capture_queue.push_back(retires[i]);
+    cycles(1);
+    between_edges(0.6);
+    peer_fail = 1'b1;
+    cycles(8);
+    edge_offsets(start, retires, what, offsets);
+    foreach (offsets[i]) begin
+      if (offsets[i] != i - 1) fail($sformatf("%s: retire of context %0d taken at edge %s, meant for edge %s", what, indexes[i],
+                                              edge_text(offsets[i]), edge_text(i - 1)));
+    end
+
+    held_walk(first_beat, what);
+    check_window_walk(first_beat, what);
+    expect_window_keys($sformatf("%s, peer keys after the walk", what));
+    failover_end();
+    peer_comes_back();
+    wait_quiet();
+
+    // taken in failover, so never sent
+    for (int i = 1; i < retires.size(); i++) begin
+      if (retire_flits_of(0, {retires[i].qid, retires[i].cid}) != 0) begin
+        fail($sformatf("%s: own retire of context %0d, taken at edge %s, was sent", what, indexes[i], edge_text(offsets[i])));
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------- taken over
+  // With the link down, two QP_WRITE beats wait at the head of capture, and
+  // retires with owner 2 of valid peer contexts are taken behind them from
+  // edge n - 1 on. One taken before edge n is still held when failover
+  // starts and is never applied. One taken at edge n or later is applied
+  // once the walk starts, so its context is left out and its key answers
+  // not duplicate. None reaches the peer.
+  task automatic edge_taken();
+    update_t retires [$];
+    int      indexes [3] = '{300, 555, 767};
+    int      offsets [$];
+    int      first_beat, early, late;
+    longint  start;
+    string   what;
+    what = "taken-over retires at the peer_fail edge";
+    window_peer_contexts();
+    foreach (indexes[i]) retires.push_back(owned_update(KIND_CTX_RETIRE, window_key[indexes[i]], indexes[i], OWNER_TAKEN));
+
+    first_beat = u_qm.replay_beats.size();
+    u_qm.replay_permille = 0;
+    u_peer.link = 0;
+    cycles(12);
+    u_peer.enabled = 0;
+    u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, 3));
+    u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, 4));
+    cycles(10);
+    start = cycle;
+    between_edges(0.5);
+    foreach (retires[i]) u_qm.capture_queue.push_back(retires[i]);
+    cycles(1);
+    between_edges(0.6);
+    peer_fail = 1'b1;
+    cycles(12);
+    edge_offsets(start, retires, what, offsets);
+
+    early = 0;
+    late  = 0;
+    foreach (offsets[i]) begin
+      if (offsets[i] < 0) begin
+        early++;
+      end else begin
+        late++;
+        window_data.delete(indexes[i]);
+        window_posted.delete(indexes[i]);
+      end
+    end
+    $display("run %s: %s taken at edges %s, %s and %s", test, what, edge_text(offsets[0]), edge_text(offsets[1]), edge_text(offsets[2]));
+    if (early == 0 || late == 0) fail($sformatf("%s: %0d retires taken before edge n and %0d at edge n or later, expected some of each", what, early, late));
+    held_walk(first_beat, what);
+    check_window_walk(first_beat, what);
+    foreach (offsets[i]) begin
+      expect_answers('{window_key[indexes[i]]}, offsets[i] < 0, $sformatf("%s, retire taken at edge %s", what, edge_text(offsets[i])));
+    end
+
+    u_peer.link = 1;
+    cycles(10);
+    failover_end();
+    peer_comes_back();
+    wait_quiet();
+    foreach (retires[i]) begin
+      if (retire_flits_of(0, {retires[i].qid, retires[i].cid}) != 0) begin
+        fail($sformatf("%s: retire of context %0d, taken at edge %s, was sent", what, indexes[i], edge_text(offsets[i])));
+      end
+    end
+  endtask
+
+  task automatic run_owner_edge();
+    start_run();
+    edge_own();
+    start_run();
+    edge_taken();
+  endtask
+
+  // ==========================================================================
+  // Owner named in NORMAL and in failover
+  // ==========================================================================
+
+  // ---------------------------------------------------------------- NORMAL
+  // Completions of unnamed and own contexts reach the peer in the order
+  // taken, between QP_WRITE beats. Those of taken-over contexts, with owner
+  // 2 or 3, are dropped without an update error.
+  task automatic owner_normal();
+    logic [22:0] sent_keys [$];
+    logic [22:0] dropped_keys [$];
+    logic [31:0] errors_before, errors_after;
+    logic [3:0]  kinds [3] = '{KIND_CPL_POSTED, KIND_CPL_CONFIRM, KIND_CTX_RETIRE};
+    longint      start;
+    read_update_errors(errors_before);
+    start = cycle;
+    for (int i = 0; i < 12; i++) begin
+      sent_keys.push_back(fresh_key());
+      dropped_keys.push_back(fresh_key());
+      foreach (kinds[k]) begin
+        u_qm.capture_queue.push_back(owned_update(kinds[k], sent_keys[i], 100 + i, i % 2 ? OWNER_OWN : OWNER_NONE));
+        u_qm.capture_queue.push_back(owned_update(kinds[k], dropped_keys[i], 100 + i, i % 2 ? 2'd3 : OWNER_TAKEN));
+      end
+      u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, i));
+    end
+    wait_quiet();
+    foreach (sent_keys[i]) begin
+      if (completion_flits(start, sent_keys[i]) != 3) begin
+        fail($sformatf("owner %0d in NORMAL: %0d of 3 completion flits of context %0d sent", i % 2, completion_flits(start, sent_keys[i]), 100 + i));
+      end
+      if (completion_flits(start, dropped_keys[i]) != 0) begin
+        fail($sformatf("owner %0d in NORMAL: %0d completion flits of context %0d sent", i % 2 ? 3 : 2, completion_flits(start, dropped_keys[i]), 100 + i));
+      end
+    end
+    read_update_errors(errors_after);
+    if (errors_after != errors_before) fail($sformatf("owner named in NORMAL: COUNT[9] went from %0d to %0d", errors_before, errors_after));
+  endtask
+
+  // ---------------------------------------------------------------- failover
+  // In the drain the queue manager presents an own retire and an own
+  // CPL_CONFIRM of valid peer context indexes, CPL_POSTED beats of the
+  // unposted contexts 700 (own) and 0 (owner 2), a CPL_CONFIRM of context
+  // 767 with owner 3, and taken-over retires of contexts 555 (owner 3) and
+  // 300 (owner 2). Only the two taken-over retires are applied, once the
+  // walk starts.
+  task automatic owner_failover();
+    update_t     beats [$];
+    logic [22:0] fresh [$];
+    logic [22:0] gone [$];
+    logic [31:0] errors_before, errors_after;
+    int          first_beat;
+    longint      start;
+    string       what;
+    what = "owner named in failover";
+    window_peer_contexts();
+    read_update_errors(errors_before);
+    fresh.push_back(fresh_key());
+    fresh.push_back(fresh_key());
+    beats.push_back(owned_update(KIND_CTX_RETIRE, window_key[40], 40, OWNER_OWN));
+    beats.push_back(owned_update(KIND_CPL_CONFIRM, window_key[40], 40, OWNER_OWN));
+    beats.push_back(owned_update(KIND_CPL_POSTED, fresh[0], 700, OWNER_OWN));
+    beats.push_back(owned_update(KIND_CPL_POSTED, fresh[1], 0, OWNER_TAKEN));
+    beats.push_back(owned_update(KIND_CPL_CONFIRM, window_key[767], 767, 2'd3));
+    beats.push_back(owned_update(KIND_CTX_RETIRE, window_key[555], 555, 2'd3));
+    beats.push_back(owned_update(KIND_CTX_RETIRE, window_key[300], 300, OWNER_TAKEN));
+
+    first_beat = u_qm.replay_beats.size();
+    u_qm.replay_permille = 0;
+    u_peer.enabled = 0;
+    between_edges(0.6);
+    peer_fail = 1'b1;
+    cycles(20);
+    start = cycle;
+    foreach (beats[i]) u_qm.capture_queue.push_back(beats[i]);
+    cycles(20);
+    expect_status(6'b001_000, 6'b111_000);
+
+    gone.push_back(window_key[555]);
+    gone.push_back(window_key[300]);
+    window_data.delete(555);
+    window_posted.delete(555);
+    window_data.delete(300);
+    window_posted.delete(300);
+    window_key.delete(555);
+    window_key.delete(300);
+    held_walk(first_beat, what);
+    check_window_walk(first_beat, what);
+    expect_window_keys($sformatf("%s, peer keys after the walk", what));
+    expect_answers(gone, 0, $sformatf("%s, retired with owner 2 and 3", what));
+    expect_answers(fresh, 0, $sformatf("%s, CPL_POSTED with owner 1 and 2", what));
+
+    failover_end();
+    peer_comes_back();
+    wait_quiet();
+    foreach (beats[i]) begin
+      if (completion_flits(start, {beats[i].qid, beats[i].cid}) != 0) begin
+        fail($sformatf("%s: %s, taken in failover, was sent", what, update_text(beats[i])));
+      end
+    end
+    read_update_errors(errors_after);
+    if (errors_after != errors_before) fail($sformatf("%s: COUNT[9] went from %0d to %0d", what, errors_before, errors_after));
+  endtask
+
+  task automatic run_owner_field();
+    start_run();
+    owner_normal();
+    owner_failover();
+    owner_normal();
+    read_counters();
+  endtask
+
+  // ==========================================================================
+  // Taken-over commands after FAILOVER_END
+  // ==========================================================================
+
+  // Retires of taken-over contexts, with owner 2 or 3 and each followed by a
+  // CPL_CONFIRM with owner 2, stream into capture from the end of the walk
+  // until after the FAILOVER_END response, with an own retire after every
+  // third pair. Retires leave capture only every four cycles in the walk, so
+  // capture is full when failover ends and the last beats are taken after
+  // it. Then, with the peer back, commands taken over in that failover
+  // complete: CPL_POSTED, CPL_CONFIRM and CTX_RETIRE with owner 2 or 3,
+  // between unnamed updates. No update of a taken-over context may reach the
+  // peer and COUNT[9] must not move, while an own retire taken after the end
+  // is sent. The queue manager's duty forbids the taken-over beats once
+  // FAILOVER_END is written, so the run sets it aside to show the engine's
+  // own handling.
+  task automatic run_owner_after_end();
+    logic [22:0] streamed [$];
+    logic [22:0] own [$];
+    logic [22:0] completed [$];
+    logic [31:0] errors_before, errors_after;
+    logic [3:0]  kinds [3] = '{KIND_CPL_POSTED, KIND_CPL_CONFIRM, KIND_CTX_RETIRE};
+    longint      start, marker, stamp;
+    int          from, late;
+    string       what;
+    what = "taken over, completed after FAILOVER_END";
+    start_run();
+    posted_contexts(320, 24, streamed);
+    posted_contexts(400, 6, completed);
+    read_update_errors(errors_before);
+    failover_walk();
+    u_qm.keep_duty = 0;
+
+    // streamed through the write
+    u_ref.end_capture_ok = 1;
+    u_ref.failover_end_request();
+    start = cycle;
+    from  = reset_sync_stamps.size();
+    foreach (streamed[i]) begin
+      u_qm.capture_queue.push_back(owned_update(KIND_CTX_RETIRE, streamed[i], 320 + i, i % 3 == 2 ? 2'd3 : OWNER_TAKEN));
+      u_qm.capture_queue.push_back(owned_update(KIND_CPL_CONFIRM, streamed[i], 320 + i, OWNER_TAKEN));
+      if (i % 3 == 0) begin
+        own.push_back(fresh_key());
+        u_qm.capture_queue.push_back(owned_update(KIND_CTX_RETIRE, own[own.size() - 1], 600 + i, OWNER_OWN));
+      end
+    end
+    cycles(12);
+    ring_write(8'h01, 32'h1);
+    u_qm.end_written();
+    cycles(20);
+    u_ref.end_capture_ok = 0;
+    peer_comes_back();
+    wait_quiet();
+
+    // completed with the peer back
+    foreach (completed[i]) begin
+      foreach (kinds[k]) begin
+        u_qm.capture_queue.push_back(owned_update(kinds[k], completed[i], 400 + i, i % 2 ? 2'd3 : OWNER_TAKEN));
+        u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, 8 * i + k));
+      end
+      send_local_completion(KIND_CPL_POSTED, fresh_key(), 500 + i);
+    end
+    wait_quiet();
+    cycles(200);
+
+    if (reset_sync_stamps.size() <= from) begin
+      fail($sformatf("%s: no SYNC with the reset flag after FAILOVER_END", what));
+      return;
+    end
+    marker = reset_sync_stamps[from];
+    late   = 0;
+    foreach (streamed[i]) begin
+      stamp = retire_taken(start, streamed[i]);
+      late += int'(stamp > marker);
+      if (completion_flits(start, streamed[i]) != 0) begin
+        fail($sformatf("%s: %0d completion flits of context %0d reached the peer, its retire taken at cycle %0d and the first reset SYNC at %0d",
+                       what, completion_flits(start, streamed[i]), 320 + i, stamp, marker));
+      end
+    end
+    foreach (completed[i]) begin
+      if (completion_flits(start, completed[i]) != 0) begin
+        fail($sformatf("%s: %0d completion flits of context %0d reached the peer", what, completion_flits(start, completed[i]), 400 + i));
+      end
+    end
+    $display("run %s: %0d of %0d streamed retires taken after the first reset SYNC", test, late, streamed.size());
+    if (late == 0) fail($sformatf("%s: no streamed retire was taken after failover ended", what));
+    late = 0;
+    foreach (own[i]) begin
+      stamp = retire_taken(start, own[i]);
+      if (stamp <= marker) continue;
+      late++;
+      if (retires_sent(start, own[i]) != 1) fail($sformatf("%s: own retire taken at cycle %0d, after the first reset SYNC, was sent %0d times", what, stamp, retires_sent(start, own[i])));
+    end
+    if (late == 0) fail($sformatf("%s: no own retire was taken after failover ended", what));
+    read_update_errors(errors_after);
+    if (errors_after != errors_before) fail($sformatf("%s: COUNT[9] went from %0d to %0d", what, errors_before, errors_after));
+    read_counters();
+  endtask
+
+  // ==========================================================================
+  // peer_fail again with a taken-over retire outstanding
+  // ==========================================================================
+
+  // The local controller takes over every posted peer command in the first
+  // failover and retires those of contexts 40 and 300 in the walk. The
+  // retire of context 555 is still outstanding at the queue manager when it
+  // writes FAILOVER_END. The restarted peer writes its contexts again, 555
+  // with a new key, and fails a second time. Only then does the host consume
+  // the old completion. The queue manager withholds that retire, so the
+  // second walk holds every valid peer context.
+  //
+  // With broken set the queue manager presents it in the second drain. The
+  // engine then takes it as a retire of the new failover and clears the
+  // peer's new context 555, so this run is expected to fail with that
+  // context missing from the walk. It shows why the duty stays, and it is
+  // not a run of the bench list.
+  task automatic run_owner_refail(bit broken);
+    update_t outstanding;
+    int      first_beat, withheld;
+    string   what;
+    what = "first failover";
+    start_run();
+    window_peer_contexts();
+    first_beat = u_qm.replay_beats.size();
+    failover_walk();
+    check_window_walk(first_beat, what);
+    foreach (window_posted[i]) if (window_posted[i]) u_qm.take_over(window_key[i]);
+    u_qm.capture_queue.push_back(owned_update(KIND_CTX_RETIRE, window_key[40], 40, OWNER_TAKEN));
+    u_qm.capture_queue.push_back(owned_update(KIND_CTX_RETIRE, window_key[300], 300, OWNER_TAKEN));
+    outstanding = owned_update(KIND_CTX_RETIRE, window_key[555], 555, OWNER_TAKEN);
+    cycles(40);
+    expect_answers('{window_key[40], window_key[300]}, 0, $sformatf("%s, retired with owner 2 after the walk", what));
+    expect_answers('{window_key[555]}, 1, $sformatf("%s, retire still outstanding", what));
+    failover_end();
+    peer_comes_back();
+    wait_quiet();
+
+    what = broken ? "second failover, duty broken" : "second failover";
+    if (broken) $display("run %s: the queue manager breaks its duty, so the walk is expected to lose context 555", test);
+    u_qm.keep_duty = !broken;
+    withheld = u_qm.withheld.size();
+    window_peer_contexts();
+    first_beat = u_qm.replay_beats.size();
+    u_qm.replay_permille = 0;
+    u_peer.enabled = 0;
+    between_edges(0.6);
+    peer_fail = 1'b1;
+    cycles(14);
+    u_qm.capture_queue.push_back(outstanding);
+    held_walk(first_beat, what);
+    if (!broken && u_qm.withheld.size() != withheld + 1) begin
+      fail($sformatf("%s: the queue manager withheld %0d updates, expected the retire of context 555", what, u_qm.withheld.size() - withheld));
+    end
+    check_window_walk(first_beat, what);
+    expect_window_keys($sformatf("%s, peer keys after the walk", what));
+    failover_end();
+    peer_comes_back();
+    wait_quiet();
+  endtask
+
+  // ==========================================================================
+  // REVISION
+  // ==========================================================================
+
+  // REVISION reads 0x0102 with status good, and a write answers status 3 and
+  // changes nothing. While the core is in reset it answers status 1.
+  task automatic expect_register(logic [7:0] address, logic [31:0] want, string name);
+    logic [1:0]  status;
+    logic [31:0] value;
+    ring_access(0, address, '0, 1, status, value);
+    if (status != 2'd0 || value != want) begin
+      fail($sformatf("%s read answered status %0d with %08h, expected status 0 with %08h", name, status, value, want));
+    end
+  endtask
+
+  task automatic run_revision();
+    logic [1:0]  status;
+    logic [31:0] value;
+    start_run();
+    expect_register(8'h08, 32'h0000_0102, "REVISION");
+    expect_register(8'h00, 32'h4D49_5201, "ID");
+
+    ring_access(1, 8'h08, 32'hFFFF_FFFF, 1, status, value);
+    if (status != 2'd3) fail($sformatf("REVISION write answered status %0d, expected 3", status));
+    ring_access(1, 8'h08, 32'h0000_0000, 1, status, value);
+    if (status != 2'd3) fail($sformatf("REVISION write answered status %0d, expected 3", status));
+    expect_register(8'h08, 32'h0000_0102, "REVISION after writes");
+    expect_register(8'h00, 32'h4D49_5201, "ID after REVISION writes");
+    ring_access(0, 8'h09, '0, 1, status, value);
+    if (status != 2'd3) fail($sformatf("read of 09 answered status %0d, expected 3", status));
+
+    // core in reset
+    between_edges(0.45);
+    core_rst_n = 1'b0;
+    cycles(10);
+    ring_access(0, 8'h08, '0, 1, status, value);
+    if (status != 2'd1 || value != '0) fail($sformatf("REVISION read in core reset answered status %0d with %08h", status, value));
+    cycles(10);
+    between_edges(0.7);
+    core_rst_n = 1'b1;
+    wait_until_synced();
+    repeat (8) @(posedge ring_clk);
+    expect_register(8'h08, 32'h0000_0102, "REVISION after core reset");
+  endtask
diff --git a/tb/tb_peer.sv b/tb/tb_peer.sv
index 6a81d5b..9f1bd03 100644
--- a/tb/tb_peer.sv
+++ b/tb/tb_peer.sv
@@ -50,6 +50,7 @@ module tb_peer
   bit  measure                  = 0;
 
   int     errors   = 0;
+  int     printed  = 0;
   int     timeouts = 0;
   longint cycle    = 0;
   bit     trace    = 0;
@@ -58,7 +59,7 @@ module tb_peer
 
   function automatic void fail(string text);
     errors++;
-    if (errors <= 40) $display("BENCH ERROR peer cycle %0d: %s", cycle, text);
+    if (printed++ < 40) $display("BENCH ERROR peer cycle %0d: %s", cycle, text);
   endfunction
 
   function automatic bit chance(int permille);
diff --git a/tb/tb_queue_manager.sv b/tb/tb_queue_manager.sv
index 5d281c6..4b155c3 100644
--- a/tb/tb_queue_manager.sv
+++ b/tb/tb_queue_manager.sv
@@ -40,15 +40,16 @@ module tb_queue_manager
     return permille >= 1000 || int'($urandom_range(999)) < permille;
   endfunction
 
-  // Bits that no field names may carry anything
+  // Bits that no field names may carry anything, except bits 5:4, which
+  // hold the owner of a completion update and stay 0 in every other beat.
   function automatic logic [255:0] noise(update_t update, int index);
     logic [255:0] mask;
     mask = '0;
     if (!garbage) return '0;
     if (index == 1) begin
-      mask[15:0] = '1;
+      mask[15:6] = '1;
+      mask[3:0]  = '1;
     end else begin
-      mask[5:4] = '1;
       case (update.kind)
         KIND_CTX_WRITE: ;
         KIND_RSV_WRITE: mask[127:12] = '1;
@@ -64,7 +65,7 @@ module tb_queue_manager
   endfunction
 
   function automatic logic [255:0] beat_word(update_t update, int index);
-    if (update.kind == 4'd0 || update.kind > KIND_CPL_CONFIRM) return {update.data[251:0], update.kind};
+    if (update.kind == 4'd0 || update.kind > KIND_CPL_CONFIRM) return {update.data[251:2], 2'b00, update.kind};
     return capture_beat(update, index) | noise(update, index);
   endfunction
 
@@ -73,6 +74,40 @@ module tb_queue_manager
     return beat_count(update.kind);
   endfunction
 
+  // ==========================================================================
+  // Takeover duty
+  // ==========================================================================
+
+  // Keys of the commands taken over since the last FAILOVER_END write, and
+  // of those taken over before it. An update of a stale key is withheld, so
+  // that a new failover can never take it as one of its own. Runs that show
+  // what the engine does with such an update clear keep_duty.
+  bit          keep_duty = 1;
+  bit          taken_keys [logic [22:0]];
+  bit          stale_keys [logic [22:0]];
+  update_t     withheld [$];
+
+  function automatic void take_over(logic [22:0] key);
+    taken_keys[key] = 1;
+    stale_keys.delete(key);
+  endfunction
+
+  function automatic void end_written();
+    foreach (taken_keys[key]) stale_keys[key] = 1;
+    taken_keys.delete();
+  endfunction
+
+  function automatic void duty_clear();
+    keep_duty = 1;
+    taken_keys.delete();
+    stale_keys.delete();
+    withheld.delete();
+  endfunction
+
+  function automatic bit stale(update_t update);
+    return keep_duty && is_completion_kind(update.kind) && stale_keys.exists({update.qid, update.cid});
+  endfunction
+
   initial begin
     cap_valid     = 1'b0;
     cap_data      = '0;
@@ -100,6 +135,11 @@ module tb_queue_manager
         void'(capture_queue.pop_front());
       end
     end
+    // A word already presented stays until taken, so only a fresh head of a
+    // stale key is withheld.
+    while (capture_queue.size() > 0 && beat == 0 && !(cap_valid === 1'b1 && cap_ready !== 1'b1) && stale(capture_queue[0])) begin
+      withheld.push_back(capture_queue.pop_front());
+    end
     if (capture_queue.size() > 0 && (cap_valid === 1'b1 && cap_ready !== 1'b1 ? 1'b1 : chance(capture_permille))) begin
       if (!(cap_valid === 1'b1 && cap_ready !== 1'b1) || reset_seen) cap_data <= beat_word(capture_queue[0], beat);
       reset_seen = 0;
diff --git a/tb/tb_ring_master.sv b/tb/tb_ring_master.sv
index 3f33256..52c9994 100644
--- a/tb/tb_ring_master.sv
+++ b/tb/tb_ring_master.sv
@@ -22,6 +22,7 @@ module tb_ring_master
   ring_result_t  results [$];
   int       completed = 0;
   int       errors = 0;
+  int       printed = 0;
   longint   ring_cycle = 0;
   int       pass_permille = 0;
   int       timeout_cycles = 400;
@@ -55,7 +56,7 @@ module tb_ring_master
 
   function automatic void fail(string text);
     errors++;
-    if (errors <= 40) $display("BENCH ERROR ring cycle %0d: %s", ring_cycle, text);
+    if (printed++ < 40) $display("BENCH ERROR ring cycle %0d: %s", ring_cycle, text);
   endfunction
 
   // ==========================================================================
diff --git a/tb/tb_shavano_mir.sv b/tb/tb_shavano_mir.sv
index d70b590..baa982b 100644
--- a/tb/tb_shavano_mir.sv
+++ b/tb/tb_shavano_mir.sv
@@ -206,12 +206,13 @@ module tb_shavano_mir;
   // ==========================================================================
 
   int     errors = 0;
+  int     printed = 0;
   longint cycle = 0;
   string  test = "workload";
 
   function automatic void fail(string text);
     errors++;
-    if (errors <= 40) $display("BENCH ERROR bench cycle %0d: %s", cycle, text);
+    if (printed++ < 40) $display("BENCH ERROR bench cycle %0d: %s", cycle, text);
   endfunction
 
   function automatic int total_errors();
@@ -475,6 +476,7 @@ module tb_shavano_mir;
     u_qm.capture_permille = 1000;
     u_qm.replay_permille  = 1000;
     u_qm.query_permille   = 1000;
+    u_qm.duty_clear();
     u_ring.pass_permille  = 0;
     u_ring.requests.delete();
     u_peer.latency                  = 2;
@@ -588,6 +590,7 @@ module tb_shavano_mir;
     u_ref.failover_end_request();
     cycles(u_peer.latency + 4);
     ring_write(8'h01, 32'h1);
+    u_qm.end_written();
     cycles(4);
     u_peer.enabled = peer_was_enabled;
     cycles(20);
@@ -629,6 +632,7 @@ module tb_shavano_mir;
   `include "tb_retire_windows.svh"
   `include "tb_confirm_reset.svh"
   `include "tb_epoch_wrap.svh"
+  `include "tb_owner_tests.svh"
 
   // ==========================================================================
   // Run selection, watchdog and verdict
@@ -659,8 +663,14 @@ module tb_shavano_mir;
     $finish;
   end
 
+  // Every run of a group prints up to 40 error lines of each checker, so
+  // that a run late in the group still shows its own failures.
   task automatic run_test(string name);
     $display("run %s", name);
+    printed        = 0;
+    u_ref.printed  = 0;
+    u_peer.printed = 0;
+    u_ring.printed = 0;
     case (name)
       "workload":         run_workload();
       "link_errors":      run_link_errors();
@@ -685,6 +695,13 @@ module tb_shavano_mir;
       "retire_windows":   run_retire_windows();
       "confirm_reset":    run_confirm_reset();
       "epoch_wrap":       run_epoch_wrap();
+      "owner_field":      run_owner_field();
+      "owner_edge":       run_owner_edge();
+      "owner_after_end":  run_owner_after_end();
+      "owner_refail":     run_owner_refail(0);
+      "owner_refail_broken":
+                          run_owner_refail(1);
+      "revision":         run_revision();
       "epoch", "epoch_log", "epoch_edge", "epoch_queue", "epoch_stash",
       "epoch_failover", "epoch_retire", "epoch_stream":
                           run_epoch(name);
diff --git a/tb/tb_shavano_mir_tests.svh b/tb/tb_shavano_mir_tests.svh
index efd30da..4608e79 100644
--- a/tb/tb_shavano_mir_tests.svh
+++ b/tb/tb_shavano_mir_tests.svh
@@ -219,7 +219,7 @@
     ring_write(8'h02, 32'h1);
     ring_write(8'h05, 32'h1);
     ring_write(8'h13, 32'h1);
-    ring_read(8'h08, value);
+    ring_read(8'h09, value);
     ring_read(8'h0F, value);
     ring_read(8'h20, value);
     ring_read(8'hFF, value);
