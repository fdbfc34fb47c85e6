// ============================================================================
// mirror_walker.sv : mirror and walker joined as in shavano_mir
// ============================================================================

module mir_mirror_walker
  import mir_pkg::*;
#(
  parameter int CTX_ENTRIES = CTX_ENTRIES_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_enable,
  input  logic         test_en,

  input  logic         ctx_wr_valid,
  input  logic [9:0]   ctx_wr_index,
  input  logic [511:0] ctx_wr_data,
  input  logic         qp_wr_valid,
  input  logic [6:0]   qp_wr_qid,
  input  logic [63:0]  qp_wr_data,
  input  logic         rsv_wr_valid,
  input  logic [5:0]   rsv_wr_index,
  input  logic [255:0] rsv_wr_data,
  input  logic         ctx_post_valid,
  input  logic         ctx_confirm_valid,
  input  logic         ctx_retire_valid,
  input  logic [9:0]   ctx_mark_index,
  input  logic         mirror_clear,

  input  logic         walk_start,
  output logic         walk_done,
  input  logic         fo_active_next,

  output logic         rpl_valid,
  input  logic         rpl_ready,
  output logic [255:0] rpl_data,
  output logic         rpl_last,

  output logic         ev_sec_corrected,
  output logic         ev_ded_error
);

  logic                   rd_valid;
  logic [1:0]             rd_kind;
  logic [9:0]             rd_index;
  logic                   rd_data_valid;
  logic [511:0]           rd_data;
  logic [CTX_ENTRIES-1:0] ctx_pending;
  logic [CTX_ENTRIES-1:0] ctx_posted;
  logic [127:0]           qp_written;
  logic [63:0]            rsv_written;

  mir_mirror #(
    .CTX_ENTRIES (CTX_ENTRIES)
  ) u_mirror (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .ctx_wr_valid      (ctx_wr_valid),
    .ctx_wr_index      (ctx_wr_index),
    .ctx_wr_data       (ctx_wr_data),
    .qp_wr_valid       (qp_wr_valid),
    .qp_wr_qid         (qp_wr_qid),
    .qp_wr_data        (qp_wr_data),
    .rsv_wr_valid      (rsv_wr_valid),
    .rsv_wr_index      (rsv_wr_index),
    .rsv_wr_data       (rsv_wr_data),
    .ctx_post_valid    (ctx_post_valid),
    .ctx_confirm_valid (ctx_confirm_valid),
    .ctx_retire_valid  (ctx_retire_valid),
    .ctx_mark_index    (ctx_mark_index),
    .mirror_clear      (mirror_clear),
    .rd_valid          (rd_valid),
    .rd_kind           (rd_kind),
    .rd_index          (rd_index),
    .rd_data_valid     (rd_data_valid),
    .rd_data           (rd_data),
    .ctx_pending       (ctx_pending),
    .ctx_posted        (ctx_posted),
    .qp_written        (qp_written),
    .rsv_written       (rsv_written)
  );

  mir_walker #(
    .CTX_ENTRIES (CTX_ENTRIES)
  ) u_walker (
    .clk              (clk),
    .rst_n            (rst_n),
    .out_enable       (out_enable),
    .test_en          (test_en),
    .walk_start       (walk_start),
    .walk_done        (walk_done),
    .fo_active_next   (fo_active_next),
    .ctx_pending      (ctx_pending),
    .ctx_posted       (ctx_posted),
    .qp_written       (qp_written),
    .rsv_written      (rsv_written),
    .rd_valid         (rd_valid),
    .rd_kind          (rd_kind),
    .rd_index         (rd_index),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .rpl_valid        (rpl_valid),
    .rpl_ready        (rpl_ready),
    .rpl_data         (rpl_data),
    .rpl_last         (rpl_last),
    .ev_sec_corrected (ev_sec_corrected),
    .ev_ded_error     (ev_ded_error)
  );

  // ==========================================================================
  // Receiver duty
  // ==========================================================================

  // A walk starts only in FO_WAIT_FILTER, and failover returns to FO_NORMAL
  // only through FAILOVER_END, whose clear follows, or a core reset. Only
  // the RTL's copy of this block keeps the assumption.
  logic walk_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || mirror_clear) begin
      walk_seen <= 1'b0;
    end else if (walk_start) begin
      walk_seen <= 1'b1;
    end
  end

  m_one_walk : assume property (@(posedge clk) disable iff (!rst_n)
    !(walk_start && walk_seen));

  // Scan enable opens every clock gate, and the written bits then take
  // bus_index without a write, so functional cycles keep it low.
  m_functional : assume property (@(posedge clk) !test_en);

endmodule
