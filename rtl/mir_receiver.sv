// ============================================================================
// mir_receiver.sv : flit check, acknowledge, SYNC, drain and update assembly
// ============================================================================

module mir_receiver
  import mir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_enable,
  input  logic         test_en,

  input  logic         lrx_valid,
  input  logic [127:0] lrx_flit,
  input  logic         lrx_link_up,

  output logic         ltx_ack_valid,
  output logic         ltx_ack_nak,
  output logic [9:0]   ltx_ack_seq,
  output logic         ltx_ack_par,

  input  logic         peer_fail,

  output logic         link_up,
  output logic         peer_sync_reset,
  output logic         sync_reply_valid,
  output logic [9:0]   sync_reply_seq,
  output logic [3:0]   sync_reply_id,
  output logic         sync_ack_valid,
  output logic [9:0]   sync_ack_seq,
  output logic [3:0]   sync_ack_id,
  output logic         rx_synced,

  input  logic         loc_retire_valid,
  output logic         loc_retire_ready,
  input  logic [9:0]   loc_retire_index,
  input  logic [6:0]   loc_retire_qid,
  input  logic [15:0]  loc_retire_cid,

  output logic         ctx_wr_valid,
  output logic [9:0]   ctx_wr_index,
  output logic [511:0] ctx_wr_data,
  output logic         qp_wr_valid,
  output logic [6:0]   qp_wr_qid,
  output logic [63:0]  qp_wr_data,
  output logic         rsv_wr_valid,
  output logic [5:0]   rsv_wr_index,
  output logic [255:0] rsv_wr_data,
  output logic         ctx_post_valid,
  output logic         ctx_confirm_valid,
  output logic         ctx_retire_valid,
  output logic [9:0]   ctx_mark_index,
  output logic         mirror_clear,

  output logic         flt_upd_valid,
  output logic         flt_upd_remove,
  output logic [6:0]   flt_upd_qid,
  output logic [15:0]  flt_upd_cid,
  output logic [9:0]   flt_upd_tag,
  output logic [9:0]   epoch,

  output logic         fo_active,
  output logic         fo_hold_queries,
  output logic         fo_end,
  output logic [2:0]   fo_state,
  output logic         walk_start,
  input  logic         walk_done,
  input  logic         flt_queue_empty,

  input  logic         cfg_failover_end,
  input  logic [15:0]  cfg_drain_time,
  input  logic         cfg_err_arm,
  input  logic         cfg_err_double,
  input  logic [8:0]   cfg_err_pos_a,
  input  logic [8:0]   cfg_err_pos_b,
  output logic         err_inject_done,

  output logic         ev_flit_accepted,
  output logic         ev_crc_error,
  output logic         ev_seq_drop,
  output logic         ev_nak_sent,
  output logic         ev_protocol_error
);

endmodule
