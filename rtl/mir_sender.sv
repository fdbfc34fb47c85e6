// ============================================================================
// mir_sender.sv : flit packer, replay buffer and go-back-N
// ============================================================================

module mir_sender
  import mir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_enable,
  input  logic         test_en,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [3:0]   upd_kind,
  input  logic [511:0] upd_data,

  output logic         ltx_valid,
  input  logic         ltx_ready,
  output logic [127:0] ltx_flit,

  input  logic         lrx_ack_valid,
  input  logic         lrx_ack_nak,
  input  logic [9:0]   lrx_ack_seq,
  input  logic         lrx_ack_par,

  input  logic         link_up,
  input  logic         fo_active,
  input  logic         fo_end,
  input  logic         peer_sync_reset,
  input  logic         sync_reply_valid,
  input  logic [9:0]   sync_reply_seq,
  input  logic [3:0]   sync_reply_id,
  input  logic         sync_ack_valid,
  input  logic [9:0]   sync_ack_seq,
  input  logic [3:0]   sync_ack_id,

  input  logic [15:0]  cfg_retx_timeout,
  output logic         tx_synced,

  output logic         ev_flit_sent,
  output logic         ev_nak_received,
  output logic         ev_timeout,
  output logic         ev_ack_parity,
  output logic         ev_sync_done
);

endmodule
