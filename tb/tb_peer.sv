// ============================================================================
// tb_peer.sv : behavioural peer controller on the link
// ============================================================================

module tb_peer
  import mir_ref_pkg::*;
(
  input  logic         core_clk,
  input  logic         ltx_valid,
  output logic         ltx_ready,
  input  logic [127:0] ltx_flit,
  input  logic         ltx_ack_valid,
  input  logic         ltx_ack_nak,
  input  logic [9:0]   ltx_ack_seq,
  input  logic         ltx_ack_par,
  output logic         lrx_valid,
  output logic [127:0] lrx_flit,
  output logic         lrx_ack_valid,
  output logic         lrx_ack_nak,
  output logic [9:0]   lrx_ack_seq,
  output logic         lrx_ack_par,
  output logic         lrx_link_up
);

  // ==========================================================================
  // Knobs
  // ==========================================================================

  bit  enabled                  = 0;
  bit  link                     = 0;
  int  latency                  = 2;
  int  ack_latency              = 2;
  int  ready_permille           = 1000;
  int  corrupt_permille         = 0;
  int  drop_permille            = 0;
  int  duplicate_permille       = 0;
  int  rev_drop_permille        = 0;
  int  rev_corrupt_permille     = 0;
  int  ack_corrupt_permille     = 0;
  int  dut_ack_corrupt_permille = 0;
  int  corrupt_dut_naks         = 0;
  int  corrupt_peer_naks        = 0;
  int  drop_next_data           = 0;
  int  drop_next_dut_data       = 0;
  bit  hold_acks                = 0;
  bit  junk_when_down           = 0;
  int  retx_timeout             = 1024;
  int  cut_slice                = -1;
  int  hold_kind                = -1;
  bit  measure                  = 0;

  int     errors   = 0;
  int     printed  = 0;
  int     timeouts = 0;
  longint cycle    = 0;
  bit     trace    = 0;

  initial trace = $test$plusargs("trace_link");

  function automatic void fail(string text);
    errors++;
    if (printed++ < 40) $display("BENCH ERROR peer cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit chance(int permille);
    return permille > 0 && int'($urandom_range(999)) < permille;
  endfunction

  // ==========================================================================
  // Sender state
  // ==========================================================================

  update_t     send_queue [$];
  logic [85:0] current_flits [$];
  logic [85:0] buffer [1024];
  logic [9:0]  tx_next = '0;
  logic [9:0]  tx_base = '0;
  logic [9:0]  tx_resend = '0;
  bit          tx_syncing = 0;
  bit          tx_reset_flag = 1;
  logic [3:0]  tx_sync_id = '0;
  int          tx_sync_timer = 0;
  int          tx_retx_timer = 0;
  longint      last_paced = -100;
  bit          reply_pending = 0;
  logic [3:0]  reply_id = '0;
  logic [9:0]  reply_seq = '0;
  bit          dup_pending = 0;
  logic [127:0] dup_flit = '0;
  bit          prev_link = 0;
  int          flits_sent = 0;
  int          nak_seen = 0;

  // ==========================================================================
  // Receiver state
  // ==========================================================================

  logic [9:0]   rx_expected = '0;
  bit           rx_synced = 0;
  bit           rx_must_adopt = 1;
  bit           rx_in_gap = 0;
  int           rx_gap_drops = 0;
  int           rx_partial_slices = 0;
  logic [3:0]   rx_partial_kind = '0;
  logic [491:0] rx_partial_bits = '0;
  update_t      delivered [$];
  logic [9:0]   peer_acked = '0;
  bit           dut_exchange_open = 0;
  longint       dut_exchange_closed = -1000;
  logic [3:0]   dut_exchange_id = '0;

  // last SYNC that the engine sent
  int           dut_syncs = 0;
  logic [9:0]   dut_sync_seq = '0;
  bit           dut_sync_reset = 0;

  // ==========================================================================
  // Wires with latency
  // ==========================================================================

  typedef struct {
    longint       due;
    logic [127:0] flit;
    bit           corrupted;
  } wire_t;

  typedef struct {
    longint     due;
    bit         nak;
    logic [9:0] seq;
    bit         par;
    bit         forced;
  } ack_wire_t;

  wire_t     forward_wire [$];
  wire_t     reverse_wire [$];
  ack_wire_t ack_to_dut [$];
  ack_wire_t ack_to_peer [$];

  // ==========================================================================
  // Figures
  // ==========================================================================

  longint     tx_ctx_starts [$];
  logic [9:0] rx_ctx_last_seq [$];
  longint     rx_ctx_acked [$];
  logic [9:0] tx_highest = '0;
  bit         tx_any = 0;

  // ==========================================================================
  // Commands
  // ==========================================================================

  function automatic void start_exchange();
    tx_syncing    = 1;
    tx_sync_id    = tx_sync_id + 4'd1;
    tx_sync_timer = 0;
  endfunction

  // Engine reset of the peer: link state and numbering start again
  function automatic void restart();
    tx_next       = '0;
    tx_base       = '0;
    tx_resend     = '0;
    tx_reset_flag = 1;
    current_flits.delete();
    send_queue.delete();
    forward_wire.delete();
    if (!keep_acks_on_restart) ack_to_dut.delete();
    reverse_wire.delete();
    ack_to_peer.delete();
    rx_expected   = '0;
    rx_synced     = 0;
    rx_must_adopt = 1;
    rx_in_gap     = 0;
    rx_partial_slices = 0;
    reply_pending = 0;
    dup_pending   = 0;
    start_exchange();
  endfunction

  // Words that the bench places on lrx_* itself. Each is driven at the next
  // edge and sampled by the engine at the one after.
  bit keep_acks_on_restart = 0;

  function automatic void inject_flit(logic [127:0] flit);
    wire_t item;
    item.due       = cycle;
    item.flit      = flit;
    item.corrupted = 0;
    forward_wire.push_back(item);
  endfunction

  function automatic void force_ack(bit nak, logic [9:0] seq, bit bad_parity = 0);
    ack_wire_t item;
    item.due    = cycle;
    item.nak    = nak;
    item.seq    = seq;
    item.par    = nak ^ (^seq) ^ bad_parity;
    item.forced = 1;
    ack_to_dut.push_back(item);
  endfunction

  function automatic int in_flight();
    return int'(tx_next - tx_base) + current_flits.size() + send_queue.size();
  endfunction

  function automatic bit idle();
    return send_queue.size() == 0 && current_flits.size() == 0 && tx_next == tx_base && !tx_syncing &&
           forward_wire.size() == 0 && reverse_wire.size() == 0;
  endfunction

  // ==========================================================================
  // Transmit side, peer to engine
  // ==========================================================================

  function automatic void emit(logic [127:0] flit, bit data);
    wire_t item;
    item.due       = cycle + latency;
    item.flit      = flit;
    item.corrupted = 0;
    if (data && drop_next_data > 0) begin
      drop_next_data--;
      return;
    end
    if (data && chance(drop_permille)) return;
    if (data && chance(duplicate_permille)) begin
      dup_pending = 1;
      dup_flit    = flit;
    end
    if (data && chance(corrupt_permille)) begin
      item.flit[$urandom_range(127)] ^= 1'b1;
      item.corrupted = 1;
    end
    forward_wire.push_back(item);
  endfunction

  // Posted and retire flits start at least this many cycles apart. The limit
  // is 4, and +paced_gap widens it for experiments on the completion log.
  int paced_gap = 4;

  initial void'($value$plusargs("paced_gap=%d", paced_gap));

  function automatic bit paced_blocked(logic [3:0] kind);
    return is_paced_flit(kind) && cycle - last_paced < paced_gap;
  endfunction

  function automatic void send_step();
    logic [85:0] entry;
    logic [127:0] flit;
    update_t     update;
    if (!enabled || !link) return;

    // a duplicated flit takes the next slot on the wire
    if (dup_pending) begin
      dup_pending = 0;
      emit(dup_flit, 0);
      return;
    end

    if (reply_pending) begin
      reply_pending = 0;
      emit(make_flit(reply_seq, FLIT_SYNC_ACK, {78'd0, reply_id}), 0);
      return;
    end

    if (tx_syncing) begin
      if (tx_sync_timer == 0) begin
        emit(make_flit(tx_base, FLIT_SYNC, {77'd0, tx_reset_flag, tx_sync_id}), 0);
        tx_sync_timer = 31;
      end else begin
        tx_sync_timer--;
      end
      return;
    end

    // go-back-N resend
    if (tx_resend != tx_next) begin
      entry = buffer[tx_resend];
      if (cut_slice >= 0 && entry[85:82] == FLIT_CTX0 + 4'(cut_slice)) begin
        enabled = 0;
        return;
      end
      if (paced_blocked(entry[85:82])) return;
      if (is_paced_flit(entry[85:82])) last_paced = cycle;
      emit(make_flit(tx_resend, entry[85:82], entry[81:0]), 1);
      tx_resend = tx_resend + 10'd1;
      return;
    end

    // new flits
    if (current_flits.size() == 0 && send_queue.size() > 0) begin
      update = send_queue.pop_front();
      for (int s = 0; s < flit_count(update.kind); s++) current_flits.push_back(update_flit(update, s));
      if (measure && update.kind == KIND_CTX_WRITE) rx_ctx_last_seq.push_back(tx_next + 10'd5);
    end
    if (current_flits.size() == 0) return;
    if (int'(tx_next - tx_base) >= 500) return;
    entry = current_flits[0];
    if (hold_kind >= 0 && entry[85:82] == 4'(hold_kind)) return;
    if (cut_slice >= 0 && entry[85:82] == FLIT_CTX0 + 4'(cut_slice)) begin
      enabled = 0;
      return;
    end
    if (paced_blocked(entry[85:82])) return;
    void'(current_flits.pop_front());
    if (is_paced_flit(entry[85:82])) last_paced = cycle;
    buffer[tx_next] = entry;
    flit = make_flit(tx_next, entry[85:82], entry[81:0]);
    tx_next   = tx_next + 10'd1;
    tx_resend = tx_next;
    flits_sent++;
    emit(flit, 1);
  endfunction

  // Acknowledgement from the engine's receiver
  function automatic void take_ack(bit nak, logic [9:0] seq, bit par);
    logic [9:0] offset, span, resend_offset;
    if ((par ^ nak ^ (^seq)) != 1'b0) return;
    offset = seq - (tx_base - 10'd1);
    span   = tx_next - tx_base;
    if (offset > span) return;
    resend_offset = tx_resend - tx_base;
    if (nak) nak_seen++;
    if (seq + 10'd1 != tx_base) tx_retx_timer = 0;
    tx_base = seq + 10'd1;
    if (nak) tx_resend = tx_base;
    else if (offset > resend_offset) tx_resend = tx_base;
  endfunction

  // ==========================================================================
  // Receive side, engine to peer
  // ==========================================================================

  function automatic void ack_out(bit nak, logic [9:0] seq);
    ack_wire_t item;
    item.due = cycle + ack_latency;
    item.nak = nak;
    item.seq = seq;
    item.par = nak ^ (^seq);
    item.forced = 0;
    ack_to_dut.push_back(item);
  endfunction

  function automatic void deliver_update(logic [3:0] kind, logic [81:0] body);
    update_t update;
    int      slice;
    bit      is_ctx, is_rsv;
    update = '0;
    is_ctx = kind >= 4'd1 && kind <= 4'd6;
    is_rsv = kind >= 4'd7 && kind <= 4'd10;
    if (is_ctx || is_rsv) begin
      slice = is_ctx ? int'(kind) - 1 : int'(kind) - 7;
      if (slice != rx_partial_slices || (slice > 0 && rx_partial_kind + 4'd1 != kind)) begin
        fail($sformatf("engine sent slice kind %0d out of order", kind));
        rx_partial_slices = 0;
        return;
      end
      rx_partial_bits[82*slice +: 82] = body;
      rx_partial_kind   = kind;
      rx_partial_slices = slice + 1;
      if (is_ctx && slice == 5) begin
        if (rx_partial_bits[491:490] != 2'b00) fail("unused context slice bits are not 0");
        update.kind  = KIND_CTX_WRITE;
        update.index = rx_partial_bits[9:0];
        update.data  = rx_partial_bits[489:10];
        rx_partial_slices = 0;
        delivered.push_back(update);
      end else if (is_rsv && slice == 3) begin
        if (rx_partial_bits[327:262] != '0) fail("unused reservation slice bits are not 0");
        update.kind        = KIND_RSV_WRITE;
        update.index       = {4'd0, rx_partial_bits[5:0]};
        update.data[255:0] = rx_partial_bits[261:6];
        rx_partial_slices = 0;
        delivered.push_back(update);
      end
      return;
    end
    if (rx_partial_slices != 0) fail($sformatf("engine sent kind %0d inside a slice sequence", kind));
    if (kind == FLIT_QP) begin
      if (body[81:71] != '0) fail("unused QP flit bits are not 0");
      update.kind       = KIND_QP_WRITE;
      update.index      = {3'd0, body[6:0]};
      update.data[63:0] = body[70:7];
    end else begin
      if (body[81:33] != '0) fail("unused completion flit bits are not 0");
      update.kind  = kind == FLIT_CPL_POSTED ? KIND_CPL_POSTED :
                     kind == FLIT_CTX_RETIRE ? KIND_CTX_RETIRE : KIND_CPL_CONFIRM;
      update.index = body[9:0];
      update.qid   = body[16:10];
      update.cid   = body[32:17];
    end
    delivered.push_back(update);
  endfunction

  function automatic void receive_step(wire_t item);
    logic [127:0] flit;
    logic [9:0]   seq, offset;
    logic [3:0]   kind;
    flit = item.flit;
    if (!flit_crc_good(flit)) begin
      if (!item.corrupted) fail("engine flit arrived with a bad CRC");
      return;
    end
    seq  = flit[95:86];
    kind = flit[85:82];
    if (kind == FLIT_SYNC) begin
      if (flit[81:5] != '0) fail("unused SYNC bits are not 0");
      if (flit[4] || rx_must_adopt) begin
        rx_expected       = seq;
        rx_must_adopt     = 0;
        rx_in_gap         = 0;
        rx_partial_slices = 0;
      end
      if (flit[4]) begin
        delivered.push_back('0);
        if (!tx_syncing) start_exchange();
      end
      rx_synced     = 1;
      reply_pending = 1;
      reply_id      = flit[3:0];
      reply_seq     = rx_expected;
      return;
    end
    if (kind == FLIT_SYNC_ACK) begin
      if (tx_syncing && flit[3:0] == tx_sync_id) begin
        if ((seq - tx_base) <= (tx_next - tx_base)) tx_base = seq;
        tx_resend     = tx_base;
        tx_syncing    = 0;
        tx_reset_flag = 0;
      end
      return;
    end
    if (!rx_synced) return;
    offset = seq - rx_expected;
    if (offset == 0) begin
      rx_expected = rx_expected + 10'd1;
      rx_in_gap   = 0;
      deliver_update(kind, flit[81:0]);
      ack_out(0, seq);
    end else if (offset >= 10'd512) begin
      ack_out(0, rx_expected - 10'd1);
    end else if (!rx_in_gap) begin
      rx_in_gap    = 1;
      rx_gap_drops = 0;
      ack_out(1, rx_expected - 10'd1);
    end else begin
      rx_gap_drops++;
      if (rx_gap_drops == 64) begin
        rx_gap_drops = 0;
        ack_out(1, rx_expected - 10'd1);
      end
    end
  endfunction

  // ==========================================================================
  // Port monitor, before the wires
  // ==========================================================================

  function automatic void watch_ports();
    wire_t      item;
    ack_wire_t  ack;
    logic [3:0] kind;
    logic [9:0] seq, offset;

    // flits taken from the engine
    if (ltx_valid === 1'b1 && ltx_ready === 1'b1) begin
      kind = ltx_flit[85:82];
      seq  = ltx_flit[95:86];
      if (trace) $display("trace %0d ltx kind %0d seq %0d acked %0d", cycle, kind, seq, peer_acked);
      if (kind == FLIT_SYNC) begin
        dut_syncs++;
        dut_sync_seq   = seq;
        dut_sync_reset = ltx_flit[4];
      end
      if (kind == FLIT_SYNC && !(ltx_flit[3:0] == dut_exchange_id && cycle - dut_exchange_closed < 64)) begin
        dut_exchange_open = 1;
        dut_exchange_id   = ltx_flit[3:0];
      end else if (kind != FLIT_SYNC_ACK && enabled) begin
        if (dut_exchange_open) fail($sformatf("engine sent data flit %0d before its SYNC exchange completed", seq));
        offset = seq - peer_acked;
        if (tx_any && seq == tx_highest + 10'd1 && offset >= 10'd512) begin
          fail($sformatf("engine sent new flit %0d with %0d flits unacknowledged", seq, offset + 1));
        end
        if (measure && kind == FLIT_CTX0 && (!tx_any || seq - tx_highest < 10'd512)) tx_ctx_starts.push_back(cycle);
        if (!tx_any || (seq - tx_highest < 10'd512)) begin
          tx_highest = seq;
          tx_any     = 1;
        end
      end
      if (link && enabled && is_data_flit(kind) && drop_next_dut_data > 0) begin
        drop_next_dut_data--;
      end else if (link && enabled && !chance(rev_drop_permille)) begin
        item.due       = cycle + latency;
        item.flit      = ltx_flit;
        item.corrupted = 0;
        if (is_data_flit(kind) && chance(rev_corrupt_permille)) begin
          item.flit[$urandom_range(127)] ^= 1'b1;
          item.corrupted = 1;
        end
        reverse_wire.push_back(item);
      end
    end

    // acknowledgements from the engine
    if (ltx_ack_valid === 1'b1) begin
      if (measure && ltx_ack_nak === 1'b0) begin
        while (rx_ctx_last_seq.size() > 0 && (ltx_ack_seq - rx_ctx_last_seq[0]) < 10'd512) begin
          void'(rx_ctx_last_seq.pop_front());
          rx_ctx_acked.push_back(cycle);
        end
      end
      if (link && enabled) begin
        ack.due = cycle + ack_latency;
        ack.nak = ltx_ack_nak;
        ack.seq = ltx_ack_seq;
        ack.par = ltx_ack_par;
        if (ltx_ack_nak === 1'b1 && corrupt_dut_naks > 0) begin
          corrupt_dut_naks--;
          ack.par = ~ack.par;
        end else if (chance(dut_ack_corrupt_permille)) begin
          ack.par = ~ack.par;
        end
        ack_to_peer.push_back(ack);
      end
    end
  endfunction

  // ==========================================================================
  // One step per core edge
  // ==========================================================================

  initial begin
    ltx_ready     = 1'b0;
    lrx_valid     = 1'b0;
    lrx_flit      = '0;
    lrx_ack_valid = 1'b0;
    lrx_ack_nak   = 1'b0;
    lrx_ack_seq   = '0;
    lrx_ack_par   = 1'b0;
    lrx_link_up   = 1'b0;
    for (int i = 0; i < 1024; i++) buffer[i] = '0;
  end

  always @(posedge core_clk) begin
    wire_t     item;
    ack_wire_t ack;
    bit        link_rose;
    cycle++;

    watch_ports();

    link_rose = link && !prev_link;
    prev_link = link;
    if (link_rose && enabled) start_exchange();

    // engine flits and acknowledgements reach the peer
    while (reverse_wire.size() > 0 && reverse_wire[0].due <= cycle) begin
      item = reverse_wire.pop_front();
      if (enabled && link) receive_step(item);
    end
    while (ack_to_peer.size() > 0 && ack_to_peer[0].due <= cycle) begin
      ack = ack_to_peer.pop_front();
      if (enabled && link) take_ack(ack.nak, ack.seq, ack.par);
    end

    // retransmit timer
    if (tx_base != tx_next && enabled) begin
      tx_retx_timer++;
      if (tx_retx_timer >= retx_timeout) begin
        timeouts++;
        tx_retx_timer = 0;
        tx_resend     = tx_base;
      end
    end else begin
      tx_retx_timer = 0;
    end

    send_step();

    // drive the link
    if (forward_wire.size() > 0 && forward_wire[0].due <= cycle) begin
      item = forward_wire.pop_front();
      lrx_valid <= link;
      lrx_flit  <= item.flit;
      if (link && item.flit[85:82] == FLIT_SYNC_ACK && item.flit[3:0] == dut_exchange_id) begin
        if (dut_exchange_open) dut_exchange_closed = cycle;
        dut_exchange_open = 0;
        peer_acked        = item.flit[95:86];
      end
    end else if (!link && junk_when_down) begin
      lrx_valid <= 1'b1;
      lrx_flit  <= {$urandom, $urandom, $urandom, $urandom};
    end else begin
      lrx_valid <= 1'b0;
      lrx_flit  <= {$urandom, $urandom, $urandom, $urandom};
    end

    if (ack_to_dut.size() > 0 && ack_to_dut[0].due <= cycle) begin
      ack = ack_to_dut.pop_front();
      if ((hold_acks || !link) && !ack.forced) begin
        lrx_ack_valid <= 1'b0;
      end else if (ack.forced) begin
        lrx_ack_valid <= 1'b1;
        lrx_ack_nak   <= ack.nak;
        lrx_ack_seq   <= ack.seq;
        lrx_ack_par   <= ack.par;
      end else begin
        if (ack.nak && corrupt_peer_naks > 0) begin
          corrupt_peer_naks--;
          ack.par = ~ack.par;
        end else if (chance(ack_corrupt_permille)) begin
          ack.par = ~ack.par;
        end else begin
          peer_acked = ack.seq + 10'd1;
        end
        if (trace) $display("trace %0d lrx_ack nak %0d seq %0d par %0d", cycle, ack.nak, ack.seq, ack.par);
        lrx_ack_valid <= 1'b1;
        lrx_ack_nak   <= ack.nak;
        lrx_ack_seq   <= ack.seq;
        lrx_ack_par   <= ack.par;
      end
    end else begin
      lrx_ack_valid <= 1'b0;
    end

    lrx_link_up <= link;
    ltx_ready   <= ready_permille >= 1000 || chance(ready_permille);
  end

endmodule
