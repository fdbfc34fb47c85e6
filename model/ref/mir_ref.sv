// ============================================================================
// mir_ref.sv : reference model and scoreboard of the mirror engine
// ============================================================================

module mir_ref
  import mir_ref_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic         cap_valid,
  input logic         cap_ready,
  input logic [255:0] cap_data,
  input logic         rpl_valid,
  input logic         rpl_ready,
  input logic [255:0] rpl_data,
  input logic         rpl_last,
  input logic         flt_req_valid,
  input logic         flt_req_ready,
  input logic [6:0]   flt_req_qid,
  input logic [15:0]  flt_req_cid,
  input logic         flt_rsp_valid,
  input logic         flt_rsp_dup,
  input logic         ltx_valid,
  input logic         ltx_ready,
  input logic [127:0] ltx_flit,
  input logic         ltx_ack_valid,
  input logic         ltx_ack_nak,
  input logic [9:0]   ltx_ack_seq,
  input logic         ltx_ack_par,
  input logic         lrx_valid,
  input logic [127:0] lrx_flit,
  input logic         lrx_ack_valid,
  input logic         lrx_ack_nak,
  input logic [9:0]   lrx_ack_seq,
  input logic         lrx_ack_par,
  input logic         lrx_link_up,
  input logic         peer_fail,
  input logic         ring_out_valid
);

  // ==========================================================================
  // Errors and time
  // ==========================================================================

  int      errors = 0;
  int      printed = 0;
  longint  cycle = 0;
  int      release_edges = 0;
  int      ring_release_edges = 0;
  bit      core_active = 0;

  function automatic void fail(string text);
    errors++;
    if (printed++ < 40) $display("BENCH ERROR model cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Failover state as seen at the ports
  // ==========================================================================

  typedef enum int { FO_NORMAL = 0, FO_DRAIN = 1, FO_STOPPED = 2, FO_DONE = 4 } fo_t;

  fo_t     fo = FO_NORMAL;

  // Set by runs that place SYNCs and retires next to the peer_fail edge on
  // purpose, following interface 5.4 rows O2 and O4
  bit      near_fail_ok = 0;

  // Set by runs that capture beats while FAILOVER_END crosses (row O5): each
  // such beat may reach the peer after the exchange, or be discarded.
  bit      end_capture_ok = 0;
  longint  fo_entry_cycle = -1000;
  longint  fo_stop_cycle = -1000;
  longint  fo_end_cycle = -1000;
  bit      fo_end_pending = 0;
  int      drain_idle = 0;
  bit      peer_fail_seen = 0;

  // After FAILOVER_END only two beats may still leave: the one waiting on
  // the port when the end was answered, and the second beat of a record
  // whose first beat had left. A beat first presented later was never
  // presented in failover, so it must not appear.
  bit           end_beat_held = 0;
  logic [256:0] end_beat_word;
  bit           record_open = 0;

  // ==========================================================================
  // Registers and counters
  // ==========================================================================

  localparam logic [31:0] REVISION = 32'h0000_0103;
  localparam logic [31:0] CAPACITY = 32'(CTX_ENTRIES);

  logic [15:0] cfg_retx_timeout = 16'd1024;
  logic [15:0] cfg_drain_time   = 16'd256;

  // A DRAIN_TIME write applies from the next edge at which lrx_valid is high
  logic [15:0] drain_limit      = 16'd256;
  logic [31:0] cfg_err_inject   = '0;
  logic [31:0] cfg_scratch      = '0;
  bit          scratch_either   = 0;
  logic [31:0] scratch_other    = '0;
  logic [9:0]  epoch            = '0;
  longint      epoch_cycle      = -1000;
  int          count [16];
  bit          count_exact [16];

  initial begin
    foreach (count[i]) count[i] = 0;
    foreach (count_exact[i]) count_exact[i] = 1;
    count_exact[6]  = 0;
    count_exact[14] = 0;
  end

  // ==========================================================================
  // Mirror
  // ==========================================================================

  logic [479:0] ctx_data [CTX_ENTRIES];
  bit           ctx_valid [CTX_ENTRIES];
  bit           ctx_posted [CTX_ENTRIES];
  bit           ctx_confirmed [CTX_ENTRIES];
  logic [511:0] ctx_flip [CTX_ENTRIES];
  logic [6:0]   ctx_qid [CTX_ENTRIES];
  logic [15:0]  ctx_cid [CTX_ENTRIES];
  logic [63:0]  qp_data [128];
  bit           qp_written [128];
  logic [255:0] rsv_data [64];
  bit           rsv_written [64];

  initial begin
    for (int i = 0; i < CTX_ENTRIES; i++) begin
      ctx_data[i]      = '0;
      ctx_valid[i]     = 0;
      ctx_posted[i]    = 0;
      ctx_confirmed[i] = 0;
      ctx_flip[i]      = '0;
      ctx_qid[i]       = '0;
      ctx_cid[i]       = '0;
    end
    for (int i = 0; i < 128; i++) begin
      qp_data[i]    = '0;
      qp_written[i] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      rsv_data[i]    = '0;
      rsv_written[i] = 0;
    end
  end

  // Contexts whose stored flips the bench judges by itself, because the
  // order of their row against an ERR_INJECT write is free. Their records
  // are checked without the data and the uncorrectable flag, and not counted.
  bit ctx_free [CTX_ENTRIES];

  function automatic void ctx_free_clear();
    foreach (ctx_free[i]) ctx_free[i] = 0;
  endfunction

  initial ctx_free_clear();

  function automatic void mirror_clear();
    for (int i = 0; i < CTX_ENTRIES; i++) begin
      ctx_valid[i]     = 0;
      ctx_posted[i]    = 0;
      ctx_confirmed[i] = 0;
    end
    for (int i = 0; i < 128; i++) qp_written[i] = 0;
    for (int i = 0; i < 64; i++) rsv_written[i] = 0;
  endfunction

  function automatic int pending_contexts();
    int total = 0;
    for (int i = 0; i < CTX_ENTRIES; i++) total += int'(ctx_valid[i] && !ctx_confirmed[i]);
    return total;
  endfunction

  // ==========================================================================
  // Completion log
  // ==========================================================================

  // Answers are exact for updates carried by flits taken eight or more edges
  // before the query. A local retire enters the log from capture, so it is
  // stamped eight edges later than its beat to give it a window of sixteen.
  localparam int LOG_WINDOW   = 8;
  localparam int LOCAL_WINDOW = 16;

  // An event may be seen by queries accepted from edge stamp on and must be
  // seen by those accepted from edge sure on. The log counts the copies of
  // each key under its tag, the epoch at its insert, as {tag, qid, cid}.
  typedef struct {
    longint      stamp;
    longint      sure;
    logic [32:0] key;
    int          delta;
  } log_event_t;

  int          log_count [logic [32:0]];
  log_event_t  log_events [$];
  int          live_keys = 0;

  // A key stored under two tags loses one copy of either tag to a remove,
  // so from then on a query may find either tag until the key is gone.
  bit          log_loose [logic [32:0]];

  // ---------------------------------------------------------------- coverage of the checks
  int acks_checked      = 0;
  int beats_checked     = 0;
  int sync_acks_checked = 0;
  int reads_checked     = 0;
  int posted_in_drain   = 0;
  int query_stalls      = 0;
  int confirmed_skipped = 0;
  int stale_answers     = 0;
  int ack_latency_min   = 1000;
  int ack_latency_max   = 0;

  bit trace_log = 0;

  initial trace_log = $test$plusargs("trace_log");

  function automatic void log_update(logic [32:0] key, int delta, longint stamp, longint sure = -1);
    log_event_t entry;
    int         now;
    if (trace_log) $display("trace %0d log %s qid %0d cid %04h tag %0d, %0d live", stamp, delta > 0 ? "insert" : "remove",
                            key[22:16], key[15:0], key[32:23], live_keys);
    now = log_count.exists(key) ? log_count[key] : 0;
    if (delta < 0 && now == 0) return;
    if (delta < -now) delta = -now;
    log_count[key] = now + delta;
    if (now == 0 && delta > 0) live_keys++;
    if (now + delta == 0) begin
      live_keys--;
      log_count.delete(key);
    end
    entry.stamp = stamp;
    entry.sure  = sure < 0 ? stamp + LOG_WINDOW : sure;
    entry.key   = key;
    entry.delta = delta;
    log_events.push_back(entry);
  endfunction

  // Tags run from 0 to the epoch, because a core reset clears both and the
  // epoch only counts up. A run never retrains 1,024 times, so it never wraps.
  function automatic void log_copies(logic [22:0] key, output logic [32:0] copies [$]);
    copies.delete();
    for (int tag = 0; tag <= int'(epoch); tag++) if (log_count.exists({10'(tag), key})) copies.push_back({10'(tag), key});
  endfunction

  // A remove takes one copy of the key whatever its tag
  function automatic void log_remove(logic [22:0] key, longint stamp);
    logic [32:0] copies [$];
    log_copies(key, copies);
    if (copies.size() == 0) return;
    if (copies.size() > 1) foreach (copies[i]) log_loose[copies[i]] = 1;
    log_update(copies[0], -1, stamp);
    if (copies.size() == 1 && !log_count.exists(copies[0])) begin
      for (int tag = 0; tag <= int'(epoch); tag++) log_loose.delete({10'(tag), key});
    end
  endfunction

  // Marking the mirror invalid empties the log: every copy of every key is
  // removed at once.
  int log_clears = 0;

  function automatic void log_clear(longint stamp, longint sure);
    logic [32:0] keys [$];
    foreach (log_count[key]) keys.push_back(key);
    if (trace_log) $display("trace %0d log clear, %0d live", stamp, live_keys);
    foreach (keys[i]) log_update(keys[i], -log_count[keys[i]], stamp, sure);
    log_loose.delete();
    log_clears++;
  endfunction

  // Bit 0: the answer may be 0, bit 1: the answer may be 1
  function automatic logic [1:0] log_allowed(logic [32:0] key, longint query_edge);
    int         present;
    int         history [$];
    logic [1:0] allowed;
    if (log_loose.exists(key)) return 2'b11;
    present = log_count.exists(key) ? log_count[key] : 0;
    for (int i = log_events.size() - 1; i >= 0; i--) begin
      if (log_events[i].key != key || log_events[i].sure <= query_edge) continue;
      present -= log_events[i].delta;
      if (log_events[i].stamp <= query_edge) history.push_front(log_events[i].delta);
    end
    allowed = present > 0 ? 2'b10 : 2'b01;
    foreach (history[i]) begin
      present += history[i];
      allowed |= present > 0 ? 2'b10 : 2'b01;
    end
    return allowed;
  endfunction

  function automatic bit log_has(logic [6:0] qid, logic [15:0] cid);
    logic [32:0] copies [$];
    log_copies({qid, cid}, copies);
    return copies.size() > 0;
  endfunction

  // ==========================================================================
  // Local update stream
  // ==========================================================================

  typedef struct {
    update_t update;
    int      generation;
    longint  stamp;
    bit      optional;
  } expected_t;

  expected_t expected_updates [$];
  int        generation = 0;
  int        delivered_updates = 0;
  int        capture_first_beat = 1;
  logic [255:0] capture_beat0;

  // A peer that restarts loses what it took but had not yet acknowledged,
  // and the engine sends it again from base. Updates delivered shortly
  // before the restart may therefore arrive a second time, in order, ahead
  // of the updates not yet delivered.
  update_t recent_delivered [$];
  int      redeliver_from = -1;
  int      redelivered = 0;

  // Beats captured as failover ends leave capture in order, so those that
  // reach the peer follow every one that was discarded or applied. A retire
  // taken in failover is dropped even behind one that reached the peer.
  bit      optional_taken = 0;
  int      optional_delivered = 0;

  // Captured updates that name a taken-over context, which never reach the
  // peer. They are kept only to name such an update if the peer gets one.
  update_t taken_captured [$];

  function automatic bit taken_was_captured(update_t update);
    foreach (taken_captured[i]) if (update_clean(taken_captured[i]) == update) return 1;
    return 0;
  endfunction

  function automatic void peer_restarted();
    redeliver_from = 0;
  endfunction

  function automatic void peer_restart_settled();
    redeliver_from = -1;
  endfunction

  function automatic void local_delivered(update_t update);
    expected_t head;
    update = update_clean(update);
    if (redeliver_from >= 0 && (expected_updates.size() == 0 || update_clean(expected_updates[0].update) != update)) begin
      for (int i = redeliver_from; i < recent_delivered.size(); i++) begin
        if (recent_delivered[i] == update) begin
          redeliver_from = i + 1;
          redelivered++;
          return;
        end
      end
    end
    while (expected_updates.size() > 0 && expected_updates[0].optional &&
           update_clean(expected_updates[0].update) != update) begin
      if (optional_taken && (expected_updates[0].update.kind != KIND_CTX_RETIRE || owner_own(expected_updates[0].update))) begin
        fail($sformatf("%s, captured as failover ended, was lost behind a later beat that reached the peer",
                       update_text(expected_updates[0].update)));
      end
      void'(expected_updates.pop_front());
    end
    if ((expected_updates.size() == 0 || update_clean(expected_updates[0].update) != update) && taken_was_captured(update)) begin
      fail($sformatf("peer received %s, which the queue manager captured for a taken-over context", update_text(update)));
      return;
    end
    if (expected_updates.size() == 0) begin
      fail($sformatf("peer received %s that the queue manager never captured", update_text(update)));
      return;
    end
    head = expected_updates.pop_front();
    optional_taken = head.optional;
    optional_delivered += int'(head.optional);
    if (update_clean(head.update) != update) begin
      fail($sformatf("peer received %s, expected %s (captured at cycle %0d)", update_text(update),
                     update_text(head.update), head.stamp));
    end
    recent_delivered.push_back(update);
    if (recent_delivered.size() > 600) void'(recent_delivered.pop_front());
    delivered_updates++;
  endfunction

  // The peer adopted a SYNC with the reset flag: updates captured before the
  // last core reset or failover were legitimately lost.
  function automatic void local_restart();
    while (expected_updates.size() > 0 && expected_updates[0].generation < generation) begin
      void'(expected_updates.pop_front());
    end
  endfunction

  function automatic int local_outstanding();
    int total = 0;
    foreach (expected_updates[i]) total += int'(expected_updates[i].generation == generation && !expected_updates[i].optional);
    return total;
  endfunction

  // A beat still in capture when failover ends reaches the peer after the
  // SYNC exchange, so it belongs to the generation that the end starts. A
  // CTX_RETIRE known to be taken in failover is dropped instead, and one
  // taken as failover ends may go either way. An update that names its owner
  // goes as its owner gives, whatever the edge.
  function automatic void expect_after_end(update_t update, bit optional);
    expected_t entry;
    if (owner_taken(update)) return;
    if (update.kind == KIND_CTX_RETIRE && !owner_own(update) && !optional) return;
    entry.update     = update;
    entry.generation = generation + 1;
    entry.stamp      = cycle;
    entry.optional   = optional;
    expected_updates.push_back(entry);
  endfunction

  // A local retire that the bench knows the engine applied
  function automatic void apply_local_retire(update_t update, longint stamp);
    ctx_valid[update.index]     = 0;
    ctx_posted[update.index]    = 0;
    ctx_confirmed[update.index] = 0;
    log_remove({update.qid, update.cid}, stamp + LOCAL_WINDOW - LOG_WINDOW);
  endfunction

  // ==========================================================================
  // Receiver model
  // ==========================================================================

  logic [9:0]   rx_expected = '0;
  bit           rx_synced = 0;
  bit           rx_must_adopt = 1;
  bit           rx_in_gap = 0;
  int           rx_gap_drops = 0;
  bit           rx_partial = 0;
  bit           rx_partial_outside = 0;
  logic [3:0]   rx_partial_kind = '0;
  logic [491:0] rx_partial_bits = '0;
  bit           prev_link_up = 0;
  bit           link_fell = 0;

  typedef struct {
    bit         nak;
    logic [9:0] seq;
    longint     stamp;
  } ack_t;

  // A flit sampled at edge n is acknowledged on ltx_ack sampled at edge n + 3
  localparam int ACK_LATENCY = 3;

  ack_t ack_expected [$];

  typedef struct {
    logic [3:0] id;
    logic [9:0] seq;
  } sync_reply_t;

  sync_reply_t sync_expected [$];
  logic [3:0]  tx_sync_id = '0;
  bit          tx_sync_open = 0;
  bit          tx_sync_closed = 0;

  // A new exchange of the engine's sender holds back data flits. A flit
  // already in the output register when the exchange starts still leaves,
  // so the hold applies to flits first presented from edge tx_hold_from on,
  // until the SYNC_ACK that completes the exchange arrives.
  bit          tx_hold = 0;
  longint      tx_hold_from = 0;
  int          tx_holds = 0;

  function automatic void tx_hold_start(longint from);
    if (tx_hold && tx_hold_from <= from) return;
    tx_hold      = 1;
    tx_hold_from = from;
    tx_holds++;
  endfunction

  // Error injection as the ring saw it take effect
  bit          err_armed = 0;
  logic [8:0]  err_pos_a, err_pos_b;
  bit          err_double = 0;

  function automatic void push_ack(bit nak, logic [9:0] seq);
    ack_t entry;
    entry.nak  = nak;
    entry.seq  = seq;
    entry.stamp = cycle;
    ack_expected.push_back(entry);
  endfunction

  function automatic void apply_update(update_t update);
    logic [22:0] key;
    key = {update.qid, update.cid};
    case (update.kind)
      KIND_CTX_WRITE: begin
        ctx_data[update.index]      = update.data;
        ctx_valid[update.index]     = 1;
        ctx_posted[update.index]    = 0;
        ctx_confirmed[update.index] = 0;
        ctx_flip[update.index]      = '0;
        if (err_armed) begin
          ctx_flip[update.index][err_pos_a] = 1'b1;
          if (err_double) ctx_flip[update.index][err_pos_b] ^= 1'b1;
          err_armed           = 0;
          cfg_err_inject[31]  = 1'b0;
        end
      end
      KIND_RSV_WRITE: begin
        rsv_data[update.index[5:0]]    = update.data[255:0];
        rsv_written[update.index[5:0]] = 1;
      end
      KIND_QP_WRITE: begin
        qp_data[update.index[6:0]]    = update.data[63:0];
        qp_written[update.index[6:0]] = 1;
      end
      KIND_CPL_POSTED: begin
        if (fo == FO_DRAIN) posted_in_drain++;
        ctx_posted[update.index] = 1;
        ctx_qid[update.index]    = update.qid;
        ctx_cid[update.index]    = update.cid;
        log_update({epoch, key}, 1, cycle);
      end
      KIND_CPL_CONFIRM: begin
        ctx_confirmed[update.index] = 1;
      end
      KIND_CTX_RETIRE: begin
        ctx_valid[update.index]     = 0;
        ctx_posted[update.index]    = 0;
        ctx_confirmed[update.index] = 0;
        log_remove(key, cycle);
      end
      default: ;
    endcase
  endfunction

  function automatic void drop_partial();
    rx_partial         = 0;
    rx_partial_outside = 0;
    rx_partial_kind    = '0;
    rx_partial_bits    = '0;
  endfunction

  // A peer record whose context index is at or above CTX_ENTRIES is dropped
  // and counted once as a protocol error. A context update is judged by its
  // slice 0, and its later slices are then taken in order as for any update
  // in progress, with nothing applied at the end.
  function automatic void apply_flit(logic [3:0] kind, logic [81:0] body);
    update_t update;
    bit      is_ctx, is_rsv, first, follows, outside;
    int      slice;
    update = '0;
    is_ctx = kind >= 4'd1 && kind <= 4'd6;
    is_rsv = kind >= 4'd7 && kind <= 4'd10;
    if (is_ctx || is_rsv) begin
      slice   = is_ctx ? int'(kind) - 1 : int'(kind) - 7;
      first   = slice == 0;
      follows = rx_partial && rx_partial_kind + 4'd1 == kind;
      if ((first && rx_partial) || (!first && !follows)) begin
        count[8]++;
        drop_partial();
        return;
      end
      rx_partial                     = 1;
      rx_partial_kind                = kind;
      rx_partial_bits[82*slice +: 82] = body;
      if (is_ctx && first && body[9:0] >= CTX_ENTRIES) begin
        count[8]++;
        rx_partial_outside = 1;
      end
      if (is_ctx && slice == 5) begin
        update.kind  = KIND_CTX_WRITE;
        update.index = rx_partial_bits[9:0];
        update.data  = rx_partial_bits[489:10];
        outside      = rx_partial_outside;
        drop_partial();
        if (!outside) apply_update(update);
      end else if (is_rsv && slice == 3) begin
        update.kind        = KIND_RSV_WRITE;
        update.index       = {4'd0, rx_partial_bits[5:0]};
        update.data[255:0] = rx_partial_bits[261:6];
        drop_partial();
        apply_update(update);
      end
      return;
    end
    case (kind)
      FLIT_QP: begin
        update.kind       = KIND_QP_WRITE;
        update.index      = {3'd0, body[6:0]};
        update.data[63:0] = body[70:7];
      end
      FLIT_CPL_POSTED:  update.kind = KIND_CPL_POSTED;
      FLIT_CTX_RETIRE:  update.kind = KIND_CTX_RETIRE;
      FLIT_CPL_CONFIRM: update.kind = KIND_CPL_CONFIRM;
      default: ;
    endcase
    if (kind >= FLIT_CPL_POSTED) begin
      update.index = body[9:0];
      update.qid   = body[16:10];
      update.cid   = body[32:17];
      if (update.index >= CTX_ENTRIES) begin
        count[8]++;
        return;
      end
    end
    apply_update(update);
  endfunction

  function automatic void receive_flit(logic [127:0] flit);
    logic [9:0]  seq;
    logic [3:0]  kind;
    logic [9:0]  offset;
    seq  = flit[95:86];
    kind = flit[85:82];
    if (!flit_crc_good(flit)) begin
      count[2]++;
      return;
    end

    // SYNC and SYNC_ACK
    if (kind == FLIT_SYNC || kind == FLIT_SYNC_ACK) begin
      if (fo == FO_DRAIN) begin
        if (cycle - fo_entry_cycle < 8 && !near_fail_ok) fail("bench placed a SYNC within 8 edges of peer_fail");
        fo            = FO_STOPPED;
        fo_stop_cycle = cycle;
        return;
      end
      if (fo != FO_NORMAL) return;
      if (kind == FLIT_SYNC_ACK) begin
        if (tx_sync_open && flit[3:0] == tx_sync_id) begin
          tx_sync_open   = 0;
          tx_sync_closed = 1;
          tx_hold        = 0;
          count[15]++;
        end
        return;
      end
      if (flit[4] || rx_must_adopt) begin
        rx_expected   = seq;
        rx_must_adopt = 0;
        rx_in_gap     = 0;
        drop_partial();
      end
      rx_synced = 1;
      if (flit[4]) begin
        mirror_clear();
        log_clear(cycle, cycle + LOG_WINDOW);

        // The SYNC acts two edges after it is taken, so a data flit seen
        // two edges after that was loaded inside the exchange.
        tx_hold_start(cycle + 4);
      end
      begin
        sync_reply_t reply;
        reply.id  = flit[3:0];
        reply.seq = rx_expected;
        sync_expected.push_back(reply);
      end
      return;
    end

    // data flits
    if (fo == FO_STOPPED || fo == FO_DONE) return;
    if (!rx_synced) return;
    offset = seq - rx_expected;
    if (offset == 0) begin
      count[1]++;
      rx_expected = rx_expected + 10'd1;
      rx_in_gap   = 0;
      apply_flit(kind, flit[81:0]);
      push_ack(0, seq);
    end else if (offset >= 10'd512) begin
      push_ack(0, rx_expected - 10'd1);
    end else begin
      count[3]++;
      if (!rx_in_gap) begin
        rx_in_gap    = 1;
        rx_gap_drops = 0;
        count[4]++;
        push_ack(1, rx_expected - 10'd1);
      end else begin
        rx_gap_drops++;
        if (rx_gap_drops == 64) begin
          rx_gap_drops = 0;
          count[4]++;
          push_ack(1, rx_expected - 10'd1);
        end
      end
    end
  endfunction

  // ==========================================================================
  // Replay records
  // ==========================================================================

  logic [255:0] walk_beats [$];
  bit           walk_last [$];
  bit           walk_is_context [$];
  bit           walk_free [$];
  bit           walk_optional [$];

  // Contexts whose retire may or may not beat the walker's search (interface
  // 5.1 row M6, 5.4 row O4). Their records may be missing from the walk.
  bit           ctx_optional [CTX_ENTRIES];

  initial foreach (ctx_optional[i]) ctx_optional[i] = 0;

  function automatic void walk_optional_context(int index);
    if (!walk_built) begin
      ctx_optional[index] = 1;
      return;
    end
    for (int i = walk_position; i < walk_beats.size(); i++) begin
      if (walk_beats[i][3:0] == REC_CONTEXT && walk_beats[i][15:6] == 10'(index) && !walk_last[i]) walk_optional[i] = 1;
    end
  endfunction

  // A context retired before the search reaches it is left out
  function automatic void walk_drop_context(int index);
    for (int i = walk_beats.size() - 1; i >= walk_position; i--) begin
      if (walk_beats[i][3:0] == REC_CONTEXT && walk_beats[i][15:6] == 10'(index) && !walk_last[i]) begin
        walk_beats.delete(i);
        walk_last.delete(i);
        walk_is_context.delete(i);
        walk_free.delete(i);
        walk_optional.delete(i);
      end
    end
  endfunction
  bit           walk_built = 0;
  int           walk_position = 0;
  bit           walk_finished = 0;
  longint       context_starts [$];

  function automatic void build_walk();
    logic [255:0] beat;
    logic [479:0] data;
    logic [127:0] flips;
    bit           uncorrectable, corrected;
    int           ones;
    walk_beats.delete();
    walk_last.delete();
    walk_is_context.delete();
    walk_free.delete();
    walk_optional.delete();
    for (int q = 0; q < 128; q++) begin
      if (!qp_written[q]) continue;
      beat            = '0;
      beat[3:0]       = REC_QP;
      beat[12:6]      = 7'(q);
      beat[255:192]   = qp_data[q];
      walk_beats.push_back(beat);
      walk_last.push_back(0);
      walk_is_context.push_back(0);
      walk_free.push_back(0);
      walk_optional.push_back(0);
    end
    for (int r = 0; r < 64; r++) begin
      if (!rsv_written[r]) continue;
      for (int b = 0; b < 2; b++) begin
        beat            = '0;
        beat[3:0]       = REC_RESERVATION;
        beat[11:6]      = 6'(r);
        beat[255:128]   = b == 0 ? rsv_data[r][127:0] : rsv_data[r][255:128];
        walk_beats.push_back(beat);
        walk_last.push_back(0);
        walk_is_context.push_back(0);
        walk_free.push_back(0);
        walk_optional.push_back(0);
      end
    end
    for (int c = 0; c < CTX_ENTRIES; c++) begin
      if (ctx_valid[c] && ctx_confirmed[c]) confirmed_skipped++;
      if (!ctx_valid[c] || ctx_confirmed[c]) continue;
      data          = ctx_data[c];
      uncorrectable = 0;
      corrected     = 0;
      for (int w = 0; w < 4; w++) begin
        flips = ctx_flip[c][128*w +: 128];
        ones  = $countones(flips);
        if (ones == 1) corrected = 1;
        if (ones == 2) begin
          uncorrectable = 1;
          for (int b = 0; b < 120; b++) if (flips[b]) data[120*w + b] = ~data[120*w + b];
        end
      end
      if (corrected && !ctx_free[c]) count[10]++;
      if (uncorrectable && !ctx_free[c]) count[11]++;
      for (int b = 0; b < 2; b++) begin
        beat          = '0;
        beat[3:0]     = REC_CONTEXT;
        beat[4]       = ctx_posted[c];
        beat[5]       = uncorrectable;
        beat[15:6]    = 10'(c);
        beat[255:16]  = b == 0 ? data[239:0] : data[479:240];
        walk_beats.push_back(beat);
        walk_last.push_back(0);
        walk_is_context.push_back(b == 0);
        walk_free.push_back(ctx_free[c]);
        walk_optional.push_back(ctx_optional[c]);
      end
    end
    walk_beats.push_back('0);
    walk_last.push_back(1);
    walk_is_context.push_back(0);
    walk_free.push_back(0);
    walk_optional.push_back(0);
    foreach (ctx_optional[i]) ctx_optional[i] = 0;
    walk_built    = 1;
    walk_position = 0;
    record_open   = 0;
  endfunction

  function automatic string record_text(logic [255:0] beat);
    return $sformatf("code %0d flags %b index %0d data %h", beat[3:0], beat[5:4], beat[15:6], beat[255:16]);
  endfunction

  // ==========================================================================
  // Ring accesses, reported by the ring master
  // ==========================================================================

  function automatic bit register_known(logic [7:0] address);
    return address <= 8'h09 || (address >= 8'h10 && address <= 8'h1F);
  endfunction

  function automatic bit register_writable(logic [7:0] address);
    return address == 8'h01 || address == 8'h03 || address == 8'h04 || address == 8'h06 || address == 8'h07;
  endfunction

  // reset_overlap: the core reset was asserted during the access.
  // reset_cover: the core reset was asserted for the whole access.
  function automatic void ring_access_done(bit write, logic [7:0] address, logic [31:0] wdata,
                                           logic [1:0] status, logic [31:0] rdata,
                                           bit reset_overlap, bit reset_cover, bit check_read);
    logic [1:0]  want_status;
    logic [31:0] want_data;
    bit          known_data;
    want_status = (!register_known(address) || (write && !register_writable(address))) ? 2'd3 : 2'd0;
    if (!write && (status == 2'd1 || status == 2'd3) && rdata != '0) begin
      fail($sformatf("read of %02h answered status %0d with data %08h, expected 0", address, status, rdata));
    end

    // a write that meets a core reset may or may not take effect
    if (write && reset_overlap && address == 8'h07) begin
      scratch_either = 1;
      scratch_other  = wdata;
    end
    if (reset_cover) begin
      if (status != 2'd1) fail($sformatf("ring access to %02h during core reset answered status %0d, expected 1", address, status));
      return;
    end
    if (reset_overlap && status == 2'd1) return;
    if (status != want_status) begin
      fail($sformatf("ring %s of %02h answered status %0d, expected %0d", write ? "write" : "read", address, status, want_status));
      return;
    end
    if (status != 2'd0) return;
    if (write) begin
      if (rdata != wdata) fail($sformatf("ring write response to %02h carries %08h, expected the written %08h", address, rdata, wdata));
      if (reset_overlap) return;
      case (address)
        8'h01: begin
          if (wdata[1]) foreach (count[i]) count[i] = 0;
          if (wdata[0]) failover_end_done();
          fo_end_pending = 0;
        end
        8'h03: cfg_retx_timeout = wdata[15:0];
        8'h04: cfg_drain_time   = wdata[15:0];
        8'h06: begin
          cfg_err_inject = wdata & 32'hC1FF_01FF;
          err_armed      = wdata[31];
          err_pos_a      = wdata[8:0];
          err_pos_b      = wdata[24:16];
          err_double     = wdata[30];
        end
        8'h07: begin
          cfg_scratch    = wdata;
          scratch_either = 0;
        end
        default: ;
      endcase
      return;
    end
    if (!check_read) return;
    known_data = 1;
    want_data  = '0;
    case (address)
      8'h00: want_data = 32'h4D49_5201;
      8'h01: want_data = '0;
      8'h02: known_data = 0;
      8'h03: want_data = {16'd0, cfg_retx_timeout};
      8'h04: want_data = {16'd0, cfg_drain_time};
      8'h05: want_data = {22'd0, epoch};
      8'h06: want_data = cfg_err_inject;
      8'h07: begin
        want_data = cfg_scratch;
        if (scratch_either && rdata == scratch_other) want_data = scratch_other;
        cfg_scratch    = want_data;
        scratch_either = 0;
      end
      8'h08: want_data = REVISION;
      8'h09: want_data = CAPACITY;
      default: begin
        known_data = count_exact[address - 8'h10];
        want_data  = count[address - 8'h10];
      end
    endcase
    if (known_data) reads_checked++;
    if (known_data && rdata != want_data) begin
      fail($sformatf("register %02h reads %08h, expected %08h", address, rdata, want_data));
    end
  endfunction

  // FAILOVER_END has acted in the core
  // The bench starts the write of FAILOVER_END. The core acts on it some
  // time before the response returns, so the log may empty from here on.
  longint fo_end_request_cycle = -1000;

  function automatic void failover_end_request();
    fo_end_pending       = 1;
    fo_end_request_cycle = cycle;
  endfunction

  function automatic void failover_end_done();
    if (fo == FO_NORMAL) return;
    fo             = FO_NORMAL;
    fo_end_cycle   = cycle;
    end_beat_held  = held_rpl;
    end_beat_word  = held_rpl_word;
    fo_end_pending = 0;
    rx_must_adopt  = 1;
    rx_synced      = 0;
    drop_partial();
    mirror_clear();
    log_clear(fo_end_request_cycle, cycle + 1);
    walk_finished  = 0;
    generation++;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  function automatic void core_reset();
    release_edges   = 0;
    core_active     = 0;
    fo              = FO_NORMAL;
    fo_end_pending  = 0;
    peer_fail_seen  = 1;
    cfg_retx_timeout = 16'd1024;
    cfg_drain_time  = 16'd256;
    drain_limit     = 16'd256;
    cfg_err_inject  = '0;
    cfg_scratch     = '0;
    err_armed       = 0;
    epoch           = '0;
    epoch_cycle     = -1000;
    foreach (count[i]) count[i] = 0;
    mirror_clear();
    ctx_free_clear();
    log_count.delete();
    log_events.delete();
    log_loose.delete();
    live_keys       = 0;
    rx_expected     = '0;
    rx_synced       = 0;
    rx_must_adopt   = 1;
    rx_in_gap       = 0;
    drop_partial();
    ack_expected.delete();
    sync_expected.delete();
    tx_sync_open    = 0;
    tx_sync_closed  = 0;
    tx_hold         = 0;
    link_fell       = 0;
    scratch_either  = 0;
    query_pending.delete();
    capture_first_beat = 1;
    walk_built      = 0;
    walk_finished   = 0;
    generation++;
    held_rpl        = 0;
    held_ltx        = 0;
    fo_end_cycle    = -1000;
    end_beat_held   = 0;
    record_open     = 0;
  endfunction

  always @(negedge core_rst_n) core_reset();

  always @(negedge ring_rst_n) ring_release_edges = 0;

  // ==========================================================================
  // Port checks, once per core edge
  // ==========================================================================

  typedef struct {
    longint      stamp;
    logic [22:0] key;
  } query_t;

  query_t       query_pending [$];
  int           filter_latency_max = 0;
  int           filter_answers = 0;

  bit           held_rpl = 0;
  logic [256:0] held_rpl_word;
  bit           held_ltx = 0;
  logic [127:0] held_ltx_flit;
  longint       last_paced_start = -100;

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n !== 1'b1) begin
      release_edges = 0;
      core_active   = 0;
    end else if (release_edges < 100) begin
      release_edges++;
    end

    // outputs gated in reset and for three edges after release
    if (release_edges <= 3) begin
      if (cap_ready !== 1'b0 || rpl_valid !== 1'b0 || flt_req_ready !== 1'b0 || flt_rsp_valid !== 1'b0 ||
          ltx_valid !== 1'b0 || ltx_ack_valid !== 1'b0) begin
        fail($sformatf("core handshake output high in reset or just after release (cap_ready %b rpl_valid %b flt_req_ready %b flt_rsp_valid %b ltx_valid %b ltx_ack_valid %b)",
                       cap_ready, rpl_valid, flt_req_ready, flt_rsp_valid, ltx_valid, ltx_ack_valid));
      end
    end
    core_active = release_edges >= 3;

    // failover starts at the edge that first samples peer_fail high, and
    // beats taken at that edge already belong to it
    if (core_active) track_failover();

    if (release_edges > 3) begin
      if ($isunknown({cap_ready, rpl_valid, flt_req_ready, flt_rsp_valid, ltx_valid, ltx_ack_valid})) begin
        fail("a core handshake output is unknown after reset");
      end
      check_capture();
      check_filter();
      check_replay();
      check_transmit();
      check_acks();
    end

    if (core_active) begin
      if (lrx_valid === 1'b1) drain_limit = cfg_drain_time;
      if (lrx_link_up === 1'b1 && lrx_valid === 1'b1) begin
        receive_flit(lrx_flit);
        drain_idle = 0;
      end else if (fo == FO_DRAIN) begin
        drain_idle++;
        if (drain_idle > int'(drain_limit) + 8) begin
          fo            = FO_STOPPED;
          fo_stop_cycle = cycle;
        end
      end
      track_acks_in();
    end
    prev_link_up = lrx_link_up === 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_release_edges = 0;
    end else if (ring_release_edges < 100) begin
      ring_release_edges++;
    end
    if (ring_release_edges <= 3 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high in ring reset or just after release");
    end
  end

  // ---------------------------------------------------------------- failover and link
  function automatic void track_failover();
    bit link_up;
    link_up = lrx_link_up === 1'b1;
    if (peer_fail === 1'b1 && !peer_fail_seen && fo == FO_NORMAL) begin
      fo             = FO_DRAIN;
      fo_entry_cycle = cycle;
      drain_idle     = 0;
      walk_built     = 0;
      walk_finished  = 0;
      record_open    = 0;
      end_beat_held  = 0;
      generation++;
    end
    peer_fail_seen = peer_fail === 1'b1;
    if (fo == FO_DRAIN && !link_up) begin
      fo            = FO_STOPPED;
      fo_stop_cycle = cycle;
    end
    // the rise starts the exchange at the next edge
    if (!prev_link_up && link_up && fo == FO_NORMAL) tx_hold_start(cycle + 2);
    if (prev_link_up && !link_up && fo == FO_NORMAL) link_fell = 1;
    if (!prev_link_up && link_up && link_fell) begin
      link_fell = 0;
      if (fo == FO_NORMAL) begin
        epoch++;
        epoch_cycle = cycle;
      end
    end
  endfunction

  // ---------------------------------------------------------------- capture
  function automatic void check_capture();
    update_t update;
    expected_t entry;
    logic [3:0] kind;
    if (!(cap_valid === 1'b1 && cap_ready === 1'b1)) return;
    if (capture_first_beat) begin
      kind = cap_data[3:0];
      if (kind < KIND_CTX_WRITE || kind > KIND_CPL_CONFIRM) begin
        count[9]++;
        return;
      end
      if (beat_count(kind) == 2) begin
        capture_beat0      = cap_data;
        capture_first_beat = 0;
        return;
      end
      update = decode_beats(cap_data, '0);
    end else begin
      capture_first_beat = 1;
      update = decode_beats(capture_beat0, cap_data);
    end
    if ((update.kind == KIND_CTX_WRITE || is_completion_kind(update.kind)) && update.index >= CTX_ENTRIES) begin
      count[9]++;
      return;
    end
    if (fo_end_pending && !end_capture_ok) fail("bench captured a beat while FAILOVER_END was in flight");

    // An update of a taken-over context never reaches the peer, and only its
    // retire, taken in failover, changes the mirror. One of an own context
    // goes as an update of another kind.
    if (owner_taken(update)) begin
      taken_captured.push_back(update);
      if (taken_captured.size() > 200) void'(taken_captured.pop_front());
      if (fo == FO_NORMAL || update.kind != KIND_CTX_RETIRE) return;
    end

    // A retire taken as failover ends is applied, dropped or, once failover
    // has ended, sent. The end's clear takes its key, and queries from the
    // request on may answer not duplicate, so the log is left to the clear.
    if (fo_end_pending && end_capture_ok && fo != FO_NORMAL) begin
      expect_after_end(update, 1);
      if (update.kind == KIND_CTX_RETIRE && !owner_own(update) && walk_built) walk_optional_context(update.index);
      return;
    end
    if (fo != FO_NORMAL) begin
      if (update.kind == KIND_CTX_RETIRE && !owner_own(update)) begin
        if (cycle - fo_entry_cycle < 12 && !near_fail_ok && !owner_taken(update)) fail("bench captured a retire within 12 edges of peer_fail");
        ctx_valid[update.index]     = 0;
        ctx_posted[update.index]    = 0;
        ctx_confirmed[update.index] = 0;
        log_remove({update.qid, update.cid}, cycle + LOCAL_WINDOW - LOG_WINDOW);
      end
      return;
    end
    entry.update     = update;
    entry.generation = generation;
    entry.stamp      = cycle;
    entry.optional   = 0;
    expected_updates.push_back(entry);
  endfunction

  function automatic update_t decode_beats(logic [255:0] beat0, logic [255:0] beat1);
    update_t update;
    update      = '0;
    update.kind = beat0[3:0];
    case (update.kind)
      KIND_CTX_WRITE: begin
        update.index = beat0[15:6];
        update.data  = {beat1[255:16], beat0[255:16]};
      end
      KIND_RSV_WRITE: begin
        update.index       = {4'd0, beat0[11:6]};
        update.data[255:0] = {beat1[255:128], beat0[255:128]};
      end
      KIND_QP_WRITE: begin
        update.index      = {3'd0, beat0[12:6]};
        update.data[63:0] = beat0[255:192];
      end
      default: begin
        update.owner = beat0[5:4];
        update.index = beat0[15:6];
        update.qid   = beat0[22:16];
        update.cid   = beat0[47:32];
      end
    endcase
    return update;
  endfunction

  // ---------------------------------------------------------------- filter
  function automatic void check_filter();
    query_t     query;
    logic [1:0] allowed;
    logic [9:0] compare;
    int         latency;
    if (fo == FO_DRAIN) begin
      if (cycle - fo_entry_cycle > 8 && drain_idle + 8 < int'(drain_limit) && !fo_end_pending && flt_req_ready === 1'b1) begin
        fail("flt_req_ready high during the drain");
      end
    end
    if (query_pending.size() > 0 && query_pending[0].stamp + 4 < cycle) begin
      fail($sformatf("query accepted at cycle %0d got no answer after 4 edges", query_pending[0].stamp));
      void'(query_pending.pop_front());
    end
    if (flt_rsp_valid === 1'b1) begin
      if (query_pending.size() == 0 || query_pending[0].stamp + 4 != cycle) begin
        fail("flt_rsp_valid without a query accepted 4 edges before");
      end else begin
        query   = query_pending.pop_front();
        latency = int'(cycle - query.stamp);
        if (latency > filter_latency_max) filter_latency_max = latency;
        filter_answers++;
        // The epoch register changes one edge after edge p, at which the model
        // counts the rise. A query accepted at edge n compares the queue,
        // stash and relocation register against the epoch after edge n + 1
        // and the banks against the epoch after edge n + 2, so one accepted at
        // edge p - 1 may answer either way for a key stored under either
        // epoch.
        compare = epoch_cycle > query.stamp ? epoch - 10'd1 : epoch;
        allowed = log_allowed({compare, query.key}, query.stamp);
        if (epoch_cycle == query.stamp + 1) allowed |= 2'b01 | log_allowed({epoch, query.key}, query.stamp);
        if (allowed == 2'b01) for (int tag = 0; tag < int'(compare); tag++) begin
          if (log_count.exists({10'(tag), query.key})) begin
            stale_answers++;
            break;
          end
        end
        if (fo_end_pending && query.stamp >= fo_end_request_cycle) allowed[0] = 1'b1;
        if (flt_rsp_dup === 1'b1) count[13]++;
        if (!allowed[flt_rsp_dup === 1'b1]) begin
          fail($sformatf("filter answered dup=%b for qid %0d cid %04h accepted at cycle %0d",
                         flt_rsp_dup, query.key[22:16], query.key[15:0], query.stamp));
        end
      end
    end
    if (flt_req_valid === 1'b1 && flt_req_ready !== 1'b1 && fo == FO_NORMAL) query_stalls++;
    if (flt_req_valid === 1'b1 && flt_req_ready === 1'b1) begin
      query.stamp = cycle;
      query.key  = {flt_req_qid, flt_req_cid};
      query_pending.push_back(query);
    end
    while (log_events.size() > 0 && log_events[0].sure < cycle - 64) void'(log_events.pop_front());
  endfunction

  // ---------------------------------------------------------------- replay
  function automatic void check_replay();
    if (held_rpl && !(rpl_valid === 1'b1 && {rpl_last, rpl_data} === held_rpl_word)) begin
      fail("replay beat withdrawn or changed before it was taken");
    end
    held_rpl = 0;
    if (rpl_valid !== 1'b1) return;
    if (fo == FO_NORMAL && !(end_beat_held && {rpl_last, rpl_data} === end_beat_word) && !record_open) begin
      if (fo_end_cycle < 0) fail("rpl_valid high outside failover");
      else fail($sformatf("replay beat {last %b, %s} presented after failover ended, with no record in progress and no beat waiting at the end",
                          rpl_last, record_text(rpl_data)));
      return;
    end
    if (fo == FO_DRAIN) begin
      fail("rpl_valid high during the drain");
      return;
    end
    if (rpl_ready !== 1'b1) begin
      held_rpl      = 1;
      held_rpl_word = {rpl_last, rpl_data};
      return;
    end
    if (walk_finished) begin
      fail("replay beat after the END beat");
      return;
    end
    if (!walk_built) build_walk();
    while (walk_position + 1 < walk_beats.size() && walk_optional[walk_position] &&
           !(rpl_data[3:0] == REC_CONTEXT && rpl_data[15:6] == walk_beats[walk_position][15:6])) begin
      walk_position += 2;
    end
    if (walk_position >= walk_beats.size()) begin
      fail("more replay beats than records");
      return;
    end
    beats_checked++;
    if (walk_free[walk_position]) begin
      if ((rpl_data[15:0] & 16'hFFDF) !== (walk_beats[walk_position][15:0] & 16'hFFDF) || rpl_last !== 1'b0) begin
        fail($sformatf("replay beat %0d is {last %b, %s}, expected a context record of index %0d", walk_position,
                       rpl_last, record_text(rpl_data), walk_beats[walk_position][15:6]));
      end
    end else if (rpl_data !== walk_beats[walk_position] || rpl_last !== walk_last[walk_position]) begin
      fail($sformatf("replay beat %0d is {last %b, %s}, expected {last %b, %s}", walk_position, rpl_last,
                     record_text(rpl_data), walk_last[walk_position], record_text(walk_beats[walk_position])));
    end
    if (walk_is_context[walk_position]) begin
      context_starts.push_back(cycle);
    end
    if (fo == FO_NORMAL) end_beat_held = 0;
    record_open = (rpl_data[3:0] == REC_CONTEXT || rpl_data[3:0] == REC_RESERVATION) && !record_open && !rpl_last;
    if (walk_last[walk_position]) begin
      walk_finished = 1;
      if (fo == FO_STOPPED) fo = FO_DONE;
    end
    walk_position++;
  endfunction

  // ---------------------------------------------------------------- transmit
  function automatic void check_transmit();
    logic [3:0] kind;
    bit         fresh;
    if (held_ltx && !(ltx_valid === 1'b1 && ltx_flit === held_ltx_flit)) begin
      fail("transmit flit withdrawn or changed before it was taken");
    end
    fresh    = !held_ltx;
    held_ltx = 0;
    if (ltx_valid !== 1'b1) return;
    if (fresh && fo != FO_NORMAL && !fo_end_pending && cycle - fo_entry_cycle > 6) begin
      fail($sformatf("new flit presented on ltx in failover (kind %0d)", ltx_flit[85:82]));
    end
    kind = ltx_flit[85:82];
    if (fresh && tx_hold && cycle >= tx_hold_from && fo == FO_NORMAL && is_data_flit(kind)) begin
      fail($sformatf("data flit %0d entered the output register during a SYNC exchange (held from cycle %0d)",
                     ltx_flit[95:86], tx_hold_from));
    end
    if (fresh && is_paced_flit(kind) && flit_crc_good(ltx_flit)) begin
      if (cycle - last_paced_start < 4) begin
        fail($sformatf("posted or retire flits started %0d edges apart", cycle - last_paced_start));
      end
      last_paced_start = cycle;
    end
    if (ltx_ready !== 1'b1) begin
      held_ltx      = 1;
      held_ltx_flit = ltx_flit;
      return;
    end
    if (!flit_crc_good(ltx_flit)) fail($sformatf("flit with a bad CRC on ltx: %h", ltx_flit));
    if (is_data_flit(kind)) count[0]++;
    if (kind == FLIT_SYNC && !(tx_sync_closed && ltx_flit[3:0] == tx_sync_id)) begin
      tx_sync_id     = ltx_flit[3:0];
      tx_sync_open   = 1;
      tx_sync_closed = 0;
    end
    if (kind == FLIT_SYNC_ACK) check_sync_ack(ltx_flit[3:0], ltx_flit[95:86]);
  endfunction

  function automatic void check_sync_ack(logic [3:0] id, logic [9:0] seq);
    int found = -1;
    foreach (sync_expected[i]) if (sync_expected[i].id == id) found = i;
    if (found < 0) begin
      fail($sformatf("SYNC_ACK with id %0d answers no SYNC", id));
      return;
    end
    sync_acks_checked++;
    if (sync_expected[found].seq != seq) begin
      fail($sformatf("SYNC_ACK id %0d carries seq %0d, expected %0d", id, seq, sync_expected[found].seq));
    end
    for (int i = 0; i <= found; i++) void'(sync_expected.pop_front());
  endfunction

  // ---------------------------------------------------------------- acknowledgements
  function automatic void check_acks();
    ack_t want;
    if (ack_expected.size() > 0 && ack_expected[0].stamp + ACK_LATENCY < cycle) begin
      fail($sformatf("no acknowledgement for the flit at cycle %0d (%s %0d)", ack_expected[0].stamp,
                     ack_expected[0].nak ? "NAK" : "ack", ack_expected[0].seq));
      void'(ack_expected.pop_front());
    end
    if (ltx_ack_valid !== 1'b1) return;
    if ((ltx_ack_par ^ ltx_ack_nak ^ (^ltx_ack_seq)) !== 1'b0) fail("ltx_ack with odd parity");
    if (ack_expected.size() == 0) begin
      fail($sformatf("unexpected %s %0d on ltx_ack", ltx_ack_nak ? "NAK" : "ack", ltx_ack_seq));
      return;
    end
    want = ack_expected.pop_front();
    acks_checked++;
    if (int'(cycle - want.stamp) < ack_latency_min) ack_latency_min = int'(cycle - want.stamp);
    if (int'(cycle - want.stamp) > ack_latency_max) ack_latency_max = int'(cycle - want.stamp);
    if (cycle - want.stamp != ACK_LATENCY) begin
      fail($sformatf("acknowledgement of the flit at cycle %0d came %0d edges later, expected %0d", want.stamp,
                     cycle - want.stamp, ACK_LATENCY));
    end
    if (ltx_ack_nak !== want.nak || ltx_ack_seq !== want.seq) begin
      fail($sformatf("ltx_ack is %s %0d, expected %s %0d", ltx_ack_nak ? "NAK" : "ack", ltx_ack_seq,
                     want.nak ? "NAK" : "ack", want.seq));
    end
  endfunction

  function automatic void track_acks_in();
    if (lrx_ack_valid !== 1'b1) return;
    if ((lrx_ack_par ^ lrx_ack_nak ^ (^lrx_ack_seq)) !== 1'b0) begin
      count[7]++;
    end else if (lrx_ack_nak === 1'b1) begin
      count[5]++;
    end
  endfunction

  // ==========================================================================
  // Figures and final checks
  // ==========================================================================

  function automatic int replay_context_cycles();
    int worst = 0;
    for (int i = 1; i < context_starts.size(); i++) begin
      if (int'(context_starts[i] - context_starts[i-1]) > worst) worst = int'(context_starts[i] - context_starts[i-1]);
    end
    return worst;
  endfunction

endmodule
