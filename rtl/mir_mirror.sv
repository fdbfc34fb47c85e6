// ============================================================================
// mir_mirror.sv : context banks, pointer and reservation mirrors, bitmaps
// ============================================================================

module mir_mirror
  import mir_pkg::*;
#(
  parameter int CTX_ENTRIES = 768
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

endmodule
