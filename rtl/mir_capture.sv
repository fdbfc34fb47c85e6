// ============================================================================
// mir_capture.sv : capture FIFO and update decode
// ============================================================================

module mir_capture
  import mir_pkg::*;
#(
  parameter int CTX_ENTRIES = CTX_ENTRIES_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_enable,
  input  logic         test_en,

  input  logic         cap_valid,
  output logic         cap_ready,
  input  logic [255:0] cap_data,

  input  logic         fo_active_next,

  output logic         upd_valid,
  input  logic         upd_ready,
  output logic [3:0]   upd_kind,
  output logic [511:0] upd_data,

  output logic         loc_retire_valid,
  input  logic         loc_retire_ready,
  output logic [9:0]   loc_retire_index,
  output logic [6:0]   loc_retire_qid,
  output logic [15:0]  loc_retire_cid,

  output logic         ev_update_error
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // Failover state
  // ==========================================================================

  // Capture keeps its own copy of the receiver's fo_active, loaded from the
  // same next value under the same reset, so that the receiver's register
  // does not drive a net across the block.
  logic fo_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fo_active <= 1'b0;
    end else begin
      fo_active <= fo_active_next;
    end
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         cap_ready_q;
  logic         beat_valid_q;
  logic         beat_ready_q;
  logic         beat_clk;
  logic [255:0] beat_q;
  logic         beat_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_ready_q <= 1'b0;
    end else begin
      beat_valid_q <= cap_valid;
      beat_ready_q <= cap_ready_q;
    end
  end

  mir_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (cap_ready_q),
    .test_enable (test_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= cap_data;
  end

  // The owner field of the beat, bits 5:4 (interface 3.1), in registers of
  // their own on the ungated clock. They hold the beat taken at the last
  // edge, so they hold the beat in beat_q whenever beat_in is high.
  logic [1:0] owner_q;

  always_ff @(posedge clk) begin
    owner_q <= cap_data[5:4];
  end

  assign beat_in   = beat_valid_q && beat_ready_q;
  assign cap_ready = cap_ready_q && out_enable;

  // ==========================================================================
  // Beat FIFO
  // ==========================================================================

  logic [1:0]              wr_ptr_q;
  logic [1:0]              rd_ptr_q;
  logic [2:0]              count_q;
  logic [DEPTH-1:0][255:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data_q;

    mir_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_in && wr_ptr_q == 2'(i)),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= beat_q;
    end

    assign entry[i] = data_q;
  end

  // Each entry is marked as it is written: a CTX_RETIRE, CPL_POSTED or
  // CPL_CONFIRM that names a taken-over context in its owner field is
  // marked, one that names an own context is not, and a CTX_RETIRE with no
  // owner named is marked with the failover state that starts as it is
  // written (the rule of release 1.1). Beats of other kinds carry 0 in bits
  // 5:4, and among the known kinds only CTX_RETIRE has bits 0 and 2 set.
  // Held marks clear when failover starts, so a retire left from the last
  // failover is dropped in the next one instead of being applied.
  logic [DEPTH-1:0] in_failover_q;
  logic             mark_in;

  assign mark_in = owner_q[1] || (!owner_q[0] && beat_q[0] && beat_q[2] && fo_active_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_failover_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (beat_in && wr_ptr_q == 2'(i)) begin
          in_failover_q[i] <= mark_in;
        end else if (fo_active_next && !fo_active) begin
          in_failover_q[i] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Head decode
  // ==========================================================================

  logic [255:0] head;
  logic [255:0] second;
  logic [3:0]   head_kind;
  logic [9:0]   head_index;
  logic         two_beat;
  logic         kind_known;
  logic         has_index;
  logic         head_good;
  logic         head_ready;
  logic         is_retire;
  logic         taken_over;

  assign head       = entry[rd_ptr_q];
  assign second     = entry[rd_ptr_q + 2'd1];
  assign head_kind  = head[3:0];
  assign head_index = head[15:6];

  assign two_beat   = (head_kind == UPD_CTX_WRITE) || (head_kind == UPD_RSV_WRITE);
  assign kind_known = (head_kind >= UPD_CTX_WRITE) && (head_kind <= UPD_CPL_CONFIRM);
  assign has_index  = (head_kind == UPD_CTX_WRITE) || (head_kind == UPD_CPL_POSTED) ||
                      (head_kind == UPD_CTX_RETIRE) || (head_kind == UPD_CPL_CONFIRM);
  assign head_good  = kind_known && !(has_index && 32'(head_index) >= CTX_ENTRIES);
  assign is_retire  = (head_kind == UPD_CTX_RETIRE);
  // A marked CTX_RETIRE is taken over: applied in failover and dropped
  // outside it. Any other marked update names a taken-over context and is
  // dropped in every state: outside failover it is taken as taken over, and
  // in failover as an update of another kind.
  assign taken_over = (is_retire || !fo_active) && in_failover_q[rd_ptr_q];

  // a two-beat update waits until both beats are held
  assign head_ready = two_beat ? (count_q >= 3'd2) : (count_q != 3'd0);

  // ==========================================================================
  // Update and local retire outputs
  // ==========================================================================

  assign upd_valid = head_ready && head_good && !fo_active && !taken_over;
  assign upd_kind  = head_kind;
  assign upd_data  = {two_beat ? second : 256'b0, head};

  assign loc_retire_valid = head_ready && head_good && taken_over && fo_active;
  assign loc_retire_index = head_index;
  assign loc_retire_qid   = head[22:16];
  assign loc_retire_cid   = head[47:32];

  // ==========================================================================
  // Pop and ready
  // ==========================================================================

  logic       discard;
  logic       failover_drop;
  logic       head_done;
  logic [1:0] pop_count;
  logic [2:0] count_next;

  assign discard = head_ready && !head_good;

  // Failover drops every update but a retire of a taken-over context. Such a
  // retire still held once failover has ended is dropped as well, because the
  // end clears the mirror and log that it would change.
  assign failover_drop = head_ready && head_good && (fo_active != taken_over);

  assign head_done     = discard || failover_drop ||
                         (upd_valid && upd_ready) ||
                         (loc_retire_valid && loc_retire_ready);
  assign pop_count     = head_done ? (two_beat ? 2'd2 : 2'd1) : 2'd0;
  assign count_next    = count_q + 3'(beat_in) - 3'(pop_count);

  // Ready is registered, so a beat may still arrive in the cycle after it
  // falls. Room is kept for that beat and for the one in the port register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr_q    <= '0;
      rd_ptr_q    <= '0;
      count_q     <= '0;
      cap_ready_q <= 1'b0;
    end else begin
      wr_ptr_q    <= wr_ptr_q + 2'(beat_in);
      rd_ptr_q    <= rd_ptr_q + pop_count;
      count_q     <= count_next;
      cap_ready_q <= (count_next + 3'(cap_ready_q)) < 3'(DEPTH);
    end
  end

  // ==========================================================================
  // Error event
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_update_error <= 1'b0;
    end else begin
      ev_update_error <= discard;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_fifo_room : assert property (@(posedge clk) disable iff (!rst_n)
    !beat_in || count_q < 3'(DEPTH));

  a_upd_held : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(upd_valid && !upd_ready) || upd_valid || fo_active);

  a_retire_held : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(loc_retire_valid && !loc_retire_ready) || loc_retire_valid || !fo_active);

endmodule
