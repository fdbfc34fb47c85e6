// ============================================================================
// mir_walker.sv : failover replay walker
// ============================================================================

module mir_walker
  import mir_pkg::*;
#(
  parameter int CTX_ENTRIES = 768
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   out_enable,
  input  logic                   test_en,

  input  logic                   walk_start,
  output logic                   walk_done,
  input  logic                   fo_active,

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

endmodule
