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
  output logic         flt_queue_empty,

  output logic         ev_filter_overflow,
  output logic         ev_filter_dup,
  output logic         ev_relocation
);

endmodule
