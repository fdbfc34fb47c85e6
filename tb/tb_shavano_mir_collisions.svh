// ============================================================================
// tb_shavano_mir_collisions.svh : directed runs of the collision tables
// ============================================================================

  // ==========================================================================
  // ERR_INJECT write against a context row
  // ==========================================================================

  localparam logic [31:0] INJECT_OLD = 32'hC009_0003;
  localparam logic [31:0] INJECT_NEW = 32'hC04D_0028;

  typedef enum int { FLIPS_NONE, FLIPS_OLD, FLIPS_NEW, FLIPS_OTHER, FLIPS_MISSING } flips_t;

  string flips_text [5] = '{"no flip", "the old setting", "the new setting", "other flips", "no record"};

  typedef struct {
    int           delay;
    bit           armed;
    int           first;
    int           second;
    logic [479:0] first_data;
    logic [479:0] second_data;
    logic [31:0]  after;
  } inject_trial_t;

  inject_trial_t inject_trials [$];

  // Data bits that a double setting flips, for positions in word 0
  function automatic logic [479:0] inject_bits(logic [31:0] setting);
    logic [479:0] bits;
    bits                   = '0;
    bits[setting[8:0]]     = 1'b1;
    bits[setting[24:16]]  ^= 1'b1;
    return bits;
  endfunction

  // How the walk from beat first_beat shows the row of one context
  function automatic flips_t walked_flips(int first_beat, int index, logic [479:0] sent);
    logic [479:0] data;
    logic [479:0] flips;
    bit           flagged;
    for (int i = first_beat; i + 1 < u_qm.replay_beats.size(); i++) begin
      if (u_qm.replay_beats[i][3:0] == REC_CONTEXT && u_qm.replay_beats[i][15:6] == 10'(index)) begin
        data    = {u_qm.replay_beats[i + 1][255:16], u_qm.replay_beats[i][255:16]};
        flagged = u_qm.replay_beats[i][5];
        flips   = data ^ sent;
        if (flips == '0 && !flagged) return FLIPS_NONE;
        if (flips == inject_bits(INJECT_OLD) && flagged) return FLIPS_OLD;
        if (flips == inject_bits(INJECT_NEW) && flagged) return FLIPS_NEW;
        return FLIPS_OTHER;
      end
    end
    return FLIPS_MISSING;
  endfunction

  // The last slice of a context delta is held until the ERR_INJECT write has
  // left the ring master, then released delay core cycles later. A second
  // context follows once the write is answered.
  task automatic inject_race(bit armed, int delay, int first, int second);
    update_t       update;
    inject_trial_t trial;
    ring_result_t  result;
    logic [1:0]    status;
    longint        sent;
    int            tag, waited;
    ring_write(8'h06, 32'h0);
    if (armed) ring_write(8'h06, INJECT_OLD);
    u_ref.ctx_free[first]  = 1;
    u_ref.ctx_free[second] = 1;
    trial.delay  = delay;
    trial.armed  = armed;
    trial.first  = first;
    trial.second = second;

    u_peer.hold_kind = FLIT_CTX0 + 4'd5;
    update = make_update(KIND_CTX_WRITE, first);
    trial.first_data = update.data;
    u_peer.send_queue.push_back(update);
    waited = 0;
    while (!(u_peer.send_queue.size() == 0 && u_peer.current_flits.size() == 1) && waited < 200) begin
      cycles(1);
      waited++;
    end
    cycles(8);

    tag = ring_push(1, 8'h06, INJECT_NEW, 0);
    wait_request_sent(tag, sent);
    cycles(delay);
    u_peer.hold_kind = -1;
    ring_result(tag, result);

    update = make_update(KIND_CTX_WRITE, second);
    trial.second_data = update.data;
    u_peer.send_queue.push_back(update);
    wait_quiet();
    ring_access(0, 8'h06, '0, 0, status, trial.after);
    inject_trials.push_back(trial);
  endtask

  // Every trial ends in one of the outcomes that interface 5.5 rows R2 and
  // R3 allow, and the walk shows the rows.
  task automatic judge_inject_trials(int first_beat, output int tally [5][5]);
    flips_t first, second;
    foreach (tally[i, j]) tally[i][j] = 0;
    foreach (inject_trials[t]) begin
      first  = walked_flips(first_beat, inject_trials[t].first, inject_trials[t].first_data);
      second = walked_flips(first_beat, inject_trials[t].second, inject_trials[t].second_data);
      tally[first][second]++;
      if (inject_trials[t].after[31]) begin
        fail($sformatf("ERR_INJECT rewritten with arm as the hardware cleared it (row %0d released %0d cycles after the write): reads %08h, still armed after context %0d was stored, and rows %0d and %0d show %s and %s",
                       inject_trials[t].first, inject_trials[t].delay, inject_trials[t].after, inject_trials[t].second,
                       inject_trials[t].first, inject_trials[t].second, flips_text[first], flips_text[second]));
      end
      if (inject_trials[t].armed) begin
        if (!(first == FLIPS_OLD && second == FLIPS_NEW) && !(first == FLIPS_OLD && second == FLIPS_NONE) &&
            !(first == FLIPS_NEW && second == FLIPS_NONE)) begin
          fail($sformatf("ERR_INJECT rewritten while armed (row %0d released %0d cycles after the write): rows %0d and %0d show %s and %s",
                         inject_trials[t].first, inject_trials[t].delay, inject_trials[t].first, inject_trials[t].second,
                         flips_text[first], flips_text[second]));
        end
      end else begin
        if (!(first == FLIPS_NONE && second == FLIPS_NEW) && !(first == FLIPS_NEW && second == FLIPS_NONE)) begin
          fail($sformatf("ERR_INJECT armed (row %0d released %0d cycles after the write): rows %0d and %0d show %s and %s",
                         inject_trials[t].first, inject_trials[t].delay, inject_trials[t].first, inject_trials[t].second,
                         flips_text[first], flips_text[second]));
        end
      end
      if (trace_inject) $display("trace inject armed %0d delay %0d: %s, then %s, register %08h", inject_trials[t].armed,
                                 inject_trials[t].delay, flips_text[first], flips_text[second], inject_trials[t].after);
    end
  endtask

  bit trace_inject = 0;

  initial trace_inject = $test$plusargs("trace_inject");

  // ---------------------------------------------------------------- R2
  // A write that arms ERR_INJECT in the cycle in which the receiver's
  // err_inject_done clears arm must arm a new injection.
  //
  // The outcome turns about two ring cycles after the write's last word, a
  // number of core edges that grows as core_clk gets faster. The delays
  // therefore span 2.2 ring cycles in core edges (2 to 11 at 1.111 ns, 2 to
  // 14 at 0.909 ns), and the sweep must show the write both behind and
  // ahead of the first row.
  task automatic run_inject_rearm();
    int first_beat, span, index;
    int tally [5][5];
    start_run();
    span = core_edges_in(2.2);
    for (int pass = 0; pass < 3; pass++) begin
      for (int delay = 2; delay < span + 2; delay++) begin
        repeat (pass) #(core_period * 0.37);
        index = 2 * (span * pass + delay);
        inject_race(1, delay, index, index + 1);
      end
    end
    first_beat = u_qm.replay_beats.size();
    failover_walk();
    judge_inject_trials(first_beat, tally);
    if (tally[FLIPS_OLD][FLIPS_NEW] == 0 || tally[FLIPS_NEW][FLIPS_NONE] == 0) fail("the ERR_INJECT sweep did not cross the row");
  endtask

  // ==========================================================================
  // Engine flits and acknowledgements as the link saw them
  // ==========================================================================

  typedef struct {
    longint      stamp;
    logic [3:0]  kind;
    logic [9:0]  seq;
    logic [3:0]  id;
    bit          reset_flag;
    logic [22:0] key;
  } ltx_note_t;

  typedef struct {
    longint       stamp;
    logic [255:0] beat;
  } cap_note_t;

  ltx_note_t ltx_notes [$];
  cap_note_t cap_notes [$];
  longint    lrx_bad_parity [$];
  longint    peer_fail_edge = -1;
  bit        prev_peer_fail = 0;
  longint    lrx_control_edge = -1;
  longint    rpl_first_edge = -1;

  always @(posedge core_clk) begin
    ltx_note_t note;
    if (ltx_valid === 1'b1 && ltx_ready === 1'b1) begin
      note.stamp      = cycle;
      note.kind       = ltx_flit[85:82];
      note.seq        = ltx_flit[95:86];
      note.id         = ltx_flit[3:0];
      note.reset_flag = ltx_flit[4];
      note.key        = {ltx_flit[16:10], ltx_flit[32:17]};
      ltx_notes.push_back(note);
      if (ltx_notes.size() > 4000) void'(ltx_notes.pop_front());
    end
    if (lrx_ack_valid === 1'b1 && (lrx_ack_par ^ lrx_ack_nak ^ (^lrx_ack_seq)) === 1'b1) lrx_bad_parity.push_back(cycle);
    if (cap_valid === 1'b1 && cap_ready === 1'b1) begin
      cap_notes.push_back('{cycle, cap_data});
      if (cap_notes.size() > 400) void'(cap_notes.pop_front());
    end
    if (lrx_valid === 1'b1 && lrx_link_up === 1'b1 && !is_data_flit(lrx_flit[85:82])) lrx_control_edge = cycle;
    if (rpl_valid === 1'b1 && rpl_ready === 1'b1 && rpl_first_edge < 0) rpl_first_edge = cycle;
    if (peer_fail === 1'b1 && !prev_peer_fail) peer_fail_edge = cycle;
    prev_peer_fail = peer_fail === 1'b1;
  end

  // CTX_RETIRE flits of key taken on ltx after edge from
  function automatic int retires_sent(longint from, logic [22:0] key);
    int total = 0;
    foreach (ltx_notes[i]) total += int'(ltx_notes[i].stamp > from && ltx_notes[i].kind == FLIT_CTX_RETIRE && ltx_notes[i].key == key);
    return total;
  endfunction

  function automatic int sync_acks_with_id(int from, logic [3:0] id);
    int total = 0;
    for (int i = from; i < ltx_notes.size(); i++) total += int'(ltx_notes[i].kind == FLIT_SYNC_ACK && ltx_notes[i].id == id);
    return total;
  endfunction

  function automatic int bad_parity_between(longint from, longint to);
    int total = 0;
    foreach (lrx_bad_parity[i]) total += int'(lrx_bad_parity[i] > from && lrx_bad_parity[i] <= to);
    return total;
  endfunction

  // ==========================================================================
  // Ring accesses against hardware updates (interface 5.5)
  // ==========================================================================

  // ---------------------------------------------------------------- R7
  task automatic regs_dropped_request();
    logic [31:0]  value;
    int           tags [3];
    ring_result_t results [3];
    u_ring.timeout_cycles = 80;
    tags[0] = ring_push(0, 8'h07, '0, 1, 1);
    tags[1] = ring_push(0, 8'h00, '0, 0, 1);
    tags[2] = ring_push(0, 8'h03, '0, 0, 0, 1);
    foreach (tags[i]) ring_result(tags[i], results[i]);
    u_ring.timeout_cycles = 400;
    if (results[0].timed_out || results[0].status != 2'd0) fail("first of three requests was not answered good");
    if (results[1].timed_out || results[1].status != 2'd2 || results[1].rdata != '0) begin
      fail($sformatf("second of three requests answered status %0d data %08h, expected busy with data 0",
                     results[1].status, results[1].rdata));
    end
    if (!results[2].timed_out) fail($sformatf("third request, sent while the busy answer waited, was answered status %0d", results[2].status));
    repeat (20) @(posedge ring_clk);
    ring_read(8'h03, value);
  endtask

  // ---------------------------------------------------------------- R6
  // The first time-out ends on the old RETX_TIMEOUT, the next one on the
  // value written while the timer ran.
  task automatic regs_retx_timeout();
    longint first_sent, rewinds [$];
    logic [9:0] highest;
    int      from;
    ring_write(8'h03, 32'd300);
    wait_quiet();
    u_peer.hold_acks = 1;
    from = ltx_notes.size();
    for (int i = 0; i < 40; i++) u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, $urandom_range(127)));
    while (ltx_notes.size() == from) cycles(1);
    first_sent = ltx_notes[from].stamp;
    highest    = ltx_notes[from].seq;
    cycles(100);
    ring_write(8'h03, 32'd2000);

    // a data flit numbered below the one before it starts a resend
    while (rewinds.size() < 2 && cycle < first_sent + 3000) begin
      cycles(1);
      for (int i = from + 1; i < ltx_notes.size(); i++) begin
        if (!is_data_flit(ltx_notes[i].kind)) continue;
        if (ltx_notes[i].seq - highest > 10'd512) rewinds.push_back(ltx_notes[i].stamp);
        highest = ltx_notes[i].seq;
      end
      from = ltx_notes.size() - 1;
    end
    if (rewinds.size() < 2) begin
      fail($sformatf("%0d time-outs seen with acknowledgements held, expected 2", rewinds.size()));
    end else begin
      if (rewinds[0] - first_sent < 295 || rewinds[0] - first_sent > 330) begin
        fail($sformatf("first time-out %0d cycles after the first flit, expected the old RETX_TIMEOUT of 300", rewinds[0] - first_sent));
      end
      if (rewinds[1] - rewinds[0] < 1990 || rewinds[1] - rewinds[0] > 2030) begin
        fail($sformatf("second time-out %0d cycles after the first, expected the new RETX_TIMEOUT of 2000", rewinds[1] - rewinds[0]));
      end
    end
    u_peer.hold_acks = 0;
    wait_quiet();
    ring_write(8'h03, 32'd1024);
  endtask

  // ---------------------------------------------------------------- R1, R5
  // Acknowledgements with odd parity on every cycle make COUNT[7] count on
  // every cycle. Which core edge a ring access acts at is not visible at
  // the ports, so each value is held to the events between the request's
  // last word and its response.
  task automatic bad_parity_stream(int count);
    for (int i = 0; i < count; i++) begin
      u_peer.force_ack(0, 10'(i), 1);
      cycles(1);
    end
  endtask

  task automatic regs_counting();
    longint       sent, answered, stream_end;
    logic [1:0]   status;
    logic [31:0]  value;
    ring_result_t result;
    int           tag, low, high;
    wait_quiet();
    lrx_bad_parity.delete();

    // reads while the counter moves
    fork
      bad_parity_stream(700);
      begin
        for (int i = 0; i < 6; i++) begin
          tag = ring_push(0, 8'h17, '0, 0);
          wait_request_sent(tag, sent);
          ring_result(tag, result);
          answered = cycle;
          value    = result.rdata;
          low      = u_ref.count[7] - bad_parity_between(sent - 4, cycle);
          high     = u_ref.count[7] - bad_parity_between(answered, cycle);
          if (int'(value) < low || int'(value) > high) fail($sformatf("COUNT[7] read %0d while counting, expected %0d to %0d", value, low, high));
        end
      end
    join

    // CLEAR_COUNTERS while the counter moves
    fork
      bad_parity_stream(300);
      begin
        cycles(60);
        tag = ring_push(1, 8'h01, 32'h2, 0);
        wait_request_sent(tag, sent);
        ring_result(tag, result);
        answered = cycle;
      end
    join
    cycles(10);
    ring_access(0, 8'h17, '0, 0, status, value);
    low  = bad_parity_between(answered, cycle);
    high = bad_parity_between(sent - 4, cycle);
    if (int'(value) < low || int'(value) > high) fail($sformatf("COUNT[7] reads %0d after a clear amid counting, expected %0d to %0d", value, low, high));
    u_ref.count[7] = int'(value);
    read_counters();
  endtask

  // ---------------------------------------------------------------- R3 and the run
  task automatic run_regs_collide();
    int first_beat;
    int tally [5][5];
    start_run();
    regs_dropped_request();
    regs_retx_timeout();
    regs_counting();
    // The row changes sides about two ring cycles after the write's last
    // word. The sweep spans 3.5 ring cycles in core edges (0 to 15 at
    // 1.111 ns, 0 to 19 at 0.909 ns).
    for (int delay = 0; delay < core_edges_in(3.5); delay++) inject_race(0, delay, 2 * delay, 2 * delay + 1);
    first_beat = u_qm.replay_beats.size();
    failover_walk();
    judge_inject_trials(first_beat, tally);
    if (tally[FLIPS_NONE][FLIPS_NEW] == 0 || tally[FLIPS_NEW][FLIPS_NONE] == 0) fail("the ERR_INJECT sweep did not cross the row");
  endtask

  // ==========================================================================
  // Sender and receiver collisions on the link (interface 5.3)
  // ==========================================================================

  // ---------------------------------------------------------------- L6
  // Data flits fill the output register and the sender's two skid entries
  // while ltx_ready is low, so two SYNCs taken then wait for one answer:
  // only the newer is answered. A SYNC taken before the link drops is never
  // answered.
  task automatic link_stall();
    for (int i = 0; i < 30; i++) u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, $urandom_range(127)));
    cycles(12);
    u_peer.ready_permille = 0;
    cycles(6);
  endtask

  task automatic link_two_syncs();
    int         from;
    logic [3:0] older, newer, lost;
    from = ltx_notes.size();
    link_stall();
    u_peer.start_exchange();
    older = u_peer.tx_sync_id;
    cycles(8);
    u_peer.start_exchange();
    newer = u_peer.tx_sync_id;
    cycles(8);
    u_peer.ready_permille = 1000;
    wait_until_synced();
    if (sync_acks_with_id(from, older) != 0) fail($sformatf("SYNC id %0d was answered although a newer SYNC replaced it", older));
    if (sync_acks_with_id(from, newer) == 0) fail($sformatf("SYNC id %0d, the newer of two, was not answered", newer));

    wait_quiet();
    from = ltx_notes.size();
    link_stall();
    u_peer.start_exchange();
    lost = u_peer.tx_sync_id;
    cycles(8);
    u_peer.link = 0;
    cycles(10);
    u_peer.ready_permille = 1000;
    cycles(10);
    u_peer.link = 1;
    wait_until_synced();
    if (sync_acks_with_id(from, lost) != 0) fail($sformatf("SYNC id %0d taken before the link dropped was answered", lost));
    wait_quiet();
  endtask

  // First flit of a kind at or after position from
  function automatic int first_of_kind(int from, logic [3:0] kind);
    for (int i = from; i < ltx_notes.size(); i++) if (ltx_notes[i].kind == kind) return i;
    return -1;
  endfunction

  // ---------------------------------------------------------------- L5
  // With ltx_ready low and data waiting, a SYNC from the peer asks for a
  // SYNC_ACK. With the reset flag it also starts the engine's exchange, whose
  // SYNC and the data then meet the SYNC_ACK. The SYNC_ACK leaves right
  // after the held flit, ahead of the SYNC. Without the reset flag the data
  // flits already in the two skid entries leave first, and no data flit
  // issued later goes ahead of the SYNC_ACK.
  task automatic link_output_order();
    int from, answer;
    for (int reset_sync = 0; reset_sync < 2; reset_sync++) begin
      from = ltx_notes.size() + 1;
      link_stall();
      from = ltx_notes.size();
      if (reset_sync) begin
        u_ref.peer_restarted();
        u_peer.restart();
      end else begin
        u_peer.start_exchange();
      end
      cycles(30);
      u_peer.ready_permille = 1000;
      wait_until_synced();
      answer = first_of_kind(from, FLIT_SYNC_ACK);
      if (answer < 0 || ltx_notes.size() < answer + 2) begin
        fail("no SYNC_ACK after ltx_ready rose");
      end else if (reset_sync) begin
        if (answer != from + 1) fail($sformatf("SYNC_ACK left %0d flits after the held one, expected right after it", answer - from));
        if (ltx_notes[answer + 1].kind != FLIT_SYNC) fail($sformatf("flit after the SYNC_ACK is kind %0d, expected the engine's SYNC", ltx_notes[answer + 1].kind));
      end else begin
        if (answer > from + 3) fail($sformatf("SYNC_ACK left %0d flits after the held one, behind data issued after it", answer - from));
        if (!is_data_flit(ltx_notes[answer + 1].kind)) fail($sformatf("flit after the SYNC_ACK is kind %0d, expected data", ltx_notes[answer + 1].kind));
      end
      wait_quiet();
      u_ref.peer_restart_settled();
    end
  endtask

  // ---------------------------------------------------------------- L3
  // A NAK starts a slow resend, and time-outs of a short RETX_TIMEOUT keep
  // cutting it. Every resend starts from base. NAKs of base - 1 are placed
  // every 13 cycles, so that some meet a time-out, and each is counted.
  task automatic link_timeout_in_resend();
    logic [9:0] base, previous;
    int         from, rewinds;
    bit         started;
    ring_write(8'h03, 32'd50);
    wait_quiet();
    u_peer.hold_acks      = 1;
    u_peer.ready_permille = 350;
    from = ltx_notes.size();
    for (int i = 0; i < 40; i++) u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, $urandom_range(127)));
    while (ltx_notes.size() < from + 12) cycles(1);
    base = ltx_notes[from].seq;
    for (int i = 0; i < 16; i++) begin
      u_peer.force_ack(1, base - 10'd1);
      cycles(13);
    end
    cycles(100);
    rewinds = 0;
    started = 0;
    for (int i = from; i < ltx_notes.size(); i++) begin
      if (!is_data_flit(ltx_notes[i].kind)) continue;
      if (started && ltx_notes[i].seq != previous + 10'd1) begin
        rewinds++;
        if (ltx_notes[i].seq != base) fail($sformatf("resend started at %0d, expected base %0d", ltx_notes[i].seq, base));
      end
      previous = ltx_notes[i].seq;
      started  = 1;
    end
    if (rewinds < 4) fail($sformatf("only %0d resends seen with NAKs and time-outs", rewinds));
    u_peer.hold_acks      = 0;
    u_peer.ready_permille = 1000;
    wait_quiet();
    read_counters();
    ring_write(8'h03, 32'd1024);
  endtask

  // ---------------------------------------------------------------- L2, M-3
  // A flit of the engine is lost while the link is down, so the peer's
  // SYNC_ACK names a number below the engine's next. An acknowledgement of
  // next - 1 two edges behind that SYNC_ACK must be ignored, or the lost
  // flit is never sent again. With reset_peer the peer restarts just after
  // the link rises and adopts the engine's SYNC, and the same acknowledgement
  // stands for one sent before its reset.
  task automatic link_stale_ack(bit reset_peer);
    int   from, waited;
    logic [9:0] stale;
    for (int i = 0; i < 40; i++) u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, $urandom_range(127)));
    cycles(25);
    u_peer.link = 0;
    cycles(6);
    from = ltx_notes.size();
    u_peer.link = 1;
    if (reset_peer) begin
      u_ref.peer_restarted();
      u_peer.restart();
    end

    // the acknowledgement reaches the engine two edges after the SYNC_ACK
    waited = 0;
    while (!(lrx_valid === 1'b1 && lrx_flit[85:82] == FLIT_SYNC_ACK) && waited < 300) begin
      cycles(1);
      waited++;
    end
    stale = u_peer.tx_highest;
    if (lrx_flit[95:86] == stale + 10'd1) fail("no flit was lost in the retrain, so the stale acknowledgement proves nothing");
    u_peer.force_ack(0, stale);
    wait_until_synced();
    wait_quiet();
    u_ref.peer_restart_settled();
  endtask

  // Outside an exchange a SYNC_ACK of the last exchange, naming next, is
  // ignored while a lost flit waits to be sent again.
  task automatic link_late_sync_ack();
    logic [3:0] id;
    id = u_peer.dut_exchange_id;
    u_peer.hold_acks = 1;
    for (int i = 0; i < 20; i++) u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, $urandom_range(127)));
    cycles(10);
    u_peer.drop_next_dut_data = 1;
    cycles(30);
    u_peer.inject_flit(make_flit(u_peer.tx_highest + 10'd1, FLIT_SYNC_ACK, {78'd0, id}));
    cycles(4);
    u_peer.hold_acks = 0;
    wait_quiet();
  endtask

  // ---------------------------------------------------------------- M-2
  // The engine leaves core reset and the peer restarts within one link
  // latency. Each takes the other's reset SYNC while it exchanges and must
  // keep its own exchange and id, so both complete.
  task automatic link_reset_together();
    int offsets [5] = '{-10, -4, 0, 5, 11};
    int from;
    u_peer.latency     = 12;
    u_peer.ack_latency = 12;
    foreach (offsets[k]) begin
      local_updates(40);
      peer_updates(40, 200);
      cycles(80);
      between_edges(0.4);
      core_rst_n = 1'b0;
      cycles(40);
      if (offsets[k] < 0) begin
        cycles(-offsets[k]);
        u_peer.restart();
        cycles(offsets[k] + 40 > 0 ? 0 : 0);
        between_edges(0.6);
        core_rst_n = 1'b1;
        from = ltx_notes.size();
      end else begin
        between_edges(0.6);
        core_rst_n = 1'b1;
        from = ltx_notes.size();
        cycles(offsets[k] + 3);
        u_peer.restart();
      end
      wait_until_synced();
      for (int i = from; i < ltx_notes.size(); i++) begin
        if (ltx_notes[i].kind == FLIT_SYNC && ltx_notes[i].id != 4'd0) begin
          fail($sformatf("engine SYNC with id %0d after its reset, peer restart offset %0d: the exchange was restarted", ltx_notes[i].id, offsets[k]));
          break;
        end
      end
      wait_quiet();
    end
    u_peer.latency     = 2;
    u_peer.ack_latency = 2;
  endtask

  task automatic run_link_collide();
    start_run();
    link_two_syncs();
    link_output_order();
    link_timeout_in_resend();
    link_stale_ack(0);
    link_stale_ack(1);
    link_late_sync_ack();
    link_reset_together();
  endtask

  // ==========================================================================
  // Completion log collisions (interface 5.2)
  // ==========================================================================

  // Posted or retire flits four cycles apart, with queries on every cycle
  // so that updates queue up in the filter
  task automatic paced_burst(logic [3:0] kinds [$], logic [22:0] keys [$], int first_index);
    foreach (kinds[i]) send_completion(kinds[i], keys[i], (first_index + i) % CTX_ENTRIES);
    while (u_peer.send_queue.size() > 0 || u_peer.current_flits.size() > 0) begin
      if (u_qm.query_queue.size() < 4) u_qm.query_queue.push_back({7'd120, 16'($urandom)});
      cycles(1);
    end
    wait_quiet();
  endtask

  task automatic filter_same_key();
    logic [22:0] twice, again, fresh;
    logic [3:0]  kinds [$];
    logic [22:0] keys [$];
    twice = {7'd110, 16'hE001};
    again = {7'd110, 16'hE002};
    fresh = {7'd110, 16'hE003};
    u_qm.query_permille = 1000;

    // F7: posted twice, each retire takes one copy
    send_completion(KIND_CPL_POSTED, twice, 500);
    send_completion(KIND_CPL_POSTED, twice, 501);
    wait_sent();
    wait_quiet();
    expect_answers('{twice}, 1, "key posted twice");
    send_completion(KIND_CTX_RETIRE, twice, 500);
    wait_sent();
    wait_quiet();
    expect_answers('{twice}, 1, "key posted twice, retired once");
    send_completion(KIND_CTX_RETIRE, twice, 501);
    wait_sent();
    wait_quiet();
    expect_answers('{twice}, 0, "key posted twice, retired twice");

    // F8: remove then insert of one key, both queued behind other updates
    send_completion(KIND_CPL_POSTED, again, 510);
    wait_sent();
    wait_quiet();
    for (int i = 0; i < 6; i++) begin
      kinds.push_back(KIND_CTX_RETIRE);
      keys.push_back({7'd121, 16'(i)});
    end
    kinds.push_back(KIND_CTX_RETIRE);
    keys.push_back(again);
    kinds.push_back(KIND_CPL_POSTED);
    keys.push_back(again);
    kinds.push_back(KIND_CTX_RETIRE);
    keys.push_back(fresh);
    kinds.push_back(KIND_CPL_POSTED);
    keys.push_back(fresh);
    paced_burst(kinds, keys, 520);
    expect_answers('{again, fresh}, 1, "remove then insert of one key");
  endtask

  // F9: queries on every cycle while a reset SYNC empties the log, and
  // posted flits right behind the SYNC are kept
  task automatic filter_clear_sync();
    logic [22:0] old_keys [$];
    logic [22:0] new_keys [$];
    for (int i = 0; i < 16; i++) begin
      old_keys.push_back({7'd111, 16'(16'hA000 + i)});
      send_completion(KIND_CPL_POSTED, old_keys[i], 530 + i);
    end
    wait_sent();
    wait_quiet();
    for (int i = 0; i < 400; i++) u_qm.query_queue.push_back(old_keys[i % 16]);
    cycles(40);
    u_peer.restart();
    for (int i = 0; i < 8; i++) begin
      new_keys.push_back({7'd112, 16'(16'hA100 + i)});
      send_completion(KIND_CPL_POSTED, new_keys[i], 560 + i);
    end
    wait_until_synced();
    wait_quiet();
    expect_answers(old_keys, 0, "posted before the reset SYNC");
    expect_answers(new_keys, 1, "posted right behind the reset SYNC");
  endtask

  // F5, F6: every slot and the stash taken
  task automatic filter_full();
    logic [22:0] table_keys [$];
    logic [22:0] extra_keys [$];
    logic [22:0] every [$];
    logic [22:0] dropped, kept, cancelled;
    logic [3:0]  kinds [$];
    logic [22:0] keys [$];
    logic [31:0] overflows, value;
    logic [1:0]  status;
    int          cancels;
    post_slot_keys(table_keys);
    for (int i = 0; i < 8; i++) begin
      extra_keys.push_back({7'd100, 16'(16'h9000 + i)});
      send_completion(KIND_CPL_POSTED, extra_keys[i], 700 + i);
    end
    wait_sent(40000);
    wait_quiet();
    cycles(200);

    // F5: one more insert is dropped and counted
    ring_read(8'h1C, overflows);
    dropped = {7'd113, 16'hB00D};
    send_completion(KIND_CPL_POSTED, dropped, 710);
    wait_sent();
    wait_quiet();
    u_ref.count[12]++;
    u_ref.log_update(dropped, -1, cycle);
    ring_read(8'h1C, overflows);
    expect_answers('{dropped}, 0, "insert with the stash full");
    every = {table_keys, extra_keys};
    expect_answers(every, 1, "full log after a dropped insert");

    // F6: one stash entry free. A remove four cycles behind its insert
    // cancels the insert if it finds it still queued, so the insert ahead of
    // it takes the last stash entry and nothing is dropped. Whether the
    // insert still waits is not visible at the ports, so the number of
    // updates ahead of it is swept, and an insert that reached the banks
    // first is dropped and counted instead.
    send_completion(KIND_CTX_RETIRE, extra_keys[7], 707);
    wait_sent();
    wait_quiet();
    cycles(200);
    cancels = 0;
    for (int trial = 0; trial < 6; trial++) begin
      kept      = {7'd113, 16'(16'hC000 + 2 * trial)};
      cancelled = {7'd113, 16'(16'hC001 + 2 * trial)};
      kinds.delete();
      keys.delete();
      for (int i = 0; i < trial; i++) begin
        kinds.push_back(KIND_CTX_RETIRE);
        keys.push_back({7'd122, 16'(i)});
      end
      kinds.push_back(KIND_CPL_POSTED);
      keys.push_back(kept);
      kinds.push_back(KIND_CPL_POSTED);
      keys.push_back(cancelled);
      kinds.push_back(KIND_CTX_RETIRE);
      keys.push_back(cancelled);
      ring_access(0, 8'h1C, '0, 0, status, overflows);
      paced_burst(kinds, keys, 720);
      ring_access(0, 8'h1C, '0, 0, status, value);
      if (value == overflows) cancels++;
      else u_ref.count[12] += int'(value - overflows);
      if (value - overflows > 1) fail($sformatf("%0d inserts dropped with one stash entry free", value - overflows));
      expect_answers('{cancelled}, 0, "insert followed by its remove");
      expect_answers('{kept}, 1, "insert into the last stash entry");
      send_completion(KIND_CTX_RETIRE, kept, 730);
      wait_sent();
      wait_quiet();
      cycles(100);
    end
    $display("run filter_collide: %0d of 6 removes found their insert still queued", cancels);
    read_counters();
    every = {table_keys, extra_keys[0:6]};
    expect_answers(every, 1, "full log after the cancelled inserts");
  endtask

  // F9: queries on every cycle while FAILOVER_END empties the full log
  task automatic filter_clear_end();
    logic [22:0] keys [$];
    for (int group = 0; group < LOG_WAYS; group++) keys.push_back(slot_key(group, 17));
    failover_walk();
    for (int i = 0; i < 600; i++) u_qm.query_queue.push_back(keys[i % 4]);
    cycles(20);
    failover_end();
    wait_queries();
    expect_answers(keys, 0, "queried after FAILOVER_END");
    peer_comes_back();
  endtask

  task automatic run_filter_collide();
    start_run();
    filter_full();
    filter_clear_end();
    filter_same_key();
    filter_clear_sync();
  endtask

  // ==========================================================================
  // Failover collisions (interface 5.1 and 5.4)
  // ==========================================================================

  task automatic run_failover_collide();
    logic [22:0] key;
    logic [31:0] value;
    update_t     update;
    int          start, syncs, beats, waited;
    longint      edge_n;
    start_run();

    // M5: retire then confirm, and confirm then retire, from the link
    for (int i = 0; i < 8; i++) begin
      key = {7'd114, 16'(16'hF000 + i)};
      u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, 600 + i));
      send_completion(KIND_CPL_POSTED, key, 600 + i);
      send_completion(i % 2 ? KIND_CTX_RETIRE : KIND_CPL_CONFIRM, key, 600 + i);
      send_completion(i % 2 ? KIND_CPL_CONFIRM : KIND_CTX_RETIRE, key, 600 + i);
    end
    u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, 620));

    // and from capture in NORMAL, which the peer must see in the order taken
    for (int i = 0; i < 4; i++) begin
      key = {7'd115, 16'(16'hF100 + i)};
      send_local_completion(KIND_CTX_RETIRE, key, 40 + i);
      send_local_completion(KIND_CPL_CONFIRM, key, 40 + i);
    end
    wait_sent();
    wait_quiet();

    // O9: FAILOVER_END in NORMAL does nothing
    syncs = first_of_kind(ltx_notes.size(), FLIT_SYNC);
    start = ltx_notes.size();
    ring_write(8'h01, 32'h1);
    cycles(100);
    if (first_of_kind(start, FLIT_SYNC) >= 0) fail("FAILOVER_END in NORMAL started a SYNC exchange");
    expect_status(6'b000_111);

    // O9 just ahead of the peer_fail edge, then O10 in the failover after it
    u_peer.enabled = 0;
    ring_write(8'h01, 32'h1);
    between_edges(0.6);
    peer_fail = 1'b1;
    cycles(2);
    edge_n = peer_fail_edge;
    beats  = u_qm.replay_beats.size();
    cycles(60);
    ring_write(8'h04, 32'd3000);
    waited = 0;
    while (u_qm.replay_beats.size() == beats && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (cycle - edge_n > 256 + 60) fail($sformatf("first replay beat %0d cycles after peer_fail: DRAIN_TIME written during an idle drain applied before the next lrx_valid", cycle - edge_n));
    waited = 0;
    while (!u_ref.walk_finished && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (!u_ref.walk_finished) fail("no walk after FAILOVER_END ahead of peer_fail");
    cycles(10);

    // other ring writes in failover, and ERR_INJECT armed after the drain
    ring_write(8'h07, 32'h0F0F_1234);
    ring_read(8'h07, value);
    ring_write(8'h06, 32'h8000_0005);
    ring_read(8'h06, value);
    failover_end();
    peer_comes_back();
    ring_read(8'h06, value);
    if (!value[31]) fail("ERR_INJECT armed in failover was disarmed before a context row was written");
    u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, 650));
    wait_quiet();
    ring_read(8'h06, value);
    ring_write(8'h04, 32'd256);
    u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, 600));
    wait_quiet();
    failover_walk();
  endtask

  // ==========================================================================
  // Each reset alone in mid-traffic, and accesses right after it ends
  // ==========================================================================

  task automatic run_reset_access();
    logic [31:0] value;
    logic [1:0]  status;
    logic [3:0]  early_id, late_id;
    int          from;
    start_run();
    u_ring.pass_permille = 300;

    // ring reset alone while core traffic runs, a request waiting at release
    local_updates(150);
    peer_updates(200, 200);
    queries(300);
    cycles(80);
    @(posedge ring_clk);
    #(ring_period * 0.3) ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    u_ring.push(0, 8'h00, '0, 1, 0);
    #(ring_period * 0.6) ring_rst_n = 1'b1;
    repeat (30) @(posedge ring_clk);
    wait_quiet();
    ring_read(8'h07, value);

    // core reset alone while ring and link traffic run. Every core input
    // group is busy when it ends: a SYNC and a NAK at edges 2 and 3, an
    // acknowledgement with odd parity at edge 3, peer_fail already high,
    // capture and queries waiting, and a ring request.
    u_qm.capture_permille = 1000;
    local_updates(40);
    queries(40);
    peer_updates(60, 200);
    cycles(60);
    u_peer.enabled = 0;
    between_edges(0.4);
    core_rst_n = 1'b0;
    cycles(30);
    local_updates(20);
    queries(20);
    peer_fail = 1'b1;
    early_id = u_peer.tx_sync_id + 4'd7;
    late_id  = u_peer.tx_sync_id + 4'd9;
    from = ltx_notes.size();
    u_ring.push(0, 8'h07, '0, 1, 0);
    between_edges(0.5);
    core_rst_n = 1'b1;
    u_peer.inject_flit(make_flit(u_peer.tx_base, FLIT_SYNC, {78'd0, early_id}));
    u_peer.force_ack(1, 10'd5);
    between_edges(0.5);
    u_peer.inject_flit(make_flit(u_peer.tx_base, FLIT_SYNC, {78'd0, late_id}));
    u_peer.force_ack(1, 10'd9);
    between_edges(0.5);
    u_peer.force_ack(0, 10'd3, 1);
    cycles(20);
    u_peer.enabled = 1;
    wait_until_synced();
    if (sync_acks_with_id(from, early_id) != 0) fail("a SYNC taken at the second edge after core reset was answered");
    if (sync_acks_with_id(from, late_id) == 0) fail("a SYNC taken at the third edge after core reset was not answered");
    repeat (8) @(posedge ring_clk);
    ring_access(0, 8'h02, '0, 0, status, value);
    if (status != 2'd0 || value[5:0] != 6'b000_111) fail($sformatf("STATUS answered status %0d reads %b after peer_fail was high at release, expected NORMAL and synced", status, value[5:0]));
    between_edges(0.5);
    peer_fail = 1'b0;
    wait_quiet();
    read_counters();
    u_ring.pass_permille = 0;
  endtask

  // ==========================================================================
  // Requests around the peer_fail edge and FAILOVER_END (interface 5.4)
  // ==========================================================================

  // Contexts written and posted by the peer, one fresh key each
  task automatic posted_contexts(int first, int count, output logic [22:0] keys [$]);
    keys.delete();
    for (int i = 0; i < count; i++) begin
      keys.push_back(fresh_key());
      u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, first + i));
      send_completion(KIND_CPL_POSTED, keys[i], first + i);
    end
    wait_sent();
    wait_quiet();
  endtask

  // Unconfirmed flag of the CONTEXT record of index in the walk from
  // first_beat, or -1 when the context was not sent
  function automatic int walked_context(int first_beat, int index);
    for (int i = first_beat; i < u_qm.replay_beats.size(); i++) begin
      if (u_qm.replay_beats[i][3:0] == REC_CONTEXT && u_qm.replay_beats[i][15:6] == 10'(index)) return int'(u_qm.replay_beats[i][4]);
    end
    return -1;
  endfunction

  task automatic wait_walk(int limit = 8000);
    int waited = 0;
    while (!u_ref.walk_finished && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!u_ref.walk_finished) fail("walk did not finish");
    cycles(10);
  endtask

  localparam int EDGE_DRAIN_TIME = 400;

  function automatic string edge_text(longint offset);
    if (offset == 0) return "n";
    return $sformatf("n %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // ---------------------------------------------------------------- O2
  // The peer's reset SYNC is taken at edge n + offset. Before edge n it acts
  // as in NORMAL: the mirror and the log are emptied, the drain goes on, and
  // its SYNC_ACK is never sent. From edge n on it only ends the drain.
  task automatic edge_sync(int offset);
    logic [22:0] keys [$];
    logic [3:0]  id;
    int          first_beat, from, fail_slot, sync_slot, walked;
    posted_contexts(300, 4, keys);
    id             = u_peer.tx_sync_id + 4'd8;
    first_beat     = u_qm.replay_beats.size();
    from           = ltx_notes.size();
    rpl_first_edge = -1;
    u_peer.enabled = 0;

    // A flit injected between edges is taken two edges later, and peer_fail
    // set between edges is sampled at the next one.
    fail_slot = offset < 1 ? 1 - offset : 0;
    sync_slot = fail_slot + offset - 1;
    for (int slot = 0; slot <= fail_slot || slot <= sync_slot; slot++) begin
      between_edges(0.5);
      if (slot == sync_slot) u_peer.inject_flit(make_flit(u_peer.tx_base, FLIT_SYNC, {77'd0, 1'b1, id}));
      if (slot == fail_slot) peer_fail = 1'b1;
    end
    cycles(4);
    if (lrx_control_edge - peer_fail_edge != offset) begin
      fail($sformatf("SYNC taken at edge %s, meant for edge %s", edge_text(lrx_control_edge - peer_fail_edge), edge_text(offset)));
    end
    wait_walk();

    walked = 0;
    foreach (keys[i]) walked += int'(walked_context(first_beat, 300 + i) == 1);
    if (offset < 0) begin
      if (walked != 0) fail($sformatf("%0d contexts walked after a reset SYNC taken at edge %s", walked, edge_text(offset)));
      if (rpl_first_edge - peer_fail_edge < EDGE_DRAIN_TIME) begin
        fail($sformatf("walk started %0d edges after peer_fail: a SYNC taken at edge %s ended the drain", rpl_first_edge - peer_fail_edge, edge_text(offset)));
      end
    end else begin
      if (walked != keys.size()) fail($sformatf("%0d of %0d posted contexts walked after a SYNC taken at edge %s", walked, keys.size(), edge_text(offset)));
      if (rpl_first_edge - peer_fail_edge > 100) begin
        fail($sformatf("walk started %0d edges after peer_fail: a SYNC taken at edge %s did not end the drain", rpl_first_edge - peer_fail_edge, edge_text(offset)));
      end
    end
    expect_answers(keys, offset >= 0, $sformatf("posted, reset SYNC at edge %s", edge_text(offset)));
    failover_end();
    peer_comes_back();
    if (sync_acks_with_id(from, id) != 0) fail($sformatf("SYNC id %0d taken at edge %s was answered", id, edge_text(offset)));
  endtask

  // ---------------------------------------------------------------- O3
  // The link falls and rises with the peer silent, so the engine's exchange
  // waits for its SYNC_ACK when peer_fail rises. A SYNC_ACK of that exchange
  // in the drain ends the drain and completes nothing. FAILOVER_END opens the
  // next exchange with the reset flag.
  task automatic edge_exchange();
    logic [3:0] id;
    logic [9:0] seq;
    int         from, sync, waited;
    from = ltx_notes.size();
    u_peer.link = 0;
    cycles(20);
    u_peer.enabled = 0;
    u_peer.link    = 1;
    sync   = -1;
    waited = 0;
    while (sync < 0 && waited < 200) begin
      cycles(1);
      waited++;
      sync = first_of_kind(from, FLIT_SYNC);
    end
    if (sync < 0) begin
      fail("no SYNC after the link rose");
      return;
    end
    id  = ltx_notes[sync].id;
    seq = ltx_notes[sync].seq;
    expect_status(6'b000_100, 6'b111_101);

    rpl_first_edge = -1;
    between_edges(0.6);
    peer_fail = 1'b1;
    cycles(30);
    u_peer.inject_flit(make_flit(seq, FLIT_SYNC_ACK, {78'd0, id}));
    wait_walk();
    if (rpl_first_edge - peer_fail_edge > 100) fail("the SYNC_ACK taken in the drain did not end it");
    expect_status(6'b100_100, 6'b111_101);

    from = ltx_notes.size();
    failover_end();
    sync = first_of_kind(from, FLIT_SYNC);
    if (sync < 0) begin
      fail("no SYNC after FAILOVER_END");
    end else begin
      if (ltx_notes[sync].id != id + 4'd1) fail($sformatf("SYNC after FAILOVER_END has id %0d, expected %0d", ltx_notes[sync].id, id + 4'd1));
      if (!ltx_notes[sync].reset_flag) fail("SYNC after FAILOVER_END without the reset flag");
    end
    peer_comes_back();
  endtask

  // ---------------------------------------------------------------- O4
  // CTX_RETIRE beats are taken at edges n - 3 to n + 2 for posted contexts of
  // group 21, and rpl_ready stays low until the walk has run a while, so ten
  // pending contexts of group 0 keep the search away from them. A beat taken
  // at edge n or later names a taken-over context and is applied: its
  // context is not sent and its key answers not duplicate. An earlier beat
  // names one of the local controller's own contexts and is never applied,
  // so the peer's context with that index is still sent, posted, and its key
  // still answers duplicate. With the link up the sender may have taken it
  // by edge n + 1. With the link down capture still holds it when failover
  // starts, and it is dropped. No retire reaches the peer after the end.
  task automatic edge_retires(bit link_down);
    logic [22:0] keys [$];
    update_t     retires [$];
    longint      stamps [$];
    longint      start, ended;
    int          first_beat, offset, waited, missing, early, late, early_sent;
    string       where;
    where = link_down ? ", link down" : "";
    for (int i = 0; i < 10; i++) u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, i));
    posted_contexts(700, 6, keys);
    foreach (keys[i]) begin
      retires.push_back(make_update(KIND_CTX_RETIRE, 700 + i));
      {retires[i].qid, retires[i].cid} = keys[i];
    end
    first_beat = u_qm.replay_beats.size();
    u_qm.replay_permille = 0;
    if (link_down) begin
      u_peer.link = 0;
      cycles(12);
    end
    u_peer.enabled = 0;
    start = cycle;

    // a beat pushed between edges is taken two edges later
    for (int slot = 0; slot < 6; slot++) begin
      between_edges(0.5);
      u_qm.capture_queue.push_back(retires[slot]);
      if (slot == 4) peer_fail = 1'b1;
    end
    waited = 0;
    do begin
      cycles(1);
      waited++;
      stamps.delete();
      missing = 0;
      foreach (retires[i]) begin
        stamps.push_back(-1);
        foreach (cap_notes[j]) begin
          if (cap_notes[j].stamp > start && cap_notes[j].beat[3:0] == KIND_CTX_RETIRE && cap_notes[j].beat[15:6] == retires[i].index) stamps[i] = cap_notes[j].stamp;
        end
        missing += int'(stamps[i] < 0);
      end
    end while (missing > 0 && waited < 400);
    if (missing > 0) fail($sformatf("%0d retire beats were not taken around the peer_fail edge%s", missing, where));

    waited = 0;
    while (rpl_valid !== 1'b1 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    cycles(40);
    u_qm.replay_permille = 1000;
    wait_walk();

    early      = 0;
    late       = 0;
    early_sent = 0;
    foreach (retires[i]) begin
      offset = int'(stamps[i] - peer_fail_edge);
      if (offset >= 0) begin
        late++;
        if (walked_context(first_beat, 700 + i) >= 0) fail($sformatf("context %0d was sent after its CTX_RETIRE was taken at edge %s%s", 700 + i, edge_text(offset), where));
        expect_answers('{keys[i]}, 0, $sformatf("retired at edge %s%s", edge_text(offset), where));
      end else begin
        early++;
        early_sent += retires_sent(start, keys[i]);
        if (walked_context(first_beat, 700 + i) != 1) begin
          fail($sformatf("peer context %0d was not sent as posted after a local CTX_RETIRE taken at edge %s%s", 700 + i, edge_text(offset), where));
        end
        expect_answers('{keys[i]}, 1, $sformatf("local retire at edge %s%s", edge_text(offset), where));
      end
    end
    if (early == 0 || late == 0) fail($sformatf("%0d retires taken before edge n and %0d at edge n or later, expected some of each%s", early, late, where));
    if (link_down && early_sent != 0) fail($sformatf("%0d retires taken before edge n were sent with the link down", early_sent));
    $display("run failover_edges: %0d of %0d retires taken before edge n were sent%s", early_sent, early, where);

    if (link_down) begin
      u_peer.link = 1;
      cycles(10);
    end
    ended = cycle;
    failover_end();
    peer_comes_back();
    wait_quiet();
    foreach (keys[i]) begin
      if (retires_sent(ended, keys[i]) != 0) fail($sformatf("retire of context %0d, taken at edge %s, was sent after FAILOVER_END%s", 700 + i, edge_text(stamps[i] - peer_fail_edge), where));
    end
  endtask

  // ---------------------------------------------------------------- O5, O7
  // In the drain a CTX_RETIRE taken in failover is held at the head of
  // capture with two beats behind it, and a beat taken before it is
  // discarded. FAILOVER_END starts no walk. The retire is dropped at the head
  // of the queue and never sent, and the two beats behind it reach the peer
  // after the exchange.
  task automatic end_held_retire();
    update_t held [$];
    longint  ended;
    int      first_beat;
    held.push_back(make_update(KIND_CTX_RETIRE, 310));
    held.push_back(make_update(KIND_QP_WRITE, 17));
    held.push_back(make_update(KIND_CPL_POSTED, 311));
    first_beat = u_qm.replay_beats.size();
    u_peer.enabled = 0;
    between_edges(0.6);
    peer_fail = 1'b1;
    cycles(20);
    u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, 18));
    cycles(8);
    foreach (held[i]) u_qm.capture_queue.push_back(held[i]);
    cycles(12);
    expect_status(6'b001_000, 6'b111_000);
    for (int i = 1; i < held.size(); i++) u_ref.expect_after_end(held[i], 0);
    ended = cycle;
    failover_end();
    if (u_qm.replay_beats.size() != first_beat) fail("a walk started after FAILOVER_END in the drain");
    peer_comes_back();
    wait_quiet();
    if (retires_sent(ended, {held[0].qid, held[0].cid}) != 0) fail("CTX_RETIRE held in the drain at FAILOVER_END was sent to the peer");
  endtask

  // ---------------------------------------------------------------- O5, O6
  // After the walk, CTX_RETIRE and QP_WRITE beats stream into capture until
  // the FAILOVER_END write is answered, so that a retire is in progress when
  // it reaches the core. Failover must have ended by the response. Retires
  // leave only every four cycles, so capture is full when failover ends, and
  // at least two beats taken in failover reach the peer after the exchange,
  // in order and behind every beat that was discarded or applied. A retire
  // taken before the write was issued was taken in failover and is applied
  // or dropped, never sent. Each key is retired twice in the stream, so a
  // key may be sent only as often as it was taken after the write.
  task automatic end_stream();
    logic [22:0]  keys [$];
    logic [31:0]  value;
    logic [1:0]   status;
    ring_result_t result;
    longint       issued;
    int           tag, from, earlier, sync, later;
    posted_contexts(320, 12, keys);
    failover_walk();
    u_ref.end_capture_ok = 1;
    u_ref.failover_end_request();
    earlier = u_ref.optional_delivered;
    for (int i = 0; i < 2 * keys.size(); i++) begin
      send_local_completion(KIND_CTX_RETIRE, keys[i % keys.size()], 320 + i % keys.size());
      u_qm.capture_queue.push_back(make_update(KIND_QP_WRITE, 40 + i));
    end
    cycles(12);
    from   = ltx_notes.size();
    issued = cycle;
    tag    = ring_push(1, 8'h01, 32'h1, 1);
    ring_result(tag, result);
    if (result.status != 2'd0) fail($sformatf("FAILOVER_END answered status %0d", result.status));
    if (u_qm.capture_queue.size() == 0) fail("capture stream ended before the FAILOVER_END response");
    ring_access(0, 8'h02, '0, 0, status, value);
    if (value[5:3] != 3'd0) fail($sformatf("fo_state %0d after the FAILOVER_END response, with local retires streaming", value[5:3]));
    cycles(20);
    u_ref.end_capture_ok = 0;
    sync = first_of_kind(from, FLIT_SYNC);
    if (sync < 0 || !ltx_notes[sync].reset_flag) fail("no SYNC with the reset flag after FAILOVER_END");
    peer_comes_back();
    wait_quiet();
    if (u_ref.optional_delivered - earlier < 2) begin
      fail($sformatf("%0d beats taken in failover were sent to the peer after FAILOVER_END, expected 2 or more", u_ref.optional_delivered - earlier));
    end
    foreach (keys[i]) begin
      later = 0;
      foreach (cap_notes[j]) begin
        if (cap_notes[j].stamp > issued && cap_notes[j].beat[3:0] == KIND_CTX_RETIRE &&
            {cap_notes[j].beat[22:16], cap_notes[j].beat[47:32]} == keys[i]) later++;
      end
      if (retires_sent(issued, keys[i]) > later) begin
        fail($sformatf("context %0d: %0d retires sent, but only %0d taken after the FAILOVER_END write was issued", 320 + i, retires_sent(issued, keys[i]), later));
      end
    end
  endtask

  task automatic run_failover_edges();
    start_run();
    ring_write(8'h04, 32'(EDGE_DRAIN_TIME));
    u_ref.near_fail_ok = 1;
    for (int offset = -2; offset < 2; offset++) edge_sync(offset);
    edge_exchange();
    edge_retires(0);
    edge_retires(1);
    end_held_retire();
    end_stream();
    u_ref.near_fail_ok = 0;
  endtask

  // ==========================================================================
  // Retires against the walker's search and queued inserts (5.1, 5.2)
  // ==========================================================================

  // ---------------------------------------------------------------- M6
  // rpl_ready is held low until the first CONTEXT record, context 3, is
  // presented. Its retire then comes after its read, so it is still sent
  // with the flags found. Ten pending contexts of group 0 keep the search
  // there, so a retire of context 740 comes before the search reaches group
  // 23 and it is not sent. Retires of contexts in groups 2 to 9 while the
  // walk runs at full rate may fall either way.
  task automatic walk_retires();
    logic [22:0] early, late;
    int          first_beat, waited, sent;
    int          sweep [$];
    early = fresh_key();
    late  = fresh_key();
    for (int i = 3; i < 13; i++) u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, i));
    u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, 740));
    send_completion(KIND_CPL_POSTED, early, 3);
    send_completion(KIND_CPL_POSTED, late, 740);
    for (int group = 2; group < 10; group++) begin
      sweep.push_back(32 * group + 5);
      sweep.push_back(32 * group + 20);
    end
    foreach (sweep[i]) u_peer.send_queue.push_back(make_update(KIND_CTX_WRITE, sweep[i]));
    wait_sent();
    wait_quiet();

    first_beat = u_qm.replay_beats.size();
    u_qm.replay_permille = 0;
    u_peer.enabled = 0;
    between_edges(0.6);
    peer_fail = 1'b1;
    waited = 0;
    while (rpl_valid !== 1'b1 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (rpl_valid !== 1'b1 || rpl_data[3:0] != REC_CONTEXT || rpl_data[15:6] != 10'd3) fail("the walk did not present context 3 first");
    if (!u_ref.walk_built) u_ref.build_walk();
    send_local_completion(KIND_CTX_RETIRE, early, 3);
    send_local_completion(KIND_CTX_RETIRE, late, 740);
    u_ref.walk_drop_context(740);
    cycles(40);

    u_qm.replay_permille = 1000;
    cycles(6);
    foreach (sweep[i]) begin
      send_local_completion(KIND_CTX_RETIRE, {7'd92, 16'(sweep[i])}, sweep[i]);
      u_ref.walk_optional_context(sweep[i]);
    end
    wait_walk();
    if (walked_context(first_beat, 3) != 1) fail("context 3, retired after its first beat was presented, was not sent as found");
    if (walked_context(first_beat, 740) >= 0) fail("context 740, retired before the search reached its group, was sent");
    sent = 0;
    foreach (sweep[i]) sent += int'(walked_context(first_beat, sweep[i]) >= 0);
    $display("run retire_races: %0d of %0d contexts retired while the walk ran were sent", sent, sweep.size());
    expect_answers('{early, late}, 0, "retired in the walk");
    failover_end();
    peer_comes_back();
  endtask

  // ---------------------------------------------------------------- F6
  // Every slot and all but one stash entry hold keys. Posted flits of kept
  // and cancelled, then a retire of cancelled, come four cycles apart while
  // queries take the banks on every cycle, also for 40 cycles after the last
  // flit. Each update then waits four cycles in the queue, so the retire
  // arrives while the insert of cancelled is queued and cancels it. Kept
  // takes the last stash entry and nothing is dropped.
  task automatic queued_remove();
    logic [22:0] table_keys [$];
    logic [22:0] extra_keys [$];
    logic [22:0] kept, cancelled;
    logic [31:0] dropped_before, dropped_after;
    logic [1:0]  status;
    int          after_last;
    post_slot_keys(table_keys);
    for (int i = 0; i < 8; i++) begin
      extra_keys.push_back({7'd100, 16'(16'h9000 + i)});
      send_completion(KIND_CPL_POSTED, extra_keys[i], 700 + i);
    end
    wait_sent(40000);
    wait_quiet();
    send_completion(KIND_CTX_RETIRE, extra_keys[7], 707);
    wait_sent();
    wait_quiet();
    cycles(200);

    for (int trial = 0; trial < 4; trial++) begin
      kept      = {7'd113, 16'(16'hC100 + 2 * trial)};
      cancelled = {7'd113, 16'(16'hC101 + 2 * trial)};
      ring_access(0, 8'h1C, '0, 0, status, dropped_before);
      for (int i = 0; i < trial; i++) send_completion(KIND_CTX_RETIRE, {7'd122, 16'(i)}, 720 + i);
      send_completion(KIND_CPL_POSTED, kept, 730);
      send_completion(KIND_CPL_POSTED, cancelled, 731);
      send_completion(KIND_CTX_RETIRE, cancelled, 731);
      after_last = 0;
      while (u_peer.send_queue.size() > 0 || u_peer.current_flits.size() > 0 || after_last < 40) begin
        if (u_qm.query_queue.size() < 4) u_qm.query_queue.push_back({7'd120, 16'($urandom)});
        if (u_peer.send_queue.size() == 0 && u_peer.current_flits.size() == 0) after_last++;
        cycles(1);
      end
      wait_quiet();
      ring_access(0, 8'h1C, '0, 0, status, dropped_after);
      if (dropped_after != dropped_before) begin
        fail($sformatf("%0d inserts dropped with one stash entry free and %0d removes ahead: the retire did not cancel its queued insert",
                       dropped_after - dropped_before, trial));
        u_ref.count[12] += int'(dropped_after - dropped_before);
      end
      expect_answers('{cancelled}, 0, "insert cancelled by its remove");
      expect_answers('{kept}, 1, "insert into the last stash entry");
      send_completion(KIND_CTX_RETIRE, kept, 730);
      wait_sent();
      wait_quiet();
      cycles(100);
    end
    read_counters();
    expect_answers({table_keys, extra_keys[0:6]}, 1, "full log after the cancelled inserts");
  endtask

  task automatic run_retire_races();
    start_run();
    walk_retires();
    queued_remove();
  endtask
