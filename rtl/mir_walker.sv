// ============================================================================
// mir_walker.sv : failover replay walker
// ============================================================================

module mir_walker
  import mir_pkg::*;
#(
  parameter int CTX_ENTRIES = CTX_ENTRIES_DEFAULT
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   out_enable,
  input  logic                   test_en,

  input  logic                   walk_start,
  output logic                   walk_done,
  input  logic                   fo_active_next,

  input  logic [CTX_ENTRIES-1:0] ctx_pending,
  input  logic [CTX_ENTRIES-1:0] ctx_posted,
  input  logic [127:0]           qp_written,
  input  logic [63:0]            rsv_written,

  output logic                   rd_valid,
  output logic [1:0]             rd_kind,
  output logic [9:0]             rd_index,
  input  logic                   rd_data_valid,
  input  logic [511:0]           rd_data,

  output logic                   rpl_valid,
  input  logic                   rpl_ready,
  output logic [255:0]           rpl_data,
  output logic                   rpl_last,

  output logic                   ev_sec_corrected,
  output logic                   ev_ded_error
);

  // Search space in walk order
  localparam int QP_GROUPS  = QUEUES / 32;
  localparam int RSV_GROUPS = RESERVATIONS / 32;
  localparam int CTX_FIRST  = QP_GROUPS + RSV_GROUPS;
  localparam int GROUPS     = CTX_FIRST + CTX_ENTRIES / 32;
  localparam int GROUP_BITS = $clog2(GROUPS + 1);

  // Record buffer depth
  localparam int DEPTH = 3;

  localparam logic [1:0] KIND_CONTEXT     = 2'd0;
  localparam logic [1:0] KIND_POINTERS    = 2'd1;
  localparam logic [1:0] KIND_RESERVATION = 2'd2;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WALK = 2'd1;
  localparam logic [1:0] STOP = 2'd2;

  logic [GROUPS-1:0][31:0] search_bits;
  logic [GROUPS-1:0][31:0] search_posted;

  assign search_bits   = {ctx_pending, rsv_written, qp_written};
  assign search_posted = {ctx_posted, {(32 * CTX_FIRST){1'b0}}};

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
  // Walk control
  // ==========================================================================

  logic                  [1:0] state;
  logic                        start_request;
  logic                        search_done;
  logic                        phase_find;
  logic           [GROUPS-1:0] pointer_ahead;
  logic                  [4:0] pointer_bit;
  logic                  [1:0] held;
  logic                  [1:0] count;
  logic                        second_beat;

  logic                        tag1_valid;
  logic                        tag2_valid;
  logic                        searching;
  logic                        issue;
  logic                        push;
  logic                        pop;
  logic                        push_end;
  logic                        fifo_write;
  logic                        start;

  logic                  [1:0] state_next;
  logic                        search_done_next;
  logic                  [1:0] held_next;
  logic                  [1:0] count_next;
  logic                        second_beat_next;

  assign searching  = (state == WALK) & fo_active & !search_done;
  assign fifo_write = tag2_valid & (state == WALK);

  // A new walk waits until the reads of a stopped walk have drained, so that
  // their data cannot enter its buffer.
  assign start = (state == IDLE) & start_request & !rd_valid & !tag1_valid & !tag2_valid;

  // Walk state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = WALK;
        end
      end
      WALK: begin
        if (!fo_active) begin
          state_next = STOP;
        end else if (push_end) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (!second_beat) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      start_request <= 1'b0;
    end else begin
      state         <= state_next;
      start_request <= (start_request | walk_start) & !start;
    end
  end

  // ==========================================================================
  // Group select
  // ==========================================================================

  logic [GROUPS-1:0] summary;
  logic [GROUPS-1:0] ahead;
  logic [GROUPS-1:0] first_group;
  logic [GROUPS-1:0] pointer_own;
  logic              pointer_in_group;

  // Group summary
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      summary[group] <= |search_bits[group];
    end
  end

  // The pointer's group is held as the mask of groups at or past it, so
  // that the select starts at flops. Its own group is the mask's lowest.
  assign pointer_own      = pointer_ahead & ~{pointer_ahead[GROUPS-2:0], 1'b0};
  assign pointer_in_group = |(summary & pointer_own);

  // First group at or past the pointer
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      ahead[group]       = summary[group] & pointer_ahead[group];
      first_group[group] = ahead[group] & !seen;
      seen               = seen | ahead[group];
    end
  end

  logic [31:0]           first_word;
  logic [31:0]           first_posted;
  logic [GROUP_BITS-1:0] first_index;
  logic [4:0]            first_base;
  logic                  first_pointers;
  logic                  first_reservation;

  // Word of the first group
  always_comb begin
    first_word        = '0;
    first_posted      = '0;
    first_index       = '0;
    first_base        = '0;
    first_pointers    = 1'b0;
    first_reservation = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      first_word   = first_word | ({32{first_group[group]}} & search_bits[group]);
      first_posted = first_posted | ({32{first_group[group]}} & search_posted[group]);
      first_index  = first_index | ({GROUP_BITS{first_group[group]}} & GROUP_BITS'(group));
      if (group < QP_GROUPS) begin
        first_base     = first_base | ({5{first_group[group]}} & 5'(group));
        first_pointers = first_pointers | first_group[group];
      end else if (group < CTX_FIRST) begin
        first_base        = first_base | ({5{first_group[group]}} & 5'(group - QP_GROUPS));
        first_reservation = first_reservation | first_group[group];
      end else begin
        first_base = first_base | ({5{first_group[group]}} & 5'(group - CTX_FIRST));
      end
    end
  end

  logic                  select_valid;
  logic                  select_same;
  logic [31:0]           select_word;
  logic [31:0]           select_posted;
  logic [GROUP_BITS-1:0] select_group;
  logic [4:0]            select_base;
  logic [1:0]            select_kind;

  // These registers load every cycle. The find phase uses the copy taken in
  // the cycle after the pointer moved.
  always_ff @(posedge clk) begin
    select_valid  <= |ahead;
    select_same   <= pointer_in_group;
    select_word   <= first_word;
    select_posted <= first_posted;
    select_group  <= first_index;
    select_base   <= first_base;
    if (first_pointers) begin
      select_kind <= KIND_POINTERS;
    end else if (first_reservation) begin
      select_kind <= KIND_RESERVATION;
    end else begin
      select_kind <= KIND_CONTEXT;
    end
  end

  // ==========================================================================
  // Bit find and read issue
  // ==========================================================================

  logic [31:0] masked_word;
  logic [31:0] first_bit;
  logic [4:0]  found_bit;
  logic        found;
  logic        more;
  logic        found_posted;

  // First pending bit at or past the pointer
  always_comb begin
    logic seen;
    masked_word  = select_word & (select_same ? ~32'd0 << pointer_bit : ~32'd0);
    seen         = 1'b0;
    found_bit    = '0;
    found_posted = 1'b0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      first_bit[bit_index] = masked_word[bit_index] & !seen;
      seen                 = seen | masked_word[bit_index];
      found_bit            = found_bit | ({5{first_bit[bit_index]}} & 5'(bit_index));
      found_posted         = found_posted | (first_bit[bit_index] & select_posted[bit_index]);
    end
    found = |masked_word;
    more  = |(masked_word & ~first_bit);
  end

  assign issue = searching & phase_find & select_valid & found & (held < 2'(DEPTH));

  // Pointer and phase
  logic [GROUPS-1:0] select_from;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      select_from[group] = GROUP_BITS'(group) >= select_group;
    end
  end

  assign search_done_next = !start & (search_done | (searching & phase_find & !select_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_done <= 1'b0;
    end else begin
      search_done <= search_done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_find    <= 1'b0;
      pointer_ahead <= '1;
      pointer_bit   <= '0;
    end else if (start) begin
      phase_find    <= 1'b0;
      pointer_ahead <= '1;
      pointer_bit   <= '0;
    end else if (searching) begin
      phase_find <= !phase_find;
      if (phase_find && select_valid) begin
        if (found && more && issue) begin
          pointer_ahead <= select_from;
          pointer_bit   <= found_bit + 5'd1;
        end else if (!found || issue) begin
          pointer_ahead <= {select_from[GROUPS-2:0], 1'b0};
          pointer_bit   <= '0;
        end
      end
    end
  end

  // Read request and tag pipeline
  logic [1:0] tag1_kind;
  logic [9:0] tag1_index;
  logic       tag1_posted;
  logic [1:0] tag2_kind;
  logic [9:0] tag2_index;
  logic       tag2_posted;
  logic       rd_posted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid   <= 1'b0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      rd_valid   <= issue;
      tag1_valid <= rd_valid;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_kind   <= select_kind;
      rd_index  <= {select_base, found_bit};
      rd_posted <= found_posted;
    end
    tag1_kind   <= rd_kind;
    tag1_index  <= rd_index;
    tag1_posted <= rd_posted;
    tag2_kind   <= tag1_kind;
    tag2_index  <= tag1_index;
    tag2_posted <= tag1_posted;
  end

  // ==========================================================================
  // Record buffer
  // ==========================================================================

  // Entry 0 is the head. Entries shift down on a pop, so the decoders read
  // flops directly.
  localparam int ENTRY_BITS = 512 + 2 + 10 + 1;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0]            incoming;
  logic [1:0]                       write_slot;
  logic [511:0]                     head_data;
  logic [1:0]                       head_kind;
  logic [9:0]                       head_index;
  logic                             head_posted;

  assign incoming   = {tag2_posted, tag2_index, tag2_kind, rd_data};
  assign write_slot = count - 2'(pop);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic [ENTRY_BITS-1:0] stored;
    logic                  entry_clk;
    logic                  take_read;

    assign take_read = fifo_write & (write_slot == 2'(slot));

    mir_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_read | (pop & (slot < DEPTH - 1))),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    if (slot == DEPTH - 1) begin : g_tail
      always_ff @(posedge entry_clk) begin
        stored <= incoming;
      end
    end else begin : g_body
      always_ff @(posedge entry_clk) begin
        if (take_read) begin
          stored <= incoming;
        end else begin
          stored <= entry[slot + 1];
        end
      end
    end

    assign entry[slot] = stored;
  end

  assign {head_posted, head_index, head_kind, head_data} = entry[0];

  // A credit is taken at the read and returned when the last beat leaves the
  // buffer. Three credits cover the read latency at one context every two
  // cycles.
  assign held_next  = (state == STOP && !second_beat) ? '0 : held + 2'(issue) - 2'(pop);
  assign count_next = (state == STOP && !second_beat) ? '0 : count + 2'(fifo_write) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held  <= '0;
      count <= '0;
    end else begin
      held  <= held_next;
      count <= count_next;
    end
  end

  // ==========================================================================
  // Check and correct
  // ==========================================================================

  logic [3:0][119:0] word_data;
  logic [3:0]        word_corrected;
  logic [3:0]        word_uncorrectable;

  for (genvar word = 0; word < 4; word++) begin : g_word
    mir_secded_decode u_decode (
      .word          (head_data[128 * word +: 128]),
      .data          (word_data[word]),
      .corrected     (word_corrected[word]),
      .uncorrectable (word_uncorrectable[word])
    );
  end

  // ==========================================================================
  // Beat assembly
  // ==========================================================================

  logic         head_ready;
  logic         beat_due_next;
  logic         beat_due_q;
  logic         head_single;
  logic         any_corrected;
  logic         any_uncorrectable;
  logic [15:0]  context_header;
  logic [255:0] beat;
  logic         skid_valid;
  logic         skid_first;
  logic         skid_drop;

  assign any_corrected     = |word_corrected;
  assign any_uncorrectable = |word_uncorrectable;
  assign context_header    = {head_index, any_uncorrectable, head_posted, REC_CONTEXT};
  assign head_single       = head_kind == KIND_POINTERS;

  // A started record always finishes, even after fo_active falls. A new
  // record starts only while walking. A first beat or END beat still in the
  // skid register when fo_active falls was never presented, so it is
  // dropped, and with it the rest of its record.
  assign head_ready = (state == WALK) & fo_active & (count != 2'd0);
  assign push_end   = (state == WALK) & fo_active & search_done & (held == 2'd0) & !second_beat & !skid_valid;
  assign push       = beat_due_q & !skid_valid;
  assign pop        = push & (second_beat | (head_ready & head_single));

  assign skid_drop = skid_valid & skid_first & !fo_active;

  assign second_beat_next = skid_drop ? 1'b0 :
                            push      ? !second_beat & head_ready & !head_single : second_beat;

  // A second beat, a record at the head or the END beat is due in the next
  // cycle. No read issues while search_done_next is high, so the END term
  // takes held less pop and not held_next, which waits for the bit search.
  assign beat_due_next = second_beat_next |
                         ((state_next == WALK) & fo_active_next &
                          ((count_next != 2'd0) | (search_done_next & (held == 2'(pop)))));

  // Beat formats
  always_comb begin
    beat = '0;
    if (second_beat || head_ready) begin
      case (head_kind)
        KIND_POINTERS: begin
          beat[3:0]     = REC_QP;
          beat[12:6]    = head_index[6:0];
          beat[255:192] = head_data[63:0];
        end
        KIND_RESERVATION: begin
          beat[3:0]  = REC_RESERVATION;
          beat[11:6] = head_index[5:0];
          if (second_beat) begin
            beat[255:128] = head_data[255:128];
          end else begin
            beat[255:128] = head_data[127:0];
          end
        end
        default: begin
          beat[15:0] = context_header;
          if (second_beat) begin
            beat[255:16] = {word_data[3], word_data[2]};
          end else begin
            beat[255:16] = {word_data[1], word_data[0]};
          end
        end
      endcase
    end
  end

  // Beat state and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat      <= 1'b0;
      beat_due_q       <= 1'b0;
      ev_sec_corrected <= 1'b0;
      ev_ded_error     <= 1'b0;
    end else begin
      second_beat      <= second_beat_next;
      beat_due_q       <= beat_due_next;
      ev_sec_corrected <= push & !second_beat & head_ready & (head_kind == KIND_CONTEXT) & any_corrected;
      ev_ded_error     <= push & !second_beat & head_ready & (head_kind == KIND_CONTEXT) & any_uncorrectable;
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // A skid register lets the port move a beat every cycle while rpl_ready
  // drives only the enables of these registers. Their terms are kept nets,
  // so that synthesis leaves rpl_ready one gate from each enable.
  logic         out_valid;
  logic         out_last;
  logic         out_free;
  (* keep *) logic out_load_idle;
  (* keep *) logic out_load_take;
  (* keep *) logic skid_idle;
  logic         out_clk;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         skid_clk;

  assign out_free      = !out_valid | (rpl_ready & out_enable);
  assign out_load_idle = !out_valid & (skid_valid | beat_due_q);
  assign out_load_take = out_enable & (skid_valid | beat_due_q);
  assign skid_idle     = !(push & out_valid);

  mir_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load_idle | (rpl_ready & out_load_take)),
    .test_enable (test_en),
    .gated_clk   (out_clk)
  );

  mir_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!((rpl_ready & out_enable) | skid_idle)),
    .test_enable (test_en),
    .gated_clk   (skid_clk)
  );

  // Output and skid registers
  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      rpl_data <= skid_data;
    end else begin
      rpl_data <= beat;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= beat;
  end

  // Handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
      skid_first <= 1'b0;
      walk_done  <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid  <= (skid_valid & !skid_drop) | push;
        out_last   <= skid_valid ? skid_last : push_end;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
        skid_last  <= push_end;
        skid_first <= !second_beat;
      end else if (skid_drop) begin
        skid_valid <= 1'b0;
      end
      walk_done <= out_valid & out_last & rpl_ready & out_enable;
    end
  end

  assign rpl_valid = out_valid & out_enable;
  assign rpl_last  = out_last;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_read_return : assert property (@(posedge clk) disable iff (!rst_n)
    rd_data_valid == tag2_valid);

  a_buffer_bound : assert property (@(posedge clk) disable iff (!rst_n)
    count <= held && held <= 2'(DEPTH));

  a_second_beat : assert property (@(posedge clk) disable iff (!rst_n)
    !second_beat || (count != 2'd0 && head_kind != KIND_POINTERS));

  a_start_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !(walk_start && state == WALK));

endmodule
