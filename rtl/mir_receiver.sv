// ============================================================================
// mir_receiver.sv : flit check, acknowledge, SYNC, drain and update assembly
// ============================================================================

module mir_receiver
  import mir_pkg::*;
#(
  parameter int CTX_ENTRIES = CTX_ENTRIES_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_enable,
  input  logic         test_en,

  input  logic         lrx_valid,
  input  logic [127:0] lrx_flit,
  input  logic         lrx_link_up,

  output logic         ltx_ack_valid,
  output logic         ltx_ack_nak,
  output logic [9:0]   ltx_ack_seq,
  output logic         ltx_ack_par,

  input  logic         peer_fail,

  output logic         link_up,
  output logic         peer_sync_reset,
  output logic         sync_reply_valid,
  output logic [9:0]   sync_reply_seq,
  output logic [3:0]   sync_reply_id,
  output logic         sync_ack_valid,
  output logic [9:0]   sync_ack_seq,
  output logic [3:0]   sync_ack_id,
  output logic         rx_synced,

  input  logic         loc_retire_valid,
  output logic         loc_retire_ready,
  input  logic [9:0]   loc_retire_index,
  input  logic [6:0]   loc_retire_qid,
  input  logic [15:0]  loc_retire_cid,

  output logic         ctx_wr_valid,
  output logic [9:0]   ctx_wr_index,
  output logic [511:0] ctx_wr_data,
  output logic         qp_wr_valid,
  output logic [6:0]   qp_wr_qid,
  output logic [63:0]  qp_wr_data,
  output logic         rsv_wr_valid,
  output logic [5:0]   rsv_wr_index,
  output logic [255:0] rsv_wr_data,
  output logic         ctx_post_valid,
  output logic         ctx_confirm_valid,
  output logic         ctx_retire_valid,
  output logic [9:0]   ctx_mark_index,
  output logic         mirror_clear,

  output logic         flt_upd_valid,
  output logic         flt_upd_remove,
  output logic [6:0]   flt_upd_qid,
  output logic [15:0]  flt_upd_cid,
  output logic [9:0]   flt_upd_tag,
  output logic [9:0]   epoch,

  output logic         fo_active_next,
  output logic         fo_hold_queries,
  output logic         fo_end,
  output logic [2:0]   fo_state,
  output logic         walk_start,
  input  logic         walk_done,
  input  logic         flt_queue_empty,

  input  logic         cfg_failover_end,
  input  logic [15:0]  cfg_drain_time,
  input  logic         cfg_err_arm,
  input  logic         cfg_err_double,
  input  logic [8:0]   cfg_err_pos_a,
  input  logic [8:0]   cfg_err_pos_b,
  output logic         err_inject_done,

  output logic         ev_flit_accepted,
  output logic         ev_crc_error,
  output logic         ev_seq_drop,
  output logic         ev_nak_sent,
  output logic         ev_protocol_error
);

  localparam logic [2:0] FO_NORMAL      = 3'd0;
  localparam logic [2:0] FO_DRAIN       = 3'd1;
  localparam logic [2:0] FO_WAIT_FILTER = 3'd2;
  localparam logic [2:0] FO_WALK        = 3'd3;
  localparam logic [2:0] FO_DONE        = 3'd4;

  localparam int SLOTS      = 5;
  localparam int QUIET_BITS = $clog2(FILTER_UPDATE_GAP);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         port_valid;
  logic [127:0] port_flit;
  logic         port_peer_fail;

  // A peer_fail level that is already high when reset releases is no edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid     <= 1'b0;
      link_up        <= 1'b0;
      port_peer_fail <= 1'b1;
    end else begin
      port_valid     <= lrx_valid;
      link_up        <= lrx_link_up;
      port_peer_fail <= peer_fail;
    end
  end

  always_ff @(posedge clk) begin
    port_flit <= lrx_flit;
  end

  // ==========================================================================
  // CRC check stage
  // ==========================================================================

  logic [31:0] crc_value;
  logic        flit_valid;
  logic        flit_crc_ok;
  logic [95:0] flit;
  logic        flit_clk;

  mir_crc32 u_crc (
    .data (port_flit[95:0]),
    .crc  (crc_value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= port_valid & link_up;
    end
  end

  always_ff @(posedge clk) begin
    flit_crc_ok <= crc_value == port_flit[127:96];
  end

  mir_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (test_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit <= port_flit[95:0];
  end

  // ==========================================================================
  // Flit decision
  // ==========================================================================

  logic [9:0]  flit_seq;
  logic [3:0]  flit_kind;
  logic [81:0] flit_body;

  assign flit_seq  = flit[95:86];
  assign flit_kind = flit[85:82];
  assign flit_body = flit[81:0];

  logic       fo_active;
  logic       listening;
  logic       end_now;
  logic       end_clear;
  logic       flit_good;
  logic       crc_error;
  logic       is_sync;
  logic       is_sync_ack;
  logic       is_data;
  logic       data_taken;
  logic [9:0] expected;
  logic [9:0] last_in_order;
  logic       duplicate;
  logic       in_order;
  logic       apply;
  logic       drop_duplicate;
  logic       drop_gap;
  logic       gap_open;
  logic [5:0] gap_drops;
  logic       send_nak;
  logic       send_ack;
  logic       sync_taken;
  logic       sync_ack_taken;
  logic       must_adopt;
  logic       adopt;
  logic       sync_clear;
  logic       drain_sync;

  assign flit_good = flit_valid & flit_crc_ok & listening;
  assign crc_error = flit_valid & ~flit_crc_ok;

  assign is_sync     = flit_kind == FLIT_SYNC;
  assign is_sync_ack = flit_kind == FLIT_SYNC_ACK;
  assign is_data     = ~is_sync & ~is_sync_ack;
  assign data_taken  = flit_good & is_data & ~must_adopt;

  // sequence window
  assign duplicate      = 10'(last_in_order - flit_seq) < 10'(WINDOW);
  assign in_order       = flit_seq == expected;
  assign apply          = data_taken & in_order;
  assign drop_duplicate = data_taken & duplicate;
  assign drop_gap       = data_taken & ~in_order & ~duplicate;
  assign send_nak       = drop_gap & (~gap_open | (&gap_drops));
  assign send_ack       = apply | drop_duplicate | send_nak;

  // SYNC and SYNC_ACK
  assign sync_taken     = flit_good & is_sync & ~fo_active;
  assign sync_ack_taken = flit_good & is_sync_ack & ~fo_active;
  assign adopt          = sync_taken & (flit_body[4] | must_adopt);
  assign sync_clear     = sync_taken & flit_body[4];
  assign drain_sync     = flit_good & ~is_data & fo_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected      <= '0;
      last_in_order <= '1;
    end else if (adopt) begin
      expected      <= flit_seq;
      last_in_order <= flit_seq - 10'd1;
    end else if (apply) begin
      expected      <= expected + 10'd1;
      last_in_order <= expected;
    end
  end

  // The drop count wraps from 63 to 0 on the NAK that every 64th drop sends.
  always_ff @(posedge clk) begin
    if (!rst_n || adopt || apply) begin
      gap_open  <= 1'b0;
      gap_drops <= '0;
    end else if (drop_gap) begin
      gap_open  <= 1'b1;
      gap_drops <= gap_open ? gap_drops + 6'd1 : 6'd0;
    end
  end

  // Data flits wait for an adopted SYNC after reset and after failover.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      must_adopt <= 1'b1;
      rx_synced  <= 1'b0;
    end else if (end_now) begin
      must_adopt <= 1'b1;
    end else if (adopt) begin
      must_adopt <= 1'b0;
      rx_synced  <= 1'b1;
    end
  end

  // ==========================================================================
  // Acknowledge and SYNC outputs
  // ==========================================================================

  logic       ack_valid;
  logic [9:0] ack_seq;

  assign ack_seq       = apply ? expected : last_in_order;
  assign ltx_ack_valid = ack_valid & out_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid   <= 1'b0;
      ltx_ack_nak <= 1'b0;
      ltx_ack_seq <= '0;
      ltx_ack_par <= 1'b0;
    end else begin
      ack_valid <= send_ack;
      if (send_ack) begin
        ltx_ack_nak <= send_nak;
        ltx_ack_seq <= ack_seq;
        ltx_ack_par <= ^{send_nak, ack_seq};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_reply_valid <= 1'b0;
      sync_ack_valid   <= 1'b0;
      peer_sync_reset  <= 1'b0;
    end else begin
      sync_reply_valid <= sync_taken;
      sync_ack_valid   <= sync_ack_taken;
      peer_sync_reset  <= sync_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (sync_taken) begin
      sync_reply_seq <= adopt ? flit_seq : expected;
      sync_reply_id  <= flit_body[3:0];
    end
    if (sync_ack_taken) begin
      sync_ack_seq <= flit_seq;
      sync_ack_id  <= flit_body[3:0];
    end
  end

  // ==========================================================================
  // Slice assembly
  // ==========================================================================

  logic                   assembly_active;
  logic [3:0]             assembly_next;
  logic                   is_ctx_slice;
  logic                   is_rsv_slice;
  logic                   is_first_slice;
  logic                   is_last_slice;
  logic                   slice_in_order;
  logic                   slice_good;
  logic                   slice_error;
  logic                   ctx_done;
  logic                   rsv_done;
  logic                   index_beyond;
  logic                   held_beyond;
  logic [SLOTS-1:0]       slot_write;
  logic [SLOTS-1:0][81:0] slot;

  assign is_ctx_slice   = (flit_kind >= FLIT_CTX0) & (flit_kind <= FLIT_CTX5);
  assign is_rsv_slice   = (flit_kind >= FLIT_RSV0) & (flit_kind <= FLIT_RSV3);
  assign is_first_slice = (flit_kind == FLIT_CTX0) | (flit_kind == FLIT_RSV0);
  assign is_last_slice  = (flit_kind == FLIT_CTX5) | (flit_kind == FLIT_RSV3);

  // A first slice that interrupts an update is dropped with it.
  assign slice_in_order = is_first_slice ? ~assembly_active
                                         : assembly_active & (flit_kind == assembly_next);

  assign slice_good  = apply & (is_ctx_slice | is_rsv_slice) & slice_in_order;
  assign slice_error = apply & (is_ctx_slice | is_rsv_slice) & ~slice_in_order;
  assign rsv_done    = slice_good & (flit_kind == FLIT_RSV3);

  // Only a peer of another size sends a context index at or above
  // CTX_ENTRIES. Such an update is assembled as any other, so that its later
  // slices keep the slice order, and is dropped as it completes. Slot 0
  // holds its index until then.
  assign index_beyond = 32'(flit_body[9:0]) >= CTX_ENTRIES;
  assign held_beyond  = 32'(slot[0][9:0]) >= CTX_ENTRIES;
  assign ctx_done     = slice_good & (flit_kind == FLIT_CTX5) & ~held_beyond;

  always_ff @(posedge clk) begin
    if (!rst_n || adopt || end_now || slice_error) begin
      assembly_active <= 1'b0;
      assembly_next   <= '0;
    end else if (slice_good) begin
      assembly_active <= ~is_last_slice;
      assembly_next   <= flit_kind + 4'd1;
    end
  end

  // slot k holds context slice k, or reservation slice k
  assign slot_write[0] = slice_good & ((flit_kind == FLIT_CTX0) | (flit_kind == FLIT_RSV0));
  assign slot_write[1] = slice_good & ((flit_kind == FLIT_CTX0 + 4'd1) | (flit_kind == FLIT_RSV0 + 4'd1));
  assign slot_write[2] = slice_good & ((flit_kind == FLIT_CTX0 + 4'd2) | (flit_kind == FLIT_RSV0 + 4'd2));
  assign slot_write[3] = slice_good & (flit_kind == FLIT_CTX0 + 4'd3);
  assign slot_write[4] = slice_good & (flit_kind == FLIT_CTX0 + 4'd4);

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic        slot_clk;
    logic [81:0] body;

    mir_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[k]),
      .test_enable (test_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      body <= flit_body;
    end

    assign slot[k] = body;
  end

  // ==========================================================================
  // Context encode and error injection
  // ==========================================================================

  logic [479:0] ctx_data;
  logic [511:0] ctx_row;
  logic [511:0] inject_mask;
  logic         inject;
  logic         inject_flip;
  logic         err_cancel;
  logic [1:0]   inject_hold;
  logic         err_arm;
  logic         err_double;
  logic [8:0]   err_pos_a;
  logic [8:0]   err_pos_b;

  // the last slice completes the row straight from the flit register
  assign ctx_data = {flit_body[79:0], slot[4], slot[3], slot[2], slot[1], slot[0][81:10]};

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic [7:0] check;

    mir_secded_encode u_encode (
      .data  (ctx_data[120*w +: 120]),
      .check (check)
    );

    assign ctx_row[128*w +: 128] = {check, ctx_data[120*w +: 120]};
  end

  // The settings are registered here so that the wide decode below has the
  // whole cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_arm <= 1'b0;
    end else begin
      err_arm <= cfg_err_arm;
    end
  end

  always_ff @(posedge clk) begin
    err_double <= cfg_err_double;
    err_cancel <= cfg_err_double & (cfg_err_pos_a == cfg_err_pos_b);
    err_pos_a  <= cfg_err_pos_a;
    err_pos_b  <= cfg_err_pos_b;
  end

  // After a flipped row the register clears its arm bit, which reaches
  // err_arm two cycles later, so injection is held off for those two cycles
  // only. An arm written back in the clearing cycle then arms a new one.
  assign inject = err_arm & ~|inject_hold;

  // Two flips of one bit cancel. One compare of the positions is cheaper than
  // an XOR in each of the 512 mask bits.
  assign inject_flip = inject & ~err_cancel;

  always_comb begin
    for (int i = 0; i < 512; i++) begin
      inject_mask[i] = inject_flip & ((err_pos_a == 9'(i)) | (err_double & (err_pos_b == 9'(i))));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_hold <= '0;
    end else begin
      inject_hold <= {inject_hold[0], ctx_done & inject};
    end
  end

  // ==========================================================================
  // Record write bus
  // ==========================================================================

  // Context, reservation and pointer records share one register set, because
  // at most one of them completes in a cycle. The upper half always loads the
  // context row, so that only the lower half needs a select.
  logic         apply_qp;
  logic         record_load;
  logic [511:0] record_data;
  logic [9:0]   record_index;
  logic         record_clk;

  assign apply_qp    = apply & (flit_kind == FLIT_QP);
  assign record_load = ctx_done | rsv_done | apply_qp;

  mir_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (test_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_data[511:256] <= ctx_row[511:256] ^ inject_mask[511:256];
    if (rsv_done) begin
      record_index        <= {4'b0, slot[0][5:0]};
      record_data[255:0]  <= {flit_body[15:0], slot[2], slot[1], slot[0][81:6]};
    end else if (apply_qp) begin
      record_index        <= {3'b0, flit_body[6:0]};
      record_data[255:0]  <= {192'b0, flit_body[70:7]};
    end else begin
      record_index        <= slot[0][9:0];
      record_data[255:0]  <= ctx_row[255:0] ^ inject_mask[255:0];
    end
  end

  assign ctx_wr_index = record_index;
  assign ctx_wr_data  = record_data;
  assign rsv_wr_index = record_index[5:0];
  assign rsv_wr_data  = record_data[255:0];
  assign qp_wr_qid    = record_index[6:0];
  assign qp_wr_data   = record_data[63:0];

  // ==========================================================================
  // Completion marks and filter updates
  // ==========================================================================

  logic                  mark_kind;
  logic                  range_error;
  logic                  apply_post;
  logic                  apply_confirm;
  logic                  apply_retire;
  logic                  local_retire;
  logic                  pulse_next;
  logic [QUIET_BITS-1:0] quiet;
  logic                  quiet_full;

  assign mark_kind = (flit_kind == FLIT_CPL_POSTED) | (flit_kind == FLIT_CTX_RETIRE) |
                     (flit_kind == FLIT_CPL_CONFIRM);

  // A mark or a first context slice beyond CTX_ENTRIES counts once as a
  // protocol error and changes nothing else.
  assign range_error = index_beyond & ((apply & mark_kind) | (slice_good & (flit_kind == FLIT_CTX0)));

  assign apply_post    = apply & (flit_kind == FLIT_CPL_POSTED) & ~index_beyond;
  assign apply_confirm = apply & (flit_kind == FLIT_CPL_CONFIRM) & ~index_beyond;
  assign apply_retire  = apply & (flit_kind == FLIT_CTX_RETIRE) & ~index_beyond;

  // Local retires are taken in NORMAL only to drain a leftover, and dropped.
  assign local_retire = loc_retire_valid & loc_retire_ready & fo_active;

  assign pulse_next = ctx_done | rsv_done | apply_qp | apply_post | apply_confirm | apply_retire
                    | local_retire | sync_clear | end_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_wr_valid      <= 1'b0;
      rsv_wr_valid      <= 1'b0;
      qp_wr_valid       <= 1'b0;
      ctx_post_valid    <= 1'b0;
      ctx_confirm_valid <= 1'b0;
      ctx_retire_valid  <= 1'b0;
      mirror_clear      <= 1'b0;
      flt_upd_valid     <= 1'b0;
      err_inject_done   <= 1'b0;
    end else begin
      ctx_wr_valid      <= ctx_done;
      rsv_wr_valid      <= rsv_done;
      qp_wr_valid       <= apply_qp;
      ctx_post_valid    <= apply_post;
      ctx_confirm_valid <= apply_confirm;
      ctx_retire_valid  <= apply_retire | local_retire;
      mirror_clear      <= sync_clear | end_clear;
      flt_upd_valid     <= apply_post | apply_retire | local_retire;
      err_inject_done   <= ctx_done & inject;
    end
  end

  always_ff @(posedge clk) begin
    if (local_retire) begin
      ctx_mark_index <= loc_retire_index;
      flt_upd_remove <= 1'b1;
      flt_upd_qid    <= loc_retire_qid;
      flt_upd_cid    <= loc_retire_cid;
    end else if (apply_post | apply_confirm | apply_retire) begin
      ctx_mark_index <= flit_body[9:0];
      flt_upd_remove <= apply_retire;
      flt_upd_qid    <= flit_body[16:10];
      flt_upd_cid    <= flit_body[32:17];
    end
  end

  assign flt_upd_tag = epoch;

  // cycles since the last mirror or filter pulse, held at the gap
  assign quiet_full = quiet == QUIET_BITS'(FILTER_UPDATE_GAP - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || pulse_next) begin
      quiet <= '0;
    end else if (!quiet_full) begin
      quiet <= quiet + 1'b1;
    end
  end

  // ==========================================================================
  // Epoch
  // ==========================================================================

  logic link_up_prev;
  logic link_fell;

  // A retrain counts when the link fell in NORMAL, so that the first rise
  // after reset is training only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_prev <= 1'b0;
      link_fell    <= 1'b0;
      epoch        <= '0;
    end else begin
      link_up_prev <= link_up;
      if (!link_up && link_up_prev && !fo_active) begin
        link_fell <= 1'b1;
      end else if (link_up && !link_up_prev) begin
        link_fell <= 1'b0;
        if (link_fell && !fo_active) begin
          epoch <= epoch + 10'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Failover state machine
  // ==========================================================================

  logic        peer_fail_prev;
  logic        end_pending;
  logic [15:0] idle_left;
  logic        drain_stop;
  logic        go_walk;
  logic        retire_ready_next;
  logic [2:0]  state_next;

  // Leaving failover waits for local retires to finish, so that the mirror
  // clear never shares a cycle with a retire and the first filter update of
  // the next link session keeps its spacing. The clear follows one cycle
  // later, when the receiver drops data flits, so it meets no link pulse.
  assign end_now = end_pending & ~loc_retire_ready & ((fo_state == FO_DRAIN) | quiet_full);

  assign drain_stop = ~link_up | (idle_left == '0) | drain_sync;
  // The walk waits for the taken-over retires that capture held in DRAIN,
  // so that they reach the log and the context flags before queries resume
  // and before the search.
  assign go_walk    = flt_queue_empty & quiet_full & ~end_pending & ~cfg_failover_end & ~local_retire;

  always_comb begin
    state_next = fo_state;
    case (fo_state)
      FO_NORMAL: begin
        if (port_peer_fail && !peer_fail_prev) begin
          state_next = FO_DRAIN;
        end
      end
      FO_DRAIN: begin
        if (end_now) begin
          state_next = FO_NORMAL;
        end else if (drain_stop) begin
          state_next = FO_WAIT_FILTER;
        end
      end
      FO_WAIT_FILTER: begin
        if (end_now) begin
          state_next = FO_NORMAL;
        end else if (go_walk) begin
          state_next = FO_WALK;
        end
      end
      FO_WALK: begin
        if (end_now) begin
          state_next = FO_NORMAL;
        end else if (walk_done) begin
          state_next = FO_DONE;
        end
      end
      FO_DONE: begin
        if (end_now) begin
          state_next = FO_NORMAL;
        end
      end
      default: begin
        state_next = FO_NORMAL;
      end
    endcase
  end

  assign fo_active_next = state_next != FO_NORMAL;

  // Local retires wait until the receiver has stopped, because the link
  // updates of DRAIN can't be held back to space them. One taken at the edge
  // after next keeps FILTER_UPDATE_GAP from the last pulse.
  assign retire_ready_next = (state_next == FO_NORMAL)
                           | (((state_next == FO_WAIT_FILTER) | (state_next == FO_WALK) | (state_next == FO_DONE))
                              & ~end_pending & ~cfg_failover_end & ~pulse_next
                              & (quiet >= QUIET_BITS'(FILTER_UPDATE_GAP - 2)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fo_state         <= FO_NORMAL;
      fo_active        <= 1'b0;
      fo_hold_queries  <= 1'b0;
      listening        <= 1'b1;
      fo_end           <= 1'b0;
      walk_start       <= 1'b0;
      end_pending      <= 1'b0;
      end_clear        <= 1'b0;
      peer_fail_prev   <= 1'b1;
      loc_retire_ready <= 1'b0;
    end else begin
      fo_state         <= state_next;
      fo_active        <= fo_active_next;
      fo_hold_queries  <= (state_next == FO_DRAIN) | (state_next == FO_WAIT_FILTER);
      listening        <= (state_next == FO_NORMAL) | (state_next == FO_DRAIN);
      fo_end           <= end_now;
      walk_start       <= (fo_state == FO_WAIT_FILTER) & (state_next == FO_WALK);
      end_pending      <= (end_pending | (cfg_failover_end & fo_active)) & ~end_now;
      end_clear        <= end_now;
      peer_fail_prev   <= port_peer_fail;
      loc_retire_ready <= retire_ready_next;
    end
  end

  // idle cycles left in DRAIN, reloaded by every flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_left <= '0;
    end else if (fo_state != FO_DRAIN || port_valid) begin
      idle_left <= cfg_drain_time;
    end else if (idle_left != '0) begin
      idle_left <= idle_left - 16'd1;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_flit_accepted  <= 1'b0;
      ev_crc_error      <= 1'b0;
      ev_seq_drop       <= 1'b0;
      ev_nak_sent       <= 1'b0;
      ev_protocol_error <= 1'b0;
    end else begin
      ev_flit_accepted  <= apply;
      ev_crc_error      <= crc_error;
      ev_seq_drop       <= drop_gap;
      ev_nak_sent       <= send_nak;
      ev_protocol_error <= slice_error | range_error;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_one_mirror_pulse: assert property (@(posedge clk) disable iff (!rst_n)
    $countones({ctx_wr_valid, qp_wr_valid, rsv_wr_valid, ctx_post_valid,
                ctx_confirm_valid, ctx_retire_valid, mirror_clear}) <= 1);

  for (genvar k = 1; k < FILTER_UPDATE_GAP; k++) begin : g_gap_check
    a_filter_update_gap: assert property (@(posedge clk) disable iff (!rst_n)
      !flt_upd_valid || !$past(flt_upd_valid, k));
  end

  a_no_bank_write_in_walk: assert property (@(posedge clk) disable iff (!rst_n)
    !(fo_state == FO_WALK || fo_state == FO_DONE) || !(ctx_wr_valid || qp_wr_valid || rsv_wr_valid));

  a_legal_state: assert property (@(posedge clk) disable iff (!rst_n)
    fo_state <= FO_DONE);

endmodule
