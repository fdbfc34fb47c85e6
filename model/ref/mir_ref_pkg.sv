// ============================================================================
// mir_ref_pkg.sv : update, flit and record formats for the model
// ============================================================================

// Block size and log geometry from the build's defines. The 768 block's
// description has none, so the defaults are its own.
`ifndef MIR_CTX_ENTRIES
`define MIR_CTX_ENTRIES 768
`endif
`ifndef MIR_LOG_SETS
`define MIR_LOG_SETS 256
`endif

package mir_ref_pkg;

  // ==========================================================================
  // Size
  // ==========================================================================

  localparam int CTX_ENTRIES  = `MIR_CTX_ENTRIES;
  localparam int LOG_WAYS     = 4;
  localparam int LOG_SETS     = `MIR_LOG_SETS;
  localparam int LOG_SET_BITS = $clog2(LOG_SETS);

  // ==========================================================================
  // Updates
  // ==========================================================================

  localparam logic [3:0] KIND_CTX_WRITE   = 4'd1;
  localparam logic [3:0] KIND_RSV_WRITE   = 4'd2;
  localparam logic [3:0] KIND_QP_WRITE    = 4'd3;
  localparam logic [3:0] KIND_CPL_POSTED  = 4'd4;
  localparam logic [3:0] KIND_CTX_RETIRE  = 4'd5;
  localparam logic [3:0] KIND_CPL_CONFIRM = 4'd6;

  localparam logic [1:0] OWNER_NONE  = 2'd0;
  localparam logic [1:0] OWNER_OWN   = 2'd1;
  localparam logic [1:0] OWNER_TAKEN = 2'd2;

  localparam logic [3:0] FLIT_SYNC        = 4'd0;
  localparam logic [3:0] FLIT_CTX0        = 4'd1;
  localparam logic [3:0] FLIT_RSV0        = 4'd7;
  localparam logic [3:0] FLIT_QP          = 4'd11;
  localparam logic [3:0] FLIT_CPL_POSTED  = 4'd12;
  localparam logic [3:0] FLIT_CTX_RETIRE  = 4'd13;
  localparam logic [3:0] FLIT_CPL_CONFIRM = 4'd14;
  localparam logic [3:0] FLIT_SYNC_ACK    = 4'd15;

  localparam logic [3:0] REC_END         = 4'd0;
  localparam logic [3:0] REC_CONTEXT     = 4'd1;
  localparam logic [3:0] REC_RESERVATION = 4'd2;
  localparam logic [3:0] REC_QP          = 4'd3;

  // One update of either side. The index field holds the context index, the
  // reservation index or the queue, and data holds 480, 256 or 64 bits.
  // Owner is the field of a capture beat of a completion kind. Flits carry
  // no owner, so it is 0 in every update that the peer delivers.
  typedef struct packed {
    logic [3:0]   kind;
    logic [1:0]   owner;
    logic [9:0]   index;
    logic [6:0]   qid;
    logic [15:0]  cid;
    logic [479:0] data;
  } update_t;

  function automatic int flit_count(logic [3:0] kind);
    case (kind)
      KIND_CTX_WRITE: return 6;
      KIND_RSV_WRITE: return 4;
      default:        return 1;
    endcase
  endfunction

  function automatic int beat_count(logic [3:0] kind);
    return (kind == KIND_CTX_WRITE || kind == KIND_RSV_WRITE) ? 2 : 1;
  endfunction

  function automatic bit is_completion_kind(logic [3:0] kind);
    return kind == KIND_CPL_POSTED || kind == KIND_CTX_RETIRE || kind == KIND_CPL_CONFIRM;
  endfunction

  function automatic bit owner_own(update_t update);
    return is_completion_kind(update.kind) && update.owner == OWNER_OWN;
  endfunction

  // Owner 3 is handled as 2
  function automatic bit owner_taken(update_t update);
    return is_completion_kind(update.kind) && update.owner[1];
  endfunction

  function automatic bit is_paced_flit(logic [3:0] flit_kind);
    return flit_kind == FLIT_CPL_POSTED || flit_kind == FLIT_CTX_RETIRE;
  endfunction

  function automatic bit is_data_flit(logic [3:0] flit_kind);
    return flit_kind != FLIT_SYNC && flit_kind != FLIT_SYNC_ACK;
  endfunction

  function automatic string update_text(update_t update);
    string owner;
    owner = update.owner != OWNER_NONE && is_completion_kind(update.kind) ? $sformatf(" owner=%0d", update.owner) : "";
    case (update.kind)
      KIND_CTX_WRITE:   return $sformatf("CTX_WRITE idx=%0d data[31:0]=%08h", update.index, update.data[31:0]);
      KIND_RSV_WRITE:   return $sformatf("RSV_WRITE idx=%0d data[31:0]=%08h", update.index, update.data[31:0]);
      KIND_QP_WRITE:    return $sformatf("QP_WRITE q=%0d ptr=%016h", update.index, update.data[63:0]);
      KIND_CPL_POSTED:  return $sformatf("CPL_POSTED idx=%0d qid=%0d cid=%04h%s", update.index, update.qid, update.cid, owner);
      KIND_CTX_RETIRE:  return $sformatf("CTX_RETIRE idx=%0d qid=%0d cid=%04h%s", update.index, update.qid, update.cid, owner);
      KIND_CPL_CONFIRM: return $sformatf("CPL_CONFIRM idx=%0d qid=%0d cid=%04h%s", update.index, update.qid, update.cid, owner);
      default:          return $sformatf("kind %0d", update.kind);
    endcase
  endfunction

  // Fields that the kind does not carry are cleared, so that two updates
  // compare equal exactly when they carry the same information.
  function automatic update_t update_clean(update_t update);
    update_t clean;
    clean      = '0;
    clean.kind = update.kind;
    case (update.kind)
      KIND_CTX_WRITE: begin
        clean.index = update.index;
        clean.data  = update.data;
      end
      KIND_RSV_WRITE: begin
        clean.index       = {4'd0, update.index[5:0]};
        clean.data[255:0] = update.data[255:0];
      end
      KIND_QP_WRITE: begin
        clean.index      = {3'd0, update.index[6:0]};
        clean.data[63:0] = update.data[63:0];
      end
      default: begin
        clean.index = update.index;
        clean.qid   = update.qid;
        clean.cid   = update.cid;
      end
    endcase
    return clean;
  endfunction

  // ==========================================================================
  // CRC-32
  // ==========================================================================

  function automatic logic [31:0] crc32(logic [95:0] bits);
    logic [31:0] state;
    logic        feedback;
    state = 32'hFFFF_FFFF;
    for (int i = 95; i >= 0; i--) begin
      feedback = state[31] ^ bits[i];
      state    = {state[30:0], 1'b0};
      if (feedback) state = state ^ 32'h04C1_1DB7;
    end
    return ~state;
  endfunction

  function automatic logic [127:0] make_flit(logic [9:0] seq, logic [3:0] kind, logic [81:0] body);
    logic [95:0] low;
    low = {seq, kind, body};
    return {crc32(low), low};
  endfunction

  function automatic bit flit_crc_good(logic [127:0] flit);
    return crc32(flit[95:0]) == flit[127:96];
  endfunction

  // ==========================================================================
  // Flit bodies
  // ==========================================================================

  function automatic logic [81:0] completion_body(update_t update);
    logic [81:0] body;
    body        = '0;
    body[9:0]   = update.index;
    body[16:10] = update.qid;
    body[32:17] = update.cid;
    return body;
  endfunction

  function automatic logic [3:0] completion_flit_kind(logic [3:0] kind);
    case (kind)
      KIND_CPL_POSTED: return FLIT_CPL_POSTED;
      KIND_CTX_RETIRE: return FLIT_CTX_RETIRE;
      default:         return FLIT_CPL_CONFIRM;
    endcase
  endfunction

  // Kind and body of flit number slice of an update
  function automatic logic [85:0] update_flit(update_t update, int slice);
    logic [491:0] ctx_bits;
    logic [327:0] rsv_bits;
    logic [81:0]  body;
    case (update.kind)
      KIND_CTX_WRITE: begin
        ctx_bits = {2'b00, update.data, update.index};
        body     = ctx_bits[82*slice +: 82];
        return {FLIT_CTX0 + 4'(slice), body};
      end
      KIND_RSV_WRITE: begin
        rsv_bits = {66'd0, update.data[255:0], update.index[5:0]};
        body     = rsv_bits[82*slice +: 82];
        return {FLIT_RSV0 + 4'(slice), body};
      end
      KIND_QP_WRITE: begin
        body       = '0;
        body[6:0]  = update.index[6:0];
        body[70:7] = update.data[63:0];
        return {FLIT_QP, body};
      end
      default: begin
        return {completion_flit_kind(update.kind), completion_body(update)};
      end
    endcase
  endfunction

  // ==========================================================================
  // Capture beats
  // ==========================================================================

  function automatic logic [255:0] capture_beat(update_t update, int beat);
    logic [255:0] word;
    word = '0;
    case (update.kind)
      KIND_CTX_WRITE: begin
        word[15:6]   = update.index;
        word[255:16] = beat == 0 ? update.data[239:0] : update.data[479:240];
      end
      KIND_RSV_WRITE: begin
        word[11:6]    = update.index[5:0];
        word[255:128] = beat == 0 ? update.data[127:0] : update.data[255:128];
      end
      KIND_QP_WRITE: begin
        word[12:6]    = update.index[6:0];
        word[255:192] = update.data[63:0];
      end
      default: begin
        word[5:4]   = update.owner;
        word[15:6]  = update.index;
        word[22:16] = update.qid;
        word[47:32] = update.cid;
      end
    endcase
    if (beat == 0) word[3:0] = update.kind;
    return word;
  endfunction

endpackage
