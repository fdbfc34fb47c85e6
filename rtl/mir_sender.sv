// ============================================================================
// mir_sender.sv : flit packer, replay buffer and go-back-N
// ============================================================================

module mir_sender
  import mir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_enable,
  input  logic         test_en,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [3:0]   upd_kind,
  input  logic [511:0] upd_data,

  output logic         ltx_valid,
  input  logic         ltx_ready,
  output logic [127:0] ltx_flit,

  input  logic         lrx_ack_valid,
  input  logic         lrx_ack_nak,
  input  logic [9:0]   lrx_ack_seq,
  input  logic         lrx_ack_par,

  input  logic         link_up,
  input  logic         fo_active_next,
  input  logic         fo_end,
  input  logic         peer_sync_reset,
  input  logic         sync_reply_valid,
  input  logic [9:0]   sync_reply_seq,
  input  logic [3:0]   sync_reply_id,
  input  logic         sync_ack_valid,
  input  logic [9:0]   sync_ack_seq,
  input  logic [3:0]   sync_ack_id,

  input  logic [15:0]  cfg_retx_timeout,
  output logic         tx_synced,

  output logic         ev_flit_sent,
  output logic         ev_nak_received,
  output logic         ev_timeout,
  output logic         ev_ack_parity,
  output logic         ev_sync_done
);

  localparam int SYNC_PERIOD = 32;
  localparam int GAP_BITS    = $clog2(FILTER_UPDATE_GAP);

  // A posted or retire flit may enter the output register once this many
  // cycles have passed since the last one left, so that starts on the wire
  // are FILTER_UPDATE_GAP cycles apart.
  localparam logic [GAP_BITS-1:0] GAP_READY = GAP_BITS'(FILTER_UPDATE_GAP - 2);

  function automatic logic is_filter_kind(input logic [3:0] kind);
    return (kind == FLIT_CPL_POSTED) || (kind == FLIT_CTX_RETIRE);
  endfunction

  // ==========================================================================
  // Failover state
  // ==========================================================================

  // own copy of the receiver's fo_active, as in capture
  logic fo_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fo_active <= 1'b0;
    end else begin
      fo_active <= fo_active_next;
    end
  end

  // ==========================================================================
  // Acknowledgement port registers
  // ==========================================================================

  logic       ack_valid_q;
  logic       ack_nak_q;
  logic [9:0] ack_seq_q;
  logic       ack_par_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= lrx_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_nak_q <= lrx_ack_nak;
    ack_seq_q <= lrx_ack_seq;
    ack_par_q <= lrx_ack_par;
  end

  // ==========================================================================
  // State declarations
  // ==========================================================================

  // sequence numbers
  logic [9:0]  base_q;
  logic [9:0]  next_q;
  logic [9:0]  resend_q;
  logic [9:0]  outstanding_q;
  logic [9:0]  resend_left_q;
  logic [15:0] retx_timer_q;

  // exchange
  logic        link_up_q;
  logic        exchanging_q;
  logic        reset_flag_q;
  logic        sync_sent_q;
  logic [3:0]  exchange_id_q;
  logic [4:0]  sync_timer_q;

  // pending SYNC_ACK
  logic        reply_pending_q;
  logic [9:0]  reply_seq_q;
  logic [3:0]  reply_id_q;

  // issue
  logic        send_enable;
  logic        credit_ok;
  logic        can_issue;
  logic        issue_ack;
  logic        issue_sync;
  logic        data_turn;
  logic        resend_active;
  logic        window_open;
  logic        issue_resend;
  logic        issue_new;
  logic        exchange_start;

  // ==========================================================================
  // Acknowledgement and SYNC_ACK evaluation
  // ==========================================================================

  logic       ack_good;
  logic [9:0] ack_target;
  logic [9:0] ack_dist;
  logic [9:0] ack_left;
  logic       ack_ok;
  logic       nak_ok;
  logic       sync_done;
  logic [9:0] sync_dist;
  logic [9:0] sync_left;
  logic       sync_move;
  logic       take_sync;
  logic       base_moves;
  logic [9:0] base_new;
  logic [9:0] left_after;
  logic       timer_idle;
  logic       timeout_fire;
  logic [9:0] resend_left_step;
  logic       resend_lag;
  logic       resend_rewind;

  // Distances are taken from base and to next in parallel, so that no
  // update waits on a chain of subtractions.

  // Acknowledgement of base - 1 to next - 1. Acknowledgements are ignored
  // during an exchange, because one sent before the peer's reset can arrive
  // after its SYNC and move base past the number that the peer adopts.
  assign ack_good   = ~^{ack_par_q, ack_nak_q, ack_seq_q};
  assign ack_target = ack_seq_q + 10'd1;
  assign ack_dist   = ack_target - base_q;
  assign ack_left   = next_q - ack_target;
  assign ack_ok     = ack_valid_q && ack_good && !exchanging_q && (ack_dist <= outstanding_q);
  assign nak_ok     = ack_ok && ack_nak_q;

  // exchange completion, seq from base to next
  assign sync_done = sync_ack_valid && exchanging_q && sync_sent_q &&
                     (sync_ack_id == exchange_id_q) && !exchange_start;
  assign sync_dist = sync_ack_seq - base_q;
  assign sync_left = next_q - sync_ack_seq;
  assign sync_move = sync_done && (sync_dist <= outstanding_q);

  // the further of the two moves wins when both arrive together
  assign take_sync  = sync_move && !(ack_ok && (ack_left < sync_left));
  assign base_new   = take_sync ? sync_ack_seq : (ack_ok ? ack_target : base_q);
  assign left_after = take_sync ? sync_left : (ack_ok ? ack_left : outstanding_q);
  assign base_moves = (ack_ok && ack_target != base_q) || (sync_move && sync_ack_seq != base_q);

  // retransmit timer
  assign timer_idle   = (outstanding_q == 10'd0);
  assign timeout_fire = !timer_idle && !base_moves && !fo_end && (retx_timer_q == 16'd1);

  // resend pointer
  assign resend_left_step = resend_left_q - 10'(issue_resend);
  assign resend_lag       = ack_ok && (resend_left_step > ack_left);
  assign resend_rewind    = sync_done || nak_ok || timeout_fire || resend_lag;

  // ==========================================================================
  // Sequence state
  // ==========================================================================

  // outstanding_q is next - base and resend_left_q is next - resend
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q        <= '0;
      next_q        <= '0;
      resend_q      <= '0;
      outstanding_q <= '0;
      resend_left_q <= '0;
    end else if (fo_end) begin
      base_q        <= next_q;
      resend_q      <= next_q;
      outstanding_q <= '0;
      resend_left_q <= '0;
    end else begin
      base_q        <= base_new;
      next_q        <= next_q + 10'(issue_new);
      resend_q      <= resend_rewind ? base_new : resend_q + 10'(issue_resend || issue_new);
      outstanding_q <= left_after + 10'(issue_new);
      resend_left_q <= resend_rewind ? left_after + 10'(issue_new) : resend_left_step;
    end
  end

  // A RETX_TIMEOUT of 0 counts through the whole 16-bit range.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retx_timer_q <= '0;
    end else if (fo_end || base_moves || timer_idle || timeout_fire) begin
      retx_timer_q <= cfg_retx_timeout;
    end else begin
      retx_timer_q <= retx_timer_q - 16'd1;
    end
  end

  // ==========================================================================
  // SYNC exchange
  // ==========================================================================

  // A running exchange is kept, id and all, because restarting it on the
  // peer's reset SYNC let two engines reset together restart each other
  // forever. Only the end of failover forces a new exchange.
  assign exchange_start = fo_end || (((link_up && !link_up_q) || peer_sync_reset) && !exchanging_q);
  assign tx_synced      = link_up && !exchanging_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_q     <= 1'b0;
      exchanging_q  <= 1'b1;
      reset_flag_q  <= 1'b1;
      sync_sent_q   <= 1'b0;
      exchange_id_q <= '0;
      sync_timer_q  <= '0;
    end else begin
      link_up_q <= link_up;

      // exchange progress
      if (exchange_start) begin
        exchanging_q  <= 1'b1;
        sync_sent_q   <= 1'b0;
        exchange_id_q <= exchange_id_q + 4'd1;
        sync_timer_q  <= '0;
      end else begin
        if (sync_done) begin
          exchanging_q <= 1'b0;
        end
        if (issue_sync) begin
          sync_sent_q  <= 1'b1;
          sync_timer_q <= 5'(SYNC_PERIOD - 1);
        end else if (sync_timer_q != '0) begin
          sync_timer_q <= sync_timer_q - 5'd1;
        end
      end

      // reset flag
      if (fo_end) begin
        reset_flag_q <= 1'b1;
      end else if (sync_done) begin
        reset_flag_q <= 1'b0;
      end
    end
  end

  // pending SYNC_ACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_pending_q <= 1'b0;
    end else if (!send_enable) begin
      reply_pending_q <= 1'b0;
    end else if (sync_reply_valid) begin
      reply_pending_q <= 1'b1;
    end else if (issue_ack) begin
      reply_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sync_reply_valid) begin
      reply_seq_q <= sync_reply_seq;
      reply_id_q  <= sync_reply_id;
    end
  end

  // ==========================================================================
  // Update staging
  // ==========================================================================

  // The update is held as {data, index} for a context or reservation, or as
  // the body alone, and shifts down one body per flit.
  localparam int STAGE_BITS = 6 * BODY_BITS;

  logic                  stage_valid_q;
  logic [3:0]            stage_kind_q;
  logic [2:0]            stage_left_q;
  logic                  stage_clk;
  logic [STAGE_BITS-1:0] stage_q;
  logic [STAGE_BITS-1:0] stage_format;
  logic [3:0]            format_kind;
  logic [2:0]            format_left;
  logic                  stage_last;
  logic                  stage_load;
  logic                  stage_shift;

  always_comb begin
    stage_format = '0;
    format_kind  = FLIT_CPL_CONFIRM;
    format_left  = 3'd0;
    case (upd_kind)
      UPD_CTX_WRITE: begin
        stage_format = {2'b0, upd_data[511:272], upd_data[255:16], upd_data[15:6]};
        format_kind  = FLIT_CTX0;
        format_left  = 3'd5;
      end
      UPD_RSV_WRITE: begin
        stage_format[327:0] = {66'b0, upd_data[511:384], upd_data[255:128], upd_data[11:6]};
        format_kind         = FLIT_RSV0;
        format_left         = 3'd3;
      end
      UPD_QP_WRITE: begin
        stage_format[81:0] = {11'b0, upd_data[255:192], upd_data[12:6]};
        format_kind        = FLIT_QP;
      end
      UPD_CPL_POSTED: begin
        stage_format[81:0] = {49'b0, upd_data[47:32], upd_data[22:16], upd_data[15:6]};
        format_kind        = FLIT_CPL_POSTED;
      end
      UPD_CTX_RETIRE: begin
        stage_format[81:0] = {49'b0, upd_data[47:32], upd_data[22:16], upd_data[15:6]};
        format_kind        = FLIT_CTX_RETIRE;
      end
      default: begin
        stage_format[81:0] = {49'b0, upd_data[47:32], upd_data[22:16], upd_data[15:6]};
      end
    endcase
  end

  assign stage_last  = (stage_left_q == 3'd0);
  assign stage_shift = issue_new;
  assign upd_ready   = send_enable && (!stage_valid_q || (issue_new && stage_last));
  assign stage_load  = upd_valid && upd_ready;

  // a partial update is dropped in failover, as capture drops the rest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else if (fo_active) begin
      stage_valid_q <= 1'b0;
    end else if (stage_load) begin
      stage_valid_q <= 1'b1;
    end else if (issue_new && stage_last) begin
      stage_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_kind_q <= format_kind;
      stage_left_q <= format_left;
    end else if (stage_shift) begin
      stage_kind_q <= stage_kind_q + 4'd1;
      stage_left_q <= stage_left_q - 3'd1;
    end
  end

  mir_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load || stage_shift),
    .test_enable (test_en),
    .gated_clk   (stage_clk)
  );

  // The input is chosen from registers alone, to keep the 492-bit select
  // off the capture path. An empty stage may take a format it never uses.
  always_ff @(posedge stage_clk) begin
    if (!stage_valid_q || stage_last) begin
      stage_q <= stage_format;
    end else begin
      stage_q <= {BODY_BITS'(0), stage_q[STAGE_BITS-1:BODY_BITS]};
    end
  end

  // ==========================================================================
  // Flit build
  // ==========================================================================

  logic [95:0]  reply_header;
  logic [95:0]  sync_header;
  logic [95:0]  data_header;
  logic [31:0]  reply_crc;
  logic [31:0]  sync_crc;
  logic [31:0]  data_crc;
  logic [127:0] built_flit;
  logic         new_filter;

  assign new_filter = is_filter_kind(stage_kind_q);

  assign reply_header = {reply_seq_q, FLIT_SYNC_ACK, 78'b0, reply_id_q};
  assign sync_header  = {base_q, FLIT_SYNC, 77'b0, reset_flag_q, exchange_id_q};
  assign data_header  = {next_q, stage_kind_q, stage_q[BODY_BITS-1:0]};

  // One CRC per header source, so that the source select follows the parity
  // trees instead of feeding all 96 of their inputs
  mir_crc32 u_reply_crc (
    .data (reply_header),
    .crc  (reply_crc)
  );

  mir_crc32 u_sync_crc (
    .data (sync_header),
    .crc  (sync_crc)
  );

  mir_crc32 u_data_crc (
    .data (data_header),
    .crc  (data_crc)
  );

  // SYNC_ACK first, then SYNC while exchanging, else the next update slice
  always_comb begin
    if (reply_pending_q) begin
      built_flit = {reply_crc, reply_header};
    end else if (exchanging_q) begin
      built_flit = {sync_crc, sync_header};
    end else begin
      built_flit = {data_crc, data_header};
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic pipe_valid_q;
  logic skid_full;
  logic skid_busy;

  // the skid entries must hold the pipe flit and this one if the link stalls
  assign credit_ok = !skid_full && !(skid_busy && pipe_valid_q);

  assign send_enable   = link_up && !fo_active;
  assign can_issue     = send_enable && credit_ok;
  assign issue_ack     = can_issue && reply_pending_q;
  assign issue_sync    = can_issue && !reply_pending_q && exchanging_q && !exchange_start &&
                         !sync_done && (sync_timer_q == '0);
  assign data_turn     = can_issue && !reply_pending_q && !exchanging_q && !exchange_start;
  assign resend_active = (resend_left_q != 10'd0);
  assign window_open   = (outstanding_q < 10'(WINDOW));
  assign issue_resend  = data_turn && resend_active;
  assign issue_new     = data_turn && !resend_active && stage_valid_q && window_open;

  // ==========================================================================
  // Replay buffer
  // ==========================================================================

  // Bank b holds the odd or even sequence numbers, so a run of consecutive
  // flits alternates between the two macros.
  logic [8:0]        access_seq;
  logic              access;
  logic [1:0][127:0] read_data;

  assign access_seq = resend_active ? resend_q[8:0] : next_q[8:0];
  assign access     = issue_new || issue_resend;

  for (genvar b = 0; b < 2; b++) begin : g_replay
    mir_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (access && access_seq[0] == 1'(b)),
      .we    (issue_new),
      .addr  (access_seq[8:1]),
      .wdata (built_flit),
      .rdata (read_data[b])
    );
  end

  // ==========================================================================
  // Pipe stage
  // ==========================================================================

  logic         pipe_valid_next;
  logic         pipe_data_next;
  logic         pipe_paced_next;
  logic         pipe_resend_q;
  logic         pipe_bank_q;
  logic         pipe_filter_q;
  logic         pipe_data_q;
  logic         pipe_ack_q;
  logic         pipe_clk;
  logic [127:0] pipe_flit_q;
  logic [127:0] read_flit;
  logic [127:0] pipe_flit;
  logic         pipe_filter;
  logic         pipe_data;
  logic         flush;
  logic         rewind_q;

  assign pipe_valid_next = issue_ack || issue_sync || issue_new || issue_resend;
  assign pipe_data_next  = issue_resend || issue_new;
  assign pipe_paced_next = issue_resend || (issue_new && new_filter);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid_q <= 1'b0;
      rewind_q     <= 1'b0;
    end else begin
      pipe_valid_q <= pipe_valid_next;
      rewind_q     <= resend_rewind;
    end
  end

  always_ff @(posedge clk) begin
    pipe_resend_q <= issue_resend;
    pipe_bank_q   <= access_seq[0];
    pipe_filter_q <= issue_new && new_filter;
    pipe_data_q   <= issue_new;
    pipe_ack_q    <= issue_ack;
  end

  mir_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (issue_ack || issue_sync || issue_new),
    .test_enable (test_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    pipe_flit_q <= built_flit;
  end

  // resent flits from the bank
  assign read_flit   = read_data[pipe_bank_q];
  assign pipe_flit   = pipe_resend_q ? read_flit : pipe_flit_q;
  assign pipe_filter = pipe_resend_q ? is_filter_kind(read_flit[85:82]) : pipe_filter_q;
  assign pipe_data   = pipe_resend_q || pipe_data_q;

  // Unpresented flits are dropped when an exchange starts or ends, and data
  // flits also in the cycle after resend rewinds. Data flits are sent again
  // from base, while a leftover SYNC would reopen the exchange at the peer.
  assign flush = exchange_start || sync_done;

  // ==========================================================================
  // Skid entries
  // ==========================================================================

  logic [1:0]        skid_valid_q;
  logic [1:0]        skid_stale_q;
  logic [1:0]        skid_stale;
  logic [1:0]        skid_ack;
  logic [1:0]        skid_data;
  logic [127:0]      skid_head_flit_q;
  logic              skid_head_filter_q;
  logic              skid_head_data_q;
  logic              skid_head_ack_q;
  logic [127:0]      skid_tail_flit_q;
  logic              skid_tail_filter_q;
  logic              skid_tail_data_q;
  logic              skid_tail_ack_q;
  logic [127:0]      fill_flit;
  logic              fill_filter;
  logic              fill_data;
  logic              fill_ack;

  logic              head_from_skid;
  logic              head_filter;
  logic              head_data;
  logic [127:0]      head_flit;
  logic              head_ok_q;
  logic              head_paced_q;
  logic              head_dead_q;
  logic              head_nack_q;
  logic              pipe_ok_q;
  logic              head_drop;
  logic              head_go;
  (* keep *) logic   head_pop;
  (* keep *) logic   pop_idle;

  logic              ltx_valid_q;
  logic              out_filter_q;
  logic              out_data_q;
  logic              ltx_take;
  logic              filter_block;
  (* keep *) logic   out_load_idle;
  (* keep *) logic   out_load_take;
  (* keep *) logic   out_load;
  logic [GAP_BITS-1:0] gap_q;

  logic              pipe_push_base;
  (* keep *) logic   load0_idle;
  (* keep *) logic   load0_take;
  (* keep *) logic   load0;
  logic              load1;

  assign skid_full  = skid_valid_q[1];
  assign skid_busy  = skid_valid_q[0];
  assign skid_ack   = {skid_tail_ack_q, skid_head_ack_q};
  assign skid_data  = {skid_tail_data_q, skid_head_data_q};
  assign skid_stale = skid_stale_q | ({2{flush}} & ~skid_ack) | ({2{rewind_q}} & skid_data);

  // queue head
  assign head_from_skid = skid_valid_q[0];
  assign head_filter    = head_from_skid ? skid_head_filter_q : pipe_filter;
  assign head_data      = head_from_skid ? skid_head_data_q   : pipe_data;
  assign head_flit      = head_from_skid ? skid_head_flit_q   : pipe_flit;

  // The head's terms (head_*_q) are registers loaded from the state after
  // the edge. Only flush and link_up, which come from the receiver's
  // registers, are read live.
  //
  // A resent flit's kind is known only from the bank read. While the gap is
  // open it is held as if it were posted or retire, so that read data reaches
  // no load enable. It waits one cycle in a skid entry, which then knows it.
  assign head_drop    = head_dead_q || (flush && head_nack_q);
  assign filter_block = (ltx_valid_q && out_filter_q) || (gap_q < GAP_READY);
  assign head_go      = head_ok_q && link_up && !(flush && head_nack_q) && !(head_paced_q && filter_block);

  // Each load is its part without a take, or ltx_ready and its part with a
  // take. The parts are kept nets, so that synthesis leaves ltx_ready one
  // gate from each enable. Stale flits are dropped even while sending is held.
  assign ltx_take      = ltx_valid && ltx_ready;
  assign out_load_idle = head_go && !ltx_valid_q;
  assign out_load_take = head_go && ltx_valid_q && out_enable;
  assign out_load      = out_load_idle || (ltx_ready && out_load_take);
  assign pop_idle      = head_drop || out_load_idle;
  assign head_pop      = pop_idle || (ltx_ready && out_load_take);

  // Entry 1 is valid only beside entry 0, so a load of entry 0 takes entry 1
  // whenever that is valid. An entry may also load while it stays empty,
  // which nothing reads, so entry 1 does not wait for ltx_ready, and entry 0
  // waits for it only while it holds the head.
  assign pipe_push_base = pipe_ok_q && !(flush && !pipe_ack_q);
  assign load0_idle     = head_from_skid ? (skid_valid_q[1] || pipe_push_base) && pop_idle : pipe_push_base;
  assign load0_take     = head_from_skid && (skid_valid_q[1] || pipe_push_base) && out_load_take;
  assign load0          = load0_idle || (ltx_ready && load0_take);
  assign load1          = head_from_skid && pipe_push_base;

  assign fill_flit   = skid_valid_q[1] ? skid_tail_flit_q   : pipe_flit;
  assign fill_filter = skid_valid_q[1] ? skid_tail_filter_q : pipe_filter;
  assign fill_data   = skid_valid_q[1] ? skid_tail_data_q   : pipe_data;
  assign fill_ack    = skid_valid_q[1] ? skid_tail_ack_q    : pipe_ack_q;

  // State after the edge for a head that stays (0) and for one that leaves
  // (1). The registers take one of the two by head_pop, so that ltx_ready
  // reaches them through that select alone.
  (* keep *) logic [1:0][1:0] valid_after;
  (* keep *) logic [1:0]      stale_after;
  (* keep *) logic [1:0][3:0] terms_after;

  always_comb begin
    for (int leaves = 0; leaves < 2; leaves++) begin
      logic pop;
      logic skid_pop;
      logic pipe_push;
      logic kept0;
      logic fill0;
      logic next_valid;
      logic next_stale;
      logic next_paced;
      logic next_ack;

      pop       = 1'(leaves);
      skid_pop  = head_from_skid && pop;
      pipe_push = pipe_push_base && !(!head_from_skid && pop);
      kept0     = skid_pop ? skid_valid_q[1] : skid_valid_q[0];
      fill0     = head_from_skid ? (skid_valid_q[1] || pipe_push_base) && pop : pipe_push_base;

      valid_after[leaves][0] = kept0 || pipe_push;
      valid_after[leaves][1] = (!skid_pop && skid_valid_q[1]) || (pipe_push && kept0);
      stale_after[leaves]    = fill0 ? skid_valid_q[1] && skid_stale[1] : skid_stale[0];

      // head after the edge, from entry 0 or from the pipe
      if (valid_after[leaves][0]) begin
        next_valid = 1'b1;
        next_stale = stale_after[leaves] || (resend_rewind && (fill0 ? fill_data : skid_head_data_q));
        next_paced = fill0 ? fill_filter : skid_head_filter_q;
        next_ack   = fill0 ? fill_ack : skid_head_ack_q;
      end else begin
        next_valid = pipe_valid_next;
        next_stale = resend_rewind && pipe_data_next;
        next_paced = pipe_paced_next;
        next_ack   = issue_ack;
      end

      terms_after[leaves] = {next_valid && !next_stale && !fo_active_next, next_valid && next_paced,
                             next_valid && next_stale, next_valid && !next_ack};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= '0;
      skid_stale_q <= '0;
      head_ok_q    <= 1'b0;
      head_paced_q <= 1'b0;
      head_dead_q  <= 1'b0;
      head_nack_q  <= 1'b0;
      pipe_ok_q    <= 1'b0;
    end else begin
      skid_valid_q <= valid_after[head_pop];
      skid_stale_q <= {!load1 && skid_stale[1], stale_after[head_pop]};
      {head_ok_q, head_paced_q, head_dead_q, head_nack_q} <= terms_after[head_pop];
      pipe_ok_q    <= pipe_valid_next && !(resend_rewind && pipe_data_next);
    end
  end

  logic [1:0] skid_clk;

  // ltx_ready reaches entry 0's enable through one gate and entry 1's not at all
  mir_clock_gate u_skid0_gate (
    .clk         (clk),
    .enable      (load0),
    .test_enable (test_en),
    .gated_clk   (skid_clk[0])
  );

  mir_clock_gate u_skid1_gate (
    .clk         (clk),
    .enable      (load1),
    .test_enable (test_en),
    .gated_clk   (skid_clk[1])
  );

  always_ff @(posedge skid_clk[0]) begin
    skid_head_flit_q   <= fill_flit;
    skid_head_filter_q <= fill_filter;
    skid_head_data_q   <= fill_data;
    skid_head_ack_q    <= fill_ack;
  end

  always_ff @(posedge skid_clk[1]) begin
    skid_tail_flit_q   <= pipe_flit;
    skid_tail_filter_q <= pipe_filter;
    skid_tail_data_q   <= pipe_data;
    skid_tail_ack_q    <= pipe_ack_q;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ltx_valid_q <= 1'b0;
      gap_q       <= GAP_READY;
    end else begin
      ltx_valid_q <= out_load || (ltx_valid_q && !ltx_take);
      if (ltx_take && out_filter_q) begin
        gap_q <= '0;
      end else if (gap_q != GAP_READY) begin
        gap_q <= gap_q + 1'b1;
      end
    end
  end

  // ltx_ready reaches this enable through one gate, so that a flit can leave every cycle
  mir_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ltx_flit     <= head_flit;
    out_filter_q <= head_filter;
    out_data_q   <= head_data;
  end

  assign ltx_valid = ltx_valid_q && out_enable;

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_flit_sent    <= 1'b0;
      ev_nak_received <= 1'b0;
      ev_timeout      <= 1'b0;
      ev_ack_parity   <= 1'b0;
      ev_sync_done    <= 1'b0;
    end else begin
      ev_flit_sent    <= ltx_take && out_data_q;
      ev_nak_received <= ack_valid_q && ack_good && ack_nak_q;
      ev_timeout      <= timeout_fire;
      ev_ack_parity   <= ack_valid_q && !ack_good;
      ev_sync_done    <= sync_done;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_outstanding : assert property (@(posedge clk) disable iff (!rst_n)
    outstanding_q == 10'(next_q - base_q));

  a_window : assert property (@(posedge clk) disable iff (!rst_n)
    outstanding_q <= 10'(WINDOW));

  a_resend_left : assert property (@(posedge clk) disable iff (!rst_n)
    resend_left_q == 10'(next_q - resend_q));

  a_resend_range : assert property (@(posedge clk) disable iff (!rst_n)
    resend_left_q <= outstanding_q);

  a_skid_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(pipe_push_base && skid_valid_q[1] && !head_pop));

  a_skid_order : assert property (@(posedge clk) disable iff (!rst_n)
    !skid_valid_q[1] || skid_valid_q[0]);

  for (genvar k = 1; k < FILTER_UPDATE_GAP; k++) begin : g_filter_gap
    a_filter_gap : assert property (@(posedge clk) disable iff (!rst_n)
      !(ltx_take && out_filter_q && $past(ltx_take && out_filter_q, k)));
  end

  a_no_data_in_exchange : assert property (@(posedge clk) disable iff (!rst_n)
    !(out_load && head_data) || (!exchanging_q && !exchange_start));

endmodule
