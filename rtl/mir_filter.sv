// ============================================================================
// mir_filter.sv : completion log and duplicate filter
// ============================================================================

module mir_filter
  import mir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_enable,
  input  logic         test_en,

  input  logic         flt_req_valid,
  output logic         flt_req_ready,
  input  logic [6:0]   flt_req_qid,
  input  logic [15:0]  flt_req_cid,
  output logic         flt_rsp_valid,
  output logic         flt_rsp_dup,

  input  logic         flt_upd_valid,
  input  logic         flt_upd_remove,
  input  logic [6:0]   flt_upd_qid,
  input  logic [15:0]  flt_upd_cid,
  input  logic [9:0]   flt_upd_tag,
  input  logic [9:0]   epoch,
  input  logic         fo_hold_queries,
  input  logic         log_clear,
  output logic         flt_queue_empty,

  output logic         ev_filter_overflow,
  output logic         ev_filter_dup,
  output logic         ev_relocation
);

  localparam int KEY_BITS    = 23;
  localparam int ENTRY_BITS  = KEY_BITS + EPOCH_BITS;
  localparam int QUEUE_DEPTH = 4;
  localparam int MAX_MOVES   = 8;
  localparam int URGENT_AGE  = 2;

  // A slot is addressed by its way's hash. Each bank holds 256 slots, so a
  // way of 512 slots has two banks, picked by the ninth bit.
  localparam int SLOT_BITS   = $clog2(LOG_SETS);
  localparam int WAY_BANKS   = LOG_SETS / 256;

  // relocation steps
  localparam logic [2:0] STEP_READ   = 3'd0;
  localparam logic [2:0] STEP_WAIT   = 3'd1;
  localparam logic [2:0] STEP_PROBE0 = 3'd2;
  localparam logic [2:0] STEP_PROBE2 = 3'd4;
  localparam logic [2:0] STEP_DECIDE = 3'd5;
  localparam logic [2:0] STEP_PLACE  = 3'd6;

  // ==========================================================================
  // Hashes
  // ==========================================================================

  // Each mask selects the key bits XORed into one hash bit, bit 8 first.
  // Key bits 22:16 are the qid and 15:0 the cid. Bit 8 is used only with
  // 512 slots a way, and with the other key bits fixed each hash maps
  // cid[8:0] one to one, as bits 7:0 do cid[7:0].
  function automatic logic [SLOT_BITS-1:0] way_hash(input int way, input logic [KEY_BITS-1:0] key);
    logic [8:0][KEY_BITS-1:0] mask;
    case (way)
      0:       mask = {23'h084931,
                       23'h0214C5, 23'h340C03, 23'h068B01, 23'h07C082,
                       23'h006A58, 23'h0950B0, 23'h11A422, 23'h681028};
      1:       mask = {23'h0023CC,
                       23'h40062E, 23'h368880, 23'h4E0501, 23'h61C003,
                       23'h106846, 23'h0C1204, 23'h0AE110, 23'h002D19};
      2:       mask = {23'h6A0112,
                       23'h2C0C09, 23'h07048A, 23'h007AA0, 23'h540242,
                       23'h232520, 23'h484040, 23'h096044, 23'h1082B2};
      default: mask = {23'h0045CC,
                       23'h0A50A8, 23'h222650, 23'h611048, 23'h002B91,
                       23'h02A88A, 23'h5C0841, 23'h301216, 23'h19C005};
    endcase
    for (int b = 0; b < SLOT_BITS; b++) begin
      way_hash[b] = ^(key & mask[b]);
    end
  endfunction

  function automatic logic [LOG_WAYS-1:0][SLOT_BITS-1:0] key_hashes(input logic [KEY_BITS-1:0] key);
    for (int k = 0; k < LOG_WAYS; k++) begin
      key_hashes[k] = way_hash(k, key);
    end
  endfunction

  // the three other ways of a way, in ascending order
  function automatic int other_way(input int way, input int index);
    return (index < way) ? index : index + 1;
  endfunction

  function automatic int other_index(input int way, input int other);
    return (other < way) ? other : other - 1;
  endfunction

  // occupant probed by a way in each probe step
  function automatic int probed(input int way, input int step);
    return (way + step + 1) % LOG_WAYS;
  endfunction

  // one-hot of the lowest request
  function automatic logic [3:0] first_of_4(input logic [3:0] request);
    logic found;
    found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      first_of_4[i] = request[i] && !found;
      found = found || request[i];
    end
  endfunction

  function automatic logic [7:0] first_of_8(input logic [7:0] request);
    logic found;
    found = 1'b0;
    for (int i = 0; i < 8; i++) begin
      first_of_8[i] = request[i] && !found;
      found = found || request[i];
    end
  endfunction

  // ==========================================================================
  // Query port
  // ==========================================================================

  logic                query_ready_q;
  logic                port_valid_q;
  logic                port_ready_q;
  logic [KEY_BITS-1:0] port_key_q;
  logic                query_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      port_valid_q <= flt_req_valid;
      port_ready_q <= query_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    port_key_q <= {flt_req_qid, flt_req_cid};
  end

  // an accepted query owns the next bank cycle
  assign query_valid   = port_valid_q && port_ready_q;
  assign flt_req_ready = query_ready_q && out_enable;

  // ==========================================================================
  // Update input register
  // ==========================================================================

  logic                     update_valid_q;
  logic                     update_clk;
  logic                     update_remove_q;
  logic [KEY_BITS-1:0]      update_key_q;
  logic [EPOCH_BITS-1:0]    update_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= flt_upd_valid;
    end
  end

  mir_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (flt_upd_valid),
    .test_enable (test_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_remove_q <= flt_upd_remove;
    update_key_q    <= {flt_upd_qid, flt_upd_cid};
    update_tag_q    <= flt_upd_tag;
  end

  // ==========================================================================
  // Log clear
  // ==========================================================================

  // The pulse is registered before it fans out to every valid flop of the
  // log, so the log empties at the second edge after it. An update that
  // arrives with the pulse is then in the input register and lands in the
  // emptied queue.
  logic log_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_clear_q <= 1'b0;
    end else begin
      log_clear_q <= log_clear;
    end
  end

  // ==========================================================================
  // State registers
  // ==========================================================================

  // update queue, head at entry 0
  logic [QUEUE_DEPTH-1:0]                    queue_valid_q;
  logic [QUEUE_DEPTH-1:0][1:0]               queue_age_q;
  logic [QUEUE_DEPTH-1:0]                    queue_remove_q;
  logic [QUEUE_DEPTH-1:0][KEY_BITS-1:0]      queue_key_q;
  logic [QUEUE_DEPTH-1:0][EPOCH_BITS-1:0]    queue_tag_q;
  logic [QUEUE_DEPTH-1:0]                    queue_valid_next;
  logic [QUEUE_DEPTH-1:0][1:0]               queue_age_next;
  logic [QUEUE_DEPTH-1:0]                    queue_remove_next;
  logic [QUEUE_DEPTH-1:0][KEY_BITS-1:0]      queue_key_next;
  logic [QUEUE_DEPTH-1:0][EPOCH_BITS-1:0]    queue_tag_next;

  // stash, oldest at entry 0
  logic [STASH_ENTRIES-1:0]                  stash_valid_q;
  logic [STASH_ENTRIES-1:0][KEY_BITS-1:0]    stash_key_q;
  logic [STASH_ENTRIES-1:0][EPOCH_BITS-1:0]  stash_tag_q;

  // relocation register and the occupants of its candidate slots
  logic                                      held_valid_q;
  logic [KEY_BITS-1:0]                       held_key_q;
  logic [EPOCH_BITS-1:0]                     held_tag_q;
  logic [LOG_WAYS-1:0][SLOT_BITS-1:0]        held_hash_q;
  logic [3:0]                                held_moves_q;
  logic [1:0]                                victim_q;
  logic [2:0]                                step_q;
  logic [LOG_WAYS-1:0]                       held_free_q;
  logic [LOG_WAYS-1:0][2:0]                  other_free_q;
  logic [LOG_WAYS-1:0][KEY_BITS-1:0]         occupant_key_q;
  logic [LOG_WAYS-1:0][EPOCH_BITS-1:0]       occupant_tag_q;
  logic [LOG_WAYS-1:0][2:0][SLOT_BITS-1:0]   occupant_hash_q;

  // slot occupancy
  logic [LOG_WAYS-1:0][LOG_SETS-1:0]         occupied_q;

  // bank ports, the previous bank cycle and the kind of each bank cycle
  logic [LOG_WAYS-1:0]                       bank_ce_q;
  logic [LOG_WAYS-1:0]                       bank_we_q;
  logic [LOG_WAYS-1:0][SLOT_BITS-1:0]        bank_addr_q;
  logic [LOG_WAYS-1:0][ENTRY_BITS-1:0]       bank_wdata_q;
  logic [LOG_WAYS-1:0][33:0]                 bank_rdata;
  logic [LOG_WAYS-1:0]                       hold_we_q;
  logic [LOG_WAYS-1:0][SLOT_BITS-1:0]        hold_addr_q;
  logic [LOG_WAYS-1:0]                       clear_way_q;
  logic [LOG_WAYS-1:0][SLOT_BITS-1:0]        clear_addr_q;
  logic                                      slot_query_q;
  logic                                      slot_remove_q;
  logic                                      slot_read_q;
  logic                                      data_query_q;
  logic                                      data_remove_q;
  logic                                      data_read_q;

  // ==========================================================================
  // Slot lookups
  // ==========================================================================

  // The occupancy of a slot written in bank cycle c is set at the end of
  // cycle c + 1, so lookups also compare against the writes of both cycles.
  // A remove read in cycle c clears its slot at the end of cycle c + 2.
  function automatic logic pending_write(input int way, input logic [SLOT_BITS-1:0] index,
                                         input logic [LOG_WAYS-1:0] write,
                                         input logic [LOG_WAYS-1:0][SLOT_BITS-1:0] address);
    return write[way] && address[way] == index;
  endfunction

  logic                               head_valid;
  logic                               head_insert;
  logic [LOG_WAYS-1:0][SLOT_BITS-1:0] head_hash;
  logic [LOG_WAYS-1:0]                probe_free_q;
  logic [LOG_WAYS-1:0]                probe_free_now;
  logic                               probe_valid_q;
  logic [LOG_WAYS-1:0]                probe_first;
  logic                               probe_any;
  logic [LOG_WAYS-1:0]                seen_q;

  assign head_valid  = queue_valid_q[0];
  assign head_insert = head_valid && !queue_remove_q[0];
  assign head_hash   = key_hashes(queue_key_q[0]);

  // The candidate slots of the head are looked up in a cycle of their own,
  // so a new head waits one cycle. A slot freed at the end of the lookup
  // cycle still counts as full.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LOG_WAYS; k++) begin
      probe_free_q[k] <= !occupied_q[k][head_hash[k]] &&
                         !pending_write(k, head_hash[k], bank_we_q, bank_addr_q) &&
                         !pending_write(k, head_hash[k], hold_we_q, hold_addr_q);
    end
  end

  // Relocation may write while an insert waits at the head, so the slots
  // written in the bank cycle before the act are taken out again.
  always_comb begin
    for (int k = 0; k < LOG_WAYS; k++) begin
      probe_free_now[k] = probe_free_q[k] && !pending_write(k, head_hash[k], bank_we_q, bank_addr_q);
    end
  end

  assign probe_first = first_of_4(probe_free_now);
  assign probe_any   = |probe_free_now;

  // Occupancy of the slots addressed in this bank cycle. A slot that a
  // remove clears at the next edge is already free here.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LOG_WAYS; k++) begin
      seen_q[k] <= (occupied_q[k][bank_addr_q[k]] ||
                    pending_write(k, bank_addr_q[k], hold_we_q, hold_addr_q)) &&
                   !pending_write(k, bank_addr_q[k], clear_way_q, clear_addr_q);
    end
  end

  // ==========================================================================
  // Head of the update queue
  // ==========================================================================

  logic [QUEUE_DEPTH-1:0]   arrival_match;
  logic [QUEUE_DEPTH-1:0]   cancel_pick_q;
  logic                     cancel_any;
  logic                     head_hold;
  logic                     stash_room;
  logic [STASH_ENTRIES-1:0] stash_head_match;
  logic [STASH_ENTRIES-1:0] stash_head_pick_q;
  logic                     held_head_match_q;
  logic                     head_to_stash;
  logic                     head_drop;
  logic                     head_clear_held;
  logic                     head_clear_stash;
  logic                     head_table_remove;
  logic                     head_act;

  // An incoming remove cancels the newest queued insert of its key. The
  // key is compared as it arrives, against the queue as it will stand after
  // the edge, which only a pop or a clear can change because updates are
  // spaced. A clear leaves no insert to cancel, so it drops the pick.
  always_comb begin
    logic [QUEUE_DEPTH:0] match;
    match = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      match[i] = queue_valid_q[i] && !queue_remove_q[i] && queue_key_q[i] == {flt_upd_qid, flt_upd_cid};
    end
    arrival_match = head_act ? match[QUEUE_DEPTH:1] : match[QUEUE_DEPTH-1:0];
  end

  always_ff @(posedge clk) begin
    logic found;
    found = 1'b0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      cancel_pick_q[i] <= arrival_match[i] && !found && !log_clear_q;
      found = found || arrival_match[i];
    end
  end

  assign cancel_any = update_valid_q && update_remove_q && |cancel_pick_q;

  // A head insert that is being cancelled waits, so that it never leaves
  // the queue in the same cycle.
  assign head_hold = cancel_any && cancel_pick_q[0];

  // the relocation register holds a stash entry too
  assign stash_room = !stash_valid_q[STASH_ENTRIES-1] &&
                      !(stash_valid_q[STASH_ENTRIES-2] && held_valid_q);

  // A remove is looked up in the stash and relocation register in the same
  // cycle as the candidate slots. Neither changes while the head waits,
  // because relocation neither loads nor writes while a remove is the head.
  always_comb begin
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      stash_head_match[i] = stash_valid_q[i] && stash_key_q[i] == queue_key_q[0];
    end
  end

  always_ff @(posedge clk) begin
    stash_head_pick_q <= first_of_8(stash_head_match);
    held_head_match_q <= held_valid_q && held_key_q == queue_key_q[0];
  end

  assign head_to_stash     = head_insert && !probe_any && stash_room;
  assign head_drop         = head_insert && !probe_any && !stash_room;
  assign head_clear_held   = queue_remove_q[0] && held_head_match_q;
  assign head_clear_stash  = queue_remove_q[0] && !held_head_match_q && |stash_head_pick_q;
  assign head_table_remove = queue_remove_q[0] && !held_head_match_q && !(|stash_head_pick_q);

  // Every update takes a bank cycle, even one that ends in the stash, so
  // that the pop does not wait for the lookups.
  assign head_act = head_valid && probe_valid_q && !head_hold && !query_valid;

  // The lookup is good for a head that stays at the head. The cycle that a
  // new head waits also keeps a newer copy of a key from landing while a
  // table remove of that key is still in flight. The head after a clear is
  // new as well.
  always_ff @(posedge clk) begin
    if (!rst_n || log_clear_q) begin
      probe_valid_q <= 1'b0;
    end else begin
      probe_valid_q <= head_valid && !head_act && !head_hold;
    end
  end

  // ==========================================================================
  // Relocation
  // ==========================================================================

  logic                                    remove_waiting;
  logic                                    relocation_read_ok;
  logic                                    relocation_write_ok;
  logic                                    relocation_write;
  logic                                    held_load;
  logic                                    held_read;
  logic                                    held_probe;
  logic                                    held_place;
  logic                                    held_shift;
  logic                                    held_displace;
  logic                                    held_return;
  logic [LOG_WAYS-1:0]                     slot_overlap;
  logic                                    session_end;
  logic                                    occupant_capture;
  logic                                    capture_stale;
  logic [LOG_WAYS-1:0]                     capture_free;
  logic [LOG_WAYS-1:0]                     held_free_now;
  logic [LOG_WAYS-1:0][2:0]                other_free_now;
  logic [11:0]                             other_free_flat;
  logic [11:0]                             shift_pick;
  logic [LOG_WAYS-1:0]                     held_first;
  logic [LOG_WAYS-1:0][2:0][SLOT_BITS-1:0] capture_hash;
  logic [LOG_WAYS-1:0][SLOT_BITS-1:0]      lookup_addr_next;
  logic [LOG_WAYS-1:0][SLOT_BITS-1:0]      lookup_addr_q;
  logic [LOG_WAYS-1:0]                     lookup_free;

  // Only the read and the write of a move take a bank cycle. A read waits
  // one cycle after a table remove, whose slot is cleared too late for the
  // read to see it. A write, a load and a return wait while a remove is the
  // head, because that remove has already matched the stash and the
  // relocation register.
  assign remove_waiting      = head_valid && queue_remove_q[0];
  assign relocation_read_ok  = held_valid_q && !query_valid && !head_act && !slot_remove_q;
  assign relocation_write_ok = relocation_read_ok && !remove_waiting;

  assign held_load     = !held_valid_q && stash_valid_q[0] && !remove_waiting && !head_act;
  assign held_read     = relocation_read_ok && step_q == STEP_READ;
  assign held_probe    = held_valid_q && step_q >= STEP_PROBE0 && step_q <= STEP_PROBE2;
  assign held_place    = relocation_write_ok && step_q == STEP_PLACE && |held_free_now;
  assign held_shift    = relocation_write_ok && step_q == STEP_DECIDE && |other_free_flat;
  assign held_displace = relocation_write_ok && step_q == STEP_DECIDE && !(|other_free_flat);
  assign held_return   = held_displace && held_moves_q == 4'(MAX_MOVES - 1);

  // write cycle, without the probe results
  assign relocation_write = relocation_write_ok && (step_q == STEP_DECIDE || step_q == STEP_PLACE);

  // A table remove whose candidate slots meet those that were read may clear
  // an occupant, so it ends the session and the candidates are read again.
  always_comb begin
    for (int k = 0; k < LOG_WAYS; k++) begin
      slot_overlap[k] = head_hash[k] == held_hash_q[k];
    end
  end

  assign session_end      = head_act && ((head_table_remove && |slot_overlap) || head_clear_held);

  // An insert written into a candidate slot in the capture cycle makes the
  // slot full, but its word was read before the write. The candidates are
  // read again, so that a move never takes a stale word as the occupant.
  always_comb begin
    capture_stale = 1'b0;
    for (int k = 0; k < LOG_WAYS; k++) begin
      capture_stale |= pending_write(k, held_hash_q[k], bank_we_q, bank_addr_q);
    end
  end

  assign occupant_capture = data_read_q && step_q == STEP_WAIT && !session_end && !capture_stale;

  // Free slots found by a read or probe stay free until a write lands there.
  always_comb begin
    for (int k = 0; k < LOG_WAYS; k++) begin
      capture_free[k]  = !seen_q[k] && !pending_write(k, held_hash_q[k], bank_we_q, bank_addr_q);
      held_free_now[k] = held_free_q[k] &&
                         !pending_write(k, held_hash_q[k], bank_we_q, bank_addr_q);
      for (int i = 0; i < 3; i++) begin
        other_free_now[k][i] = other_free_q[k][i] &&
                               !pending_write(other_way(k, i), occupant_hash_q[k][i], bank_we_q, bank_addr_q);
      end
    end
  end

  assign other_free_flat = other_free_now;
  assign held_first      = first_of_4(held_free_now);

  always_comb begin
    logic found;
    found = 1'b0;
    for (int n = 0; n < 12; n++) begin
      shift_pick[n] = other_free_flat[n] && !found;
      found = found || other_free_flat[n];
    end
  end

  // Each way looks up, in its own occupancy flops, one alternative slot of
  // another way's occupant per probe step. The address of each step is
  // registered in the step before, to keep the step decode off the lookup.
  always_comb begin
    for (int k = 0; k < LOG_WAYS; k++) begin
      for (int i = 0; i < 3; i++) begin
        capture_hash[k][i] = way_hash(other_way(k, i), bank_rdata[k][32:EPOCH_BITS]);
      end
    end
    for (int j = 0; j < LOG_WAYS; j++) begin
      if (occupant_capture) begin
        lookup_addr_next[j] = capture_hash[probed(j, 0)][other_index(probed(j, 0), j)];
      end else if (step_q == STEP_PROBE0) begin
        lookup_addr_next[j] = occupant_hash_q[probed(j, 1)][other_index(probed(j, 1), j)];
      end else begin
        lookup_addr_next[j] = occupant_hash_q[probed(j, 2)][other_index(probed(j, 2), j)];
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_addr_q <= lookup_addr_next;
  end

  always_comb begin
    for (int j = 0; j < LOG_WAYS; j++) begin
      lookup_free[j] = !occupied_q[j][lookup_addr_q[j]] &&
                       !pending_write(j, lookup_addr_q[j], bank_we_q, bank_addr_q) &&
                       !pending_write(j, lookup_addr_q[j], hold_we_q, hold_addr_q);
    end
  end

  // step sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= STEP_READ;
    end else if (held_load || session_end || held_place || held_shift || held_displace) begin
      step_q <= STEP_READ;
    end else if (data_read_q && step_q == STEP_WAIT && capture_stale) begin
      step_q <= STEP_READ;
    end else if (step_q == STEP_PLACE && !(|held_free_now)) begin
      // an insert took the free slot first, so read again
      step_q <= STEP_READ;
    end else if (held_read) begin
      step_q <= STEP_WAIT;
    end else if (occupant_capture) begin
      step_q <= (|capture_free) ? STEP_PLACE : STEP_PROBE0;
    end else if (held_probe) begin
      step_q <= step_q + 3'd1;
    end
  end

  // read and probe results
  always_ff @(posedge clk) begin
    held_free_q  <= held_free_now;
    other_free_q <= other_free_now;
    if (occupant_capture) begin
      held_free_q <= capture_free;
    end
    for (int p = 0; p < 3; p++) begin
      if (held_probe && step_q == STEP_PROBE0 + 3'(p)) begin
        for (int j = 0; j < LOG_WAYS; j++) begin
          other_free_q[probed(j, p)][other_index(probed(j, p), j)] <= lookup_free[j];
        end
      end
    end
  end

  // ==========================================================================
  // Bank cycle
  // ==========================================================================

  logic [LOG_WAYS-1:0][SLOT_BITS-1:0]  query_hash;
  logic [LOG_WAYS-1:0]                 shift_out;
  logic [LOG_WAYS-1:0]                 shift_in;
  logic [LOG_WAYS-1:0][SLOT_BITS-1:0]  shift_addr;
  logic [LOG_WAYS-1:0][ENTRY_BITS-1:0] shift_entry;
  logic [LOG_WAYS-1:0]                 victim_way;
  logic [LOG_WAYS-1:0]                 bank_ce_next;
  logic [LOG_WAYS-1:0]                 bank_we_next;
  logic [LOG_WAYS-1:0][SLOT_BITS-1:0]  bank_addr_next;
  logic [LOG_WAYS-1:0][ENTRY_BITS-1:0] bank_wdata_next;
  logic                                bank_write_clk;

  assign query_hash = key_hashes(port_key_q);
  assign victim_way = 4'b0001 << victim_q;

  // the picked occupant leaves way k for its free slot in another way
  always_comb begin
    shift_in    = '0;
    shift_addr  = '0;
    shift_entry = '0;
    for (int k = 0; k < LOG_WAYS; k++) begin
      shift_out[k] = |shift_pick[3*k +: 3];
      for (int i = 0; i < 3; i++) begin
        if (shift_pick[3*k + i]) begin
          shift_in[other_way(k, i)]    = 1'b1;
          shift_addr[other_way(k, i)]  = occupant_hash_q[k][i];
          shift_entry[other_way(k, i)] = {occupant_key_q[k], occupant_tag_q[k]};
        end
      end
    end
  end

  // bank cycle owner, queries first
  always_comb begin
    bank_ce_next   = '0;
    bank_we_next   = '0;
    bank_addr_next = held_hash_q;
    for (int k = 0; k < LOG_WAYS; k++) begin
      bank_wdata_next[k] = {held_key_q, held_tag_q};
    end

    if (query_valid) begin
      bank_ce_next   = '1;
      bank_addr_next = query_hash;
    end else if (head_act && head_insert) begin
      bank_ce_next   = probe_first;
      bank_we_next   = probe_first;
      bank_addr_next = head_hash;
      for (int k = 0; k < LOG_WAYS; k++) begin
        bank_wdata_next[k] = {queue_key_q[0], queue_tag_q[0]};
      end
    end else if (head_act && head_table_remove) begin
      bank_ce_next   = '1;
      bank_addr_next = head_hash;
    end else if (held_read) begin
      bank_ce_next = '1;
    end else if (held_place) begin
      bank_ce_next = held_first;
      bank_we_next = held_first;
    end else if (held_shift) begin
      bank_ce_next = shift_out | shift_in;
      bank_we_next = shift_out | shift_in;
      for (int k = 0; k < LOG_WAYS; k++) begin
        if (shift_in[k]) begin
          bank_addr_next[k]  = shift_addr[k];
          bank_wdata_next[k] = shift_entry[k];
        end
      end
    end else if (held_displace) begin
      bank_ce_next = victim_way;
      bank_we_next = victim_way;
    end
  end

  // bank port and query cycle registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce_q    <= '0;
      slot_query_q <= 1'b0;
      data_query_q <= 1'b0;
    end else begin
      bank_ce_q    <= bank_ce_next;
      slot_query_q <= query_valid;
      data_query_q <= slot_query_q;
    end
  end

  // A clear drops every write, remove and relocation read in flight, also a
  // write already on the bank port, so that no occupancy flop is set or
  // cleared after it. The bank may keep the word, which no flop then covers.
  always_ff @(posedge clk) begin
    if (!rst_n || log_clear_q) begin
      bank_we_q     <= '0;
      hold_we_q     <= '0;
      slot_remove_q <= 1'b0;
      slot_read_q   <= 1'b0;
      data_remove_q <= 1'b0;
      data_read_q   <= 1'b0;
    end else begin
      bank_we_q     <= bank_we_next;
      hold_we_q     <= bank_we_q;
      slot_remove_q <= head_act && head_table_remove;
      slot_read_q   <= held_read;
      data_remove_q <= slot_remove_q;
      data_read_q   <= slot_read_q;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr_q <= bank_addr_next;
    hold_addr_q <= bank_addr_q;
  end

  mir_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (head_act || relocation_write),
    .test_enable (test_en),
    .gated_clk   (bank_write_clk)
  );

  always_ff @(posedge bank_write_clk) begin
    bank_wdata_q <= bank_wdata_next;
  end

  // Only the bank that holds the slot is enabled, so the read data is taken
  // from that bank by the address of the cycle before. The lower bank keeps
  // the instance name of a way of 256 slots. The spare bit 33 of every
  // entry is written 0 and never read.
  for (genvar k = 0; k < LOG_WAYS; k++) begin : g_way
    logic [WAY_BANKS-1:0]       bank_pick;
    logic [WAY_BANKS-1:0][33:0] bank_read;

    always_comb begin
      for (int h = 0; h < WAY_BANKS; h++) begin
        bank_pick[h] = (bank_addr_q[k] >> 8) == SLOT_BITS'(h);
      end
    end

    mir_sram_256x34 u_bank (
      .clk   (clk),
      .ce    (bank_ce_q[k] && bank_pick[0]),
      .we    (bank_we_q[k] && bank_pick[0]),
      .addr  (bank_addr_q[k][7:0]),
      .wdata ({1'b0, bank_wdata_q[k]}),
      .rdata (bank_read[0])
    );

    for (genvar h = 1; h < WAY_BANKS; h++) begin : g_half
      mir_sram_256x34 u_bank (
        .clk   (clk),
        .ce    (bank_ce_q[k] && bank_pick[h]),
        .we    (bank_we_q[k] && bank_pick[h]),
        .addr  (bank_addr_q[k][7:0]),
        .wdata ({1'b0, bank_wdata_q[k]}),
        .rdata (bank_read[h])
      );
    end

    assign bank_rdata[k] = bank_read[WAY_BANKS == 1 ? 0 : hold_addr_q[k][SLOT_BITS-1]];
  end

  // ==========================================================================
  // Query side compare
  // ==========================================================================

  // The side compare looks at the queue, stash and relocation register in
  // the cycle of the bank read, so that both see every key in one place.
  logic [KEY_BITS-1:0]      query_key_q;
  logic [KEY_BITS-1:0]      compare_key_q;
  logic [KEY_BITS-1:0]      remove_key_q;
  logic [QUEUE_DEPTH-1:0]   queue_query_match;
  logic [STASH_ENTRIES-1:0] stash_query_match;
  logic [QUEUE_DEPTH-1:0]   queue_epoch_match;
  logic [STASH_ENTRIES-1:0] stash_epoch_match;
  logic                     held_query_match;
  logic                     queue_insert_hit;
  logic                     removing;
  logic                     stored_hit;
  logic                     side_force_q;
  logic                     side_allow_q;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_query_match[i] = queue_valid_q[i] && queue_key_q[i] == query_key_q;
      queue_epoch_match[i] = queue_tag_q[i] == epoch;
    end
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      stash_query_match[i] = stash_valid_q[i] && stash_key_q[i] == query_key_q;
      stash_epoch_match[i] = stash_tag_q[i] == epoch;
    end
  end

  // An insert or stored key answers only with the current epoch's tag. A
  // remove acts on the key alone, whatever the tag of the copy it finds.
  assign held_query_match = held_valid_q && held_key_q == query_key_q && held_tag_q == epoch;
  assign queue_insert_hit = |(queue_query_match & queue_epoch_match & ~queue_remove_q);
  assign removing         = |(queue_query_match & queue_remove_q) ||
                            (data_remove_q && remove_key_q == query_key_q);
  assign stored_hit       = |(stash_query_match & stash_epoch_match) || held_query_match;

  always_ff @(posedge clk) begin
    query_key_q   <= port_key_q;
    compare_key_q <= slot_query_q ? query_key_q : remove_key_q;
  end

  // key of the remove in flight
  always_ff @(posedge clk) begin
    if (head_act && head_table_remove) begin
      remove_key_q <= queue_key_q[0];
    end
  end

  // side results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_force_q <= 1'b0;
      side_allow_q <= 1'b0;
    end else begin
      side_force_q <= slot_query_q && (queue_insert_hit || (stored_hit && !removing));
      side_allow_q <= slot_query_q && !removing;
    end
  end

  // ==========================================================================
  // Bank compare and answer
  // ==========================================================================

  // A way answers a query only when its tag equals the epoch. Removes match
  // on the key alone.
  logic [LOG_WAYS-1:0] way_match;
  logic [LOG_WAYS-1:0] way_epoch_match;
  logic                rsp_valid_q;
  logic                rsp_dup_q;

  always_comb begin
    for (int k = 0; k < LOG_WAYS; k++) begin
      way_match[k]       = seen_q[k] && bank_rdata[k][32:EPOCH_BITS] == compare_key_q;
      way_epoch_match[k] = bank_rdata[k][EPOCH_BITS-1:0] == epoch;
    end
  end

  // answer registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_dup_q   <= 1'b0;
    end else begin
      rsp_valid_q <= data_query_q;
      rsp_dup_q   <= side_force_q || (side_allow_q && |(way_match & way_epoch_match));
    end
  end

  assign flt_rsp_valid = rsp_valid_q && out_enable;
  assign flt_rsp_dup   = rsp_dup_q;
  assign ev_filter_dup = rsp_valid_q && rsp_dup_q;

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  // The remove's first matching way lands in a register before it clears
  // the slot, which keeps the compare cycle short. A set and a clear never
  // meet at one edge, because nothing writes in the bank cycle after a
  // remove.
  always_ff @(posedge clk) begin
    if (!rst_n || log_clear_q) begin
      clear_way_q <= '0;
    end else begin
      clear_way_q <= data_remove_q ? first_of_4(way_match) : '0;
    end
  end

  always_ff @(posedge clk) begin
    clear_addr_q <= hold_addr_q;
  end

  // occupancy update
  always_ff @(posedge clk) begin
    if (!rst_n || log_clear_q) begin
      occupied_q <= '0;
    end else begin
      for (int k = 0; k < LOG_WAYS; k++) begin
        for (int a = 0; a < LOG_SETS; a++) begin
          occupied_q[k][a] <= (hold_we_q[k] && hold_addr_q[k] == SLOT_BITS'(a)) ||
                              (occupied_q[k][a] && !(clear_way_q[k] && clear_addr_q[k] == SLOT_BITS'(a)));
        end
      end
    end
  end

  // ==========================================================================
  // Update queue
  // ==========================================================================

  logic [QUEUE_DEPTH-1:0]                    queue_move_one;
  logic [QUEUE_DEPTH-1:0]                    queue_move_two;
  logic                                      queue_push;
  logic                                      queue_clk;

  assign queue_push = update_valid_q && !cancel_any;

  // At most the head and one cancelled insert leave in a cycle, so every
  // entry moves down by zero, one or two places. A cancelled head never
  // leaves by a pop in the same cycle.
  always_comb begin
    logic [QUEUE_DEPTH+1:0] valid_from;
    logic [QUEUE_DEPTH+1:0] cut_below;
    logic                   empty;
    logic                   found;
    valid_from = {2'b00, queue_valid_q};
    cut_below  = '0;
    found      = 1'b0;

    // cut_below[i]: the cancelled entry is below entry i
    for (int i = 0; i <= QUEUE_DEPTH; i++) begin
      cut_below[i+1] = cut_below[i] || (i < QUEUE_DEPTH && cancel_any && cancel_pick_q[i]);
    end

    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_move_one[i] = head_act ? !cut_below[i+2] : cut_below[i+1];
      queue_move_two[i] = head_act && cut_below[i+2];

      if (queue_move_two[i]) begin
        queue_valid_next[i] = valid_from[i+2];
      end else if (queue_move_one[i]) begin
        queue_valid_next[i] = valid_from[i+1];
      end else begin
        queue_valid_next[i] = valid_from[i];
      end

      queue_age_next[i]    = queue_age_q[i];
      queue_remove_next[i] = queue_remove_q[i];
      queue_key_next[i]    = queue_key_q[i];
      queue_tag_next[i]    = queue_tag_q[i];
      for (int j = 1; j <= 2; j++) begin
        if (i + j < QUEUE_DEPTH && (j == 1 ? queue_move_one[i] : queue_move_two[i])) begin
          queue_age_next[i]    = queue_age_q[i+j];
          queue_remove_next[i] = queue_remove_q[i+j];
          queue_key_next[i]    = queue_key_q[i+j];
          queue_tag_next[i]    = queue_tag_q[i+j];
        end
      end
      if (queue_age_next[i] != 2'(URGENT_AGE)) begin
        queue_age_next[i] = queue_age_next[i] + 2'd1;
      end

      if (log_clear_q) begin
        queue_valid_next[i] = 1'b0;
      end

      // the new update lands in the first empty entry
      empty = !queue_valid_next[i];
      if (queue_push && empty && !found) begin
        queue_valid_next[i]  = 1'b1;
        queue_age_next[i]    = 2'd0;
        queue_remove_next[i] = update_remove_q;
        queue_key_next[i]    = update_key_q;
        queue_tag_next[i]    = update_tag_q;
      end
      found = found || empty;
    end
  end

  // queue registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
    end else begin
      queue_valid_q <= queue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    queue_age_q <= queue_age_next;
  end

  mir_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (head_act || update_valid_q),
    .test_enable (test_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_remove_q <= queue_remove_next;
    queue_key_q    <= queue_key_next;
    queue_tag_q    <= queue_tag_next;
  end

  assign flt_queue_empty = !update_valid_q && !head_valid && !slot_remove_q && !data_remove_q &&
                           !(|clear_way_q);

  // ==========================================================================
  // Query ready
  // ==========================================================================

  // An update that has waited URGENT_AGE cycles drops ready for one cycle,
  // which frees the bank cycle two cycles later.
  logic urgent;

  assign urgent = head_valid && queue_age_q[0] == 2'(URGENT_AGE) && !head_act && query_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_ready_q <= 1'b0;
    end else begin
      query_ready_q <= !fo_hold_queries && !queue_valid_next[2] && !urgent;
    end
  end

  // ==========================================================================
  // Stash
  // ==========================================================================

  logic [STASH_ENTRIES-1:0]                 stash_take;
  logic [STASH_ENTRIES-1:0]                 stash_shift;
  logic [STASH_ENTRIES-1:0]                 stash_slot;
  logic [STASH_ENTRIES-1:0]                 stash_valid_up;
  logic [STASH_ENTRIES-1:0][KEY_BITS-1:0]   stash_key_up;
  logic [STASH_ENTRIES-1:0][EPOCH_BITS-1:0] stash_tag_up;
  logic                                     stash_fill;
  logic                                     return_slot;
  logic                                     stash_push;
  logic [ENTRY_BITS-1:0]                    stash_entry;
  logic [STASH_ENTRIES-1:0]                 stash_valid_next;
  logic [STASH_ENTRIES-1:0][KEY_BITS-1:0]   stash_key_next;
  logic [STASH_ENTRIES-1:0][EPOCH_BITS-1:0] stash_tag_next;
  logic                                     stash_clk;

  assign stash_take  = (head_act && head_clear_stash) ? stash_head_pick_q :
                       held_load                      ? STASH_ENTRIES'(1) : '0;
  // The first empty entry is written in every cycle that may push, and is
  // set valid only when the insert or returned key really goes there. This
  // keeps the candidate and probe results off the data path.
  assign return_slot = relocation_write_ok && step_q == STEP_DECIDE && held_moves_q == 4'(MAX_MOVES - 1);
  assign stash_fill  = (head_act && head_insert) || return_slot;
  assign stash_push  = (head_act && head_to_stash) || held_return;
  assign stash_entry = head_act ? {queue_key_q[0], queue_tag_q[0]} :
                                  {occupant_key_q[victim_q], occupant_tag_q[victim_q]};

  // entries above a taken one move down by one
  assign stash_valid_up = {1'b0, stash_valid_q[STASH_ENTRIES-1:1]};
  assign stash_key_up   = {KEY_BITS'(0), stash_key_q[STASH_ENTRIES-1:1]};
  assign stash_tag_up   = {EPOCH_BITS'(0), stash_tag_q[STASH_ENTRIES-1:1]};

  always_comb begin
    logic found;
    logic taken;
    found = 1'b0;
    taken = 1'b0;
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      taken          = taken || stash_take[i];
      stash_shift[i] = taken;
      stash_slot[i]  = !stash_valid_q[i] && !found;
      found          = found || !stash_valid_q[i];
    end
  end

  always_comb begin
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      if (stash_shift[i]) begin
        stash_valid_next[i] = stash_valid_up[i];
        stash_key_next[i]   = stash_key_up[i];
        stash_tag_next[i]   = stash_tag_up[i];
      end else if (stash_fill && stash_slot[i]) begin
        stash_valid_next[i] = stash_push;
        {stash_key_next[i], stash_tag_next[i]} = stash_entry;
      end else begin
        stash_valid_next[i] = stash_valid_q[i];
        stash_key_next[i]   = stash_key_q[i];
        stash_tag_next[i]   = stash_tag_q[i];
      end
    end
  end

  // stash registers
  always_ff @(posedge clk) begin
    if (!rst_n || log_clear_q) begin
      stash_valid_q <= '0;
    end else begin
      stash_valid_q <= stash_valid_next;
    end
  end

  mir_clock_gate u_stash_gate (
    .clk         (clk),
    .enable      (|stash_take || stash_fill),
    .test_enable (test_en),
    .gated_clk   (stash_clk)
  );

  always_ff @(posedge stash_clk) begin
    stash_key_q <= stash_key_next;
    stash_tag_q <= stash_tag_next;
  end

  // ==========================================================================
  // Relocation register
  // ==========================================================================

  logic                               held_write;
  logic [LOG_WAYS-1:0][SLOT_BITS-1:0] displaced_hash;
  logic                               held_clk;
  logic                               occupant_clk;

  assign held_write = held_load || (held_displace && !held_return);

  // The displaced occupant keeps its slot in the victim way and brings the
  // hashes of its other ways from the read.
  always_comb begin
    displaced_hash = held_hash_q;
    for (int v = 0; v < LOG_WAYS; v++) begin
      if (victim_q == 2'(v)) begin
        for (int i = 0; i < 3; i++) begin
          displaced_hash[other_way(v, i)] = occupant_hash_q[v][i];
        end
      end
    end
  end

  // relocation register state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
      held_moves_q <= '0;
      victim_q     <= '0;
    end else begin
      if (log_clear_q) begin
        held_valid_q <= 1'b0;
      end else if (held_load) begin
        held_valid_q <= 1'b1;
        held_moves_q <= '0;
      end else if (held_place || held_shift || held_return || (head_act && head_clear_held)) begin
        held_valid_q <= 1'b0;
      end else if (held_displace) begin
        held_moves_q <= held_moves_q + 4'd1;
      end

      if (held_displace) begin
        victim_q <= victim_q + 2'd1;
      end
    end
  end

  mir_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_write),
    .test_enable (test_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (held_load) begin
      held_key_q  <= stash_key_q[0];
      held_tag_q  <= stash_tag_q[0];
      held_hash_q <= key_hashes(stash_key_q[0]);
    end else begin
      held_key_q  <= occupant_key_q[victim_q];
      held_tag_q  <= occupant_tag_q[victim_q];
      held_hash_q <= displaced_hash;
    end
  end

  // occupant capture
  mir_clock_gate u_occupant_gate (
    .clk         (clk),
    .enable      (occupant_capture),
    .test_enable (test_en),
    .gated_clk   (occupant_clk)
  );

  always_ff @(posedge occupant_clk) begin
    for (int k = 0; k < LOG_WAYS; k++) begin
      occupant_key_q[k] <= bank_rdata[k][32:EPOCH_BITS];
      occupant_tag_q[k] <= bank_rdata[k][EPOCH_BITS-1:0];
      occupant_hash_q[k] <= capture_hash[k];
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_filter_overflow <= 1'b0;
      ev_relocation      <= 1'b0;
    end else begin
      ev_filter_overflow <= head_act && head_drop;
      ev_relocation      <= held_place || held_shift || held_displace;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar k = 1; k < FILTER_UPDATE_GAP; k++) begin : g_gap_check
    a_update_gap : assert property (@(posedge clk) disable iff (!rst_n)
      !flt_upd_valid || !$past(flt_upd_valid, k));
  end

  a_queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    !queue_push || !queue_valid_q[QUEUE_DEPTH-1] || head_act || log_clear_q);

  a_clear_empty : assert property (@(posedge clk) disable iff (!rst_n)
    log_clear_q |=> occupied_q == '0 && stash_valid_q == '0 && !held_valid_q &&
                    queue_valid_q[QUEUE_DEPTH-1:1] == '0 && hold_we_q == '0 && clear_way_q == '0);

  a_stash_single : assert property (@(posedge clk) disable iff (!rst_n)
    !(|stash_take && stash_fill));

  a_stash_room : assert property (@(posedge clk) disable iff (!rst_n)
    !stash_push || !stash_valid_q[STASH_ENTRIES-1]);

  for (genvar k = 0; k < LOG_WAYS; k++) begin : g_check
    a_set_clear : assert property (@(posedge clk) disable iff (!rst_n)
      !(hold_we_q[k] && clear_way_q[k]));

    a_clear_held : assert property (@(posedge clk) disable iff (!rst_n)
      !clear_way_q[k] || occupied_q[k][clear_addr_q[k]]);
  end

endmodule
