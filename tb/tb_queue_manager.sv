// ============================================================================
// tb_queue_manager.sv : local capture, replay consumer and filter queries
// ============================================================================

module tb_queue_manager
  import mir_ref_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         cap_valid,
  input  logic         cap_ready,
  output logic [255:0] cap_data,
  input  logic         rpl_valid,
  output logic         rpl_ready,
  input  logic [255:0] rpl_data,
  input  logic         rpl_last,
  output logic         flt_req_valid,
  input  logic         flt_req_ready,
  output logic [6:0]   flt_req_qid,
  output logic [15:0]  flt_req_cid,
  input  logic         flt_rsp_valid,
  input  logic         flt_rsp_dup
);

  // ==========================================================================
  // Knobs
  // ==========================================================================

  int  capture_permille = 1000;
  int  replay_permille  = 1000;
  int  query_permille   = 1000;
  bit  garbage          = 1;

  update_t     capture_queue [$];
  logic [22:0] query_queue [$];
  int          beat = 0;
  logic [255:0] replay_beats [$];

  function automatic bit chance(int permille);
    return permille >= 1000 || int'($urandom_range(999)) < permille;
  endfunction

  // Bits that no field names may carry anything, except bits 5:4, which
  // hold the owner of a completion update and stay 0 in every other beat.
  function automatic logic [255:0] noise(update_t update, int index);
    logic [255:0] mask;
    mask = '0;
    if (!garbage) return '0;
    if (index == 1) begin
      mask[15:6] = '1;
      mask[3:0]  = '1;
    end else begin
      case (update.kind)
        KIND_CTX_WRITE: ;
        KIND_RSV_WRITE: mask[127:12] = '1;
        KIND_QP_WRITE:  mask[191:13] = '1;
        KIND_CPL_POSTED, KIND_CTX_RETIRE, KIND_CPL_CONFIRM: begin
          mask[31:23]  = '1;
          mask[255:48] = '1;
        end
        default: mask = '0;
      endcase
    end
    return mask & {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [255:0] beat_word(update_t update, int index);
    if (update.kind == 4'd0 || update.kind > KIND_CPL_CONFIRM) return {update.data[251:2], 2'b00, update.kind};
    return capture_beat(update, index) | noise(update, index);
  endfunction

  function automatic int beats_of(update_t update);
    if (update.kind == 4'd0 || update.kind > KIND_CPL_CONFIRM) return 1;
    return beat_count(update.kind);
  endfunction

  // ==========================================================================
  // Takeover duty
  // ==========================================================================

  // Keys of the commands taken over since the last FAILOVER_END write, and
  // of those taken over before it. An update of a stale key is withheld, so
  // that a new failover can never take it as one of its own. Runs that show
  // what the engine does with such an update clear keep_duty.
  bit          keep_duty = 1;
  bit          taken_keys [logic [22:0]];
  bit          stale_keys [logic [22:0]];
  update_t     withheld [$];

  function automatic void take_over(logic [22:0] key);
    taken_keys[key] = 1;
    stale_keys.delete(key);
  endfunction

  function automatic void end_written();
    foreach (taken_keys[key]) stale_keys[key] = 1;
    taken_keys.delete();
  endfunction

  function automatic void duty_clear();
    keep_duty = 1;
    taken_keys.delete();
    stale_keys.delete();
    withheld.delete();
  endfunction

  function automatic bit stale(update_t update);
    return keep_duty && is_completion_kind(update.kind) && stale_keys.exists({update.qid, update.cid});
  endfunction

  initial begin
    cap_valid     = 1'b0;
    cap_data      = '0;
    rpl_ready     = 1'b0;
    flt_req_valid = 1'b0;
    flt_req_qid   = '0;
    flt_req_cid   = '0;
  end

  // A core reset loses the first beat of a two-beat update, so the update
  // starts again from its first beat.
  bit reset_seen = 0;

  always @(negedge core_rst_n) begin
    beat       = 0;
    reset_seen = 1;
  end

  always @(posedge core_clk) begin
    // capture
    if (cap_valid === 1'b1 && cap_ready === 1'b1) begin
      beat++;
      if (beat == beats_of(capture_queue[0])) begin
        beat = 0;
        void'(capture_queue.pop_front());
      end
    end
    // A word already presented stays until taken, so only a fresh head of a
    // stale key is withheld.
    while (capture_queue.size() > 0 && beat == 0 && !(cap_valid === 1'b1 && cap_ready !== 1'b1) && stale(capture_queue[0])) begin
      withheld.push_back(capture_queue.pop_front());
    end
    if (capture_queue.size() > 0 && (cap_valid === 1'b1 && cap_ready !== 1'b1 ? 1'b1 : chance(capture_permille))) begin
      if (!(cap_valid === 1'b1 && cap_ready !== 1'b1) || reset_seen) cap_data <= beat_word(capture_queue[0], beat);
      reset_seen = 0;
      cap_valid <= 1'b1;
    end else begin
      cap_valid <= 1'b0;
    end

    // replay consumer
    if (rpl_valid === 1'b1 && rpl_ready === 1'b1) begin
      replay_beats.push_back(rpl_data);
    end
    rpl_ready <= chance(replay_permille);

    // completion engine queries
    if (flt_req_valid === 1'b1 && flt_req_ready === 1'b1) begin
      void'(query_queue.pop_front());
    end
    if (query_queue.size() > 0 && (flt_req_valid === 1'b1 && flt_req_ready !== 1'b1 ? 1'b1 : chance(query_permille))) begin
      flt_req_valid <= 1'b1;
      flt_req_qid   <= query_queue[0][22:16];
      flt_req_cid   <= query_queue[0][15:0];
    end else begin
      flt_req_valid <= 1'b0;
    end
  end

endmodule
