// ============================================================================
// mir_capture.sv : capture FIFO and update decode
// ============================================================================

module mir_capture
  import mir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_enable,
  input  logic         test_en,

  input  logic         cap_valid,
  output logic         cap_ready,
  input  logic [255:0] cap_data,

  input  logic         fo_active,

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

endmodule
