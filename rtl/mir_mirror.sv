// ============================================================================
// mir_mirror.sv : context banks, pointer and reservation mirrors, bitmaps
// ============================================================================

module mir_mirror
  import mir_pkg::*;
#(
  parameter int CTX_ENTRIES = CTX_ENTRIES_DEFAULT
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,

  input  logic                   ctx_wr_valid,
  input  logic [9:0]             ctx_wr_index,
  input  logic [511:0]           ctx_wr_data,
  input  logic                   qp_wr_valid,
  input  logic [6:0]             qp_wr_qid,
  input  logic [63:0]            qp_wr_data,
  input  logic                   rsv_wr_valid,
  input  logic [5:0]             rsv_wr_index,
  input  logic [255:0]           rsv_wr_data,
  input  logic                   ctx_post_valid,
  input  logic                   ctx_confirm_valid,
  input  logic                   ctx_retire_valid,
  input  logic [9:0]             ctx_mark_index,
  input  logic                   mirror_clear,

  input  logic                   rd_valid,
  input  logic [1:0]             rd_kind,
  input  logic [9:0]             rd_index,
  output logic                   rd_data_valid,
  output logic [511:0]           rd_data,

  output logic [CTX_ENTRIES-1:0] ctx_pending,
  output logic [CTX_ENTRIES-1:0] ctx_posted,
  output logic [127:0]           qp_written,
  output logic [63:0]            rsv_written
);

  localparam int GROUPS = CTX_ENTRIES / 256;
  localparam int SLICES = CTX_ENTRIES / 32;

  localparam logic [1:0] KIND_CONTEXT     = 2'd0;
  localparam logic [1:0] KIND_POINTERS    = 2'd1;
  localparam logic [1:0] KIND_RESERVATION = 2'd2;

  // ==========================================================================
  // Write bus register
  // ==========================================================================

  logic         bus_ctx_write;
  logic         bus_qp_write;
  logic         bus_rsv_write;
  logic         bus_post;
  logic         bus_confirm;
  logic         bus_retire;
  logic         bus_clear;
  logic [9:0]   bus_index;
  logic [511:0] bus_data;
  logic         bus_clk;

  // Write command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_ctx_write <= 1'b0;
      bus_qp_write  <= 1'b0;
      bus_rsv_write <= 1'b0;
      bus_post      <= 1'b0;
      bus_confirm   <= 1'b0;
      bus_retire    <= 1'b0;
      bus_clear     <= 1'b0;
    end else begin
      bus_ctx_write <= ctx_wr_valid;
      bus_qp_write  <= qp_wr_valid;
      bus_rsv_write <= rsv_wr_valid;
      bus_post      <= ctx_post_valid;
      bus_confirm   <= ctx_confirm_valid;
      bus_retire    <= ctx_retire_valid;
      bus_clear     <= mirror_clear;
    end
  end

  // Bus index
  always_ff @(posedge clk) begin
    if (ctx_wr_valid) begin
      bus_index <= ctx_wr_index;
    end else if (qp_wr_valid) begin
      bus_index <= {3'd0, qp_wr_qid};
    end else if (rsv_wr_valid) begin
      bus_index <= {4'd0, rsv_wr_index};
    end else begin
      bus_index <= ctx_mark_index;
    end
  end

  mir_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (ctx_wr_valid | qp_wr_valid | rsv_wr_valid),
    .test_enable (test_en),
    .gated_clk   (bus_clk)
  );

  // Records share the low lanes of the bus with the context words
  always_ff @(posedge bus_clk) begin
    bus_data[511:256] <= ctx_wr_data[511:256];
    if (rsv_wr_valid) begin
      bus_data[255:64] <= rsv_wr_data[255:64];
    end else begin
      bus_data[255:64] <= ctx_wr_data[255:64];
    end
    if (qp_wr_valid) begin
      bus_data[63:0] <= qp_wr_data;
    end else if (rsv_wr_valid) begin
      bus_data[63:0] <= rsv_wr_data[63:0];
    end else begin
      bus_data[63:0] <= ctx_wr_data[63:0];
    end
  end

  // ==========================================================================
  // Context bitmaps
  // ==========================================================================

  // Pending is kept in place of separate valid and confirmed flags. A write
  // sets it and a confirm or retire clears it, which keeps it equal to valid
  // and not confirmed with both outputs straight from flops.
  logic context_mark;

  assign context_mark = bus_ctx_write | bus_post | bus_confirm | bus_retire;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [31:0] pending;
    logic [31:0] posted;
    logic        slice_clk;

    mir_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | bus_clear | (context_mark & (bus_index[9:5] == 5'(slice)))),
      .test_enable (test_en),
      .gated_clk   (slice_clk)
    );

    // The gate selects the slice, so each bit decodes only the low index.
    always_ff @(posedge slice_clk) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (!rst_n || bus_clear) begin
          pending[bit_index] <= 1'b0;
          posted[bit_index]  <= 1'b0;
        end else if (bus_index[4:0] == 5'(bit_index)) begin
          if (bus_ctx_write) begin
            pending[bit_index] <= 1'b1;
            posted[bit_index]  <= 1'b0;
          end
          if (bus_post) begin
            posted[bit_index] <= 1'b1;
          end
          if (bus_confirm) begin
            pending[bit_index] <= 1'b0;
          end
          if (bus_retire) begin
            pending[bit_index] <= 1'b0;
            posted[bit_index]  <= 1'b0;
          end
        end
      end
    end

    assign ctx_pending[32 * slice +: 32] = pending;
    assign ctx_posted[32 * slice +: 32]  = posted;
  end

  // ==========================================================================
  // Record bitmaps
  // ==========================================================================

  logic qp_written_clk;
  logic rsv_written_clk;

  mir_clock_gate u_qp_written_gate (
    .clk         (clk),
    .enable      (!rst_n | bus_clear | bus_qp_write),
    .test_enable (test_en),
    .gated_clk   (qp_written_clk)
  );

  always_ff @(posedge qp_written_clk) begin
    for (int queue = 0; queue < 128; queue++) begin
      if (!rst_n || bus_clear) begin
        qp_written[queue] <= 1'b0;
      end else if (bus_index[6:0] == 7'(queue)) begin
        qp_written[queue] <= 1'b1;
      end
    end
  end

  mir_clock_gate u_rsv_written_gate (
    .clk         (clk),
    .enable      (!rst_n | bus_clear | bus_rsv_write),
    .test_enable (test_en),
    .gated_clk   (rsv_written_clk)
  );

  always_ff @(posedge rsv_written_clk) begin
    for (int reservation = 0; reservation < 64; reservation++) begin
      if (!rst_n || bus_clear) begin
        rsv_written[reservation] <= 1'b0;
      end else if (bus_index[5:0] == 6'(reservation)) begin
        rsv_written[reservation] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read request
  // ==========================================================================

  logic [GROUPS-1:0] group_read;
  logic [GROUPS-1:0] group_write;
  logic              qp_read;
  logic              rsv_read;

  // Bank select
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_read[group]  = rd_valid & (rd_kind == KIND_CONTEXT) & (rd_index[9:8] == 2'(group));
      group_write[group] = bus_ctx_write & (bus_index[9:8] == 2'(group));
    end
  end

  assign qp_read  = rd_valid & (rd_kind == KIND_POINTERS);
  assign rsv_read = rd_valid & (rd_kind == KIND_RESERVATION);

  // Read pipeline, two cycles
  logic [GROUPS-1:0] group_read_q;
  logic              qp_read_q;
  logic              rsv_read_q;
  logic              rd_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_read_q  <= '0;
      qp_read_q     <= 1'b0;
      rsv_read_q    <= 1'b0;
      rd_valid_q    <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      group_read_q  <= group_read;
      qp_read_q     <= qp_read;
      rsv_read_q    <= rsv_read;
      rd_valid_q    <= rd_valid;
      rd_data_valid <= rd_valid_q;
    end
  end

  // ==========================================================================
  // Context banks
  // ==========================================================================

  // Every read register loads on each read and holds zero unless its own
  // bank was read, so the merge toward the walker is a plain OR. A select
  // after these registers would fan out along each bank row in the same
  // cycle as the long wires to the walker.
  logic [GROUPS-1:0][511:0] group_data;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    for (genvar word = 0; word < 4; word++) begin : g_word
      logic [127:0] bank_rdata;
      logic [127:0] word_data;
      logic         word_clk;

      mir_sram_256x128 u_bank (
        .clk   (clk),
        .ce    (group_read[group] | group_write[group]),
        .we    (group_write[group]),
        .addr  (bus_ctx_write ? bus_index[7:0] : rd_index[7:0]),
        .wdata (bus_data[128 * word +: 128]),
        .rdata (bank_rdata)
      );

      mir_clock_gate u_gate (
        .clk         (clk),
        .enable      (rd_valid_q),
        .test_enable (test_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_data <= group_read_q[group] ? bank_rdata : '0;
      end

      assign group_data[group][128 * word +: 128] = word_data;
    end
  end

  // ==========================================================================
  // Pointer and reservation banks
  // ==========================================================================

  logic [63:0]  qp_rdata;
  logic [63:0]  qp_data;
  logic         qp_clk;
  logic [255:0] rsv_rdata;
  logic [255:0] rsv_data;
  logic         rsv_clk;

  mir_sram_128x64 u_qp_bank (
    .clk   (clk),
    .ce    (qp_read | bus_qp_write),
    .we    (bus_qp_write),
    .addr  (bus_qp_write ? bus_index[6:0] : rd_index[6:0]),
    .wdata (bus_data[63:0]),
    .rdata (qp_rdata)
  );

  mir_clock_gate u_qp_gate (
    .clk         (clk),
    .enable      (rd_valid_q),
    .test_enable (test_en),
    .gated_clk   (qp_clk)
  );

  always_ff @(posedge qp_clk) begin
    qp_data <= qp_read_q ? qp_rdata : '0;
  end

  mir_sram_64x256 u_rsv_bank (
    .clk   (clk),
    .ce    (rsv_read | bus_rsv_write),
    .we    (bus_rsv_write),
    .addr  (bus_rsv_write ? bus_index[5:0] : rd_index[5:0]),
    .wdata (bus_data[255:0]),
    .rdata (rsv_rdata)
  );

  mir_clock_gate u_rsv_gate (
    .clk         (clk),
    .enable      (rd_valid_q),
    .test_enable (test_en),
    .gated_clk   (rsv_clk)
  );

  always_ff @(posedge rsv_clk) begin
    rsv_data <= rsv_read_q ? rsv_rdata : '0;
  end

  // ==========================================================================
  // Read data merge
  // ==========================================================================

  always_comb begin
    rd_data = {448'd0, qp_data} | {256'd0, rsv_data};
    for (int group = 0; group < GROUPS; group++) begin
      rd_data = rd_data | group_data[group];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_one_pulse : assert property (@(posedge clk) disable iff (!rst_n)
    {2'd0, ctx_wr_valid} + {2'd0, qp_wr_valid} + {2'd0, rsv_wr_valid} + {2'd0, ctx_post_valid}
      + {2'd0, ctx_confirm_valid} + {2'd0, ctx_retire_valid} + {2'd0, mirror_clear} <= 3'd1);

  a_write_index : assert property (@(posedge clk) disable iff (!rst_n)
    !ctx_wr_valid || 32'(ctx_wr_index) < CTX_ENTRIES);

  a_mark_index : assert property (@(posedge clk) disable iff (!rst_n)
    !(ctx_post_valid || ctx_confirm_valid || ctx_retire_valid) || 32'(ctx_mark_index) < CTX_ENTRIES);

  a_read_request : assert property (@(posedge clk) disable iff (!rst_n)
    !rd_valid
      || (rd_kind == KIND_CONTEXT && 32'(rd_index) < CTX_ENTRIES)
      || (rd_kind == KIND_POINTERS && rd_index < 10'd128)
      || (rd_kind == KIND_RESERVATION && rd_index < 10'd64));

  a_read_meets_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(rd_valid && (bus_ctx_write || bus_qp_write || bus_rsv_write)));

endmodule
