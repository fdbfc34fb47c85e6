// ============================================================================
// shavano_mir.sv : failover state mirror engine, top level
// ============================================================================

`include "mir_defines.svh"

// The top takes the level's name instead of a wrapper level, so that every
// instance path is the same at both sizes for the layout scripts. The name
// is written out for each level, because the mutant check finds the top's
// file by its literal declaration.
`ifdef MIR_LEVEL_1K
module shavano_mir_1k
`else
module shavano_mir
`endif
  import mir_pkg::*;
#(
  parameter int CTX_ENTRIES = `MIR_CTX_ENTRIES
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // capture
  input  logic         cap_valid,
  output logic         cap_ready,
  input  logic [255:0] cap_data,

  // replay output
  output logic         rpl_valid,
  input  logic         rpl_ready,
  output logic [255:0] rpl_data,
  output logic         rpl_last,

  // filter query
  input  logic         flt_req_valid,
  output logic         flt_req_ready,
  input  logic [6:0]   flt_req_qid,
  input  logic [15:0]  flt_req_cid,
  output logic         flt_rsp_valid,
  output logic         flt_rsp_dup,

  // link transmit
  output logic         ltx_valid,
  input  logic         ltx_ready,
  output logic [127:0] ltx_flit,
  output logic         ltx_ack_valid,
  output logic         ltx_ack_nak,
  output logic [9:0]   ltx_ack_seq,
  output logic         ltx_ack_par,

  // link receive
  input  logic         lrx_valid,
  input  logic [127:0] lrx_flit,
  input  logic         lrx_ack_valid,
  input  logic         lrx_ack_nak,
  input  logic [9:0]   lrx_ack_seq,
  input  logic         lrx_ack_par,
  input  logic         lrx_link_up,

  // peer fail
  input  logic         peer_fail,

  // register ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic core_out_enable;
  logic ring_rst_sync_n;
  logic ring_out_enable;

  mir_reset_sync u_core_rst (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .rst_out_n  (core_rst_sync_n),
    .out_enable (core_out_enable)
  );

  mir_reset_sync u_ring_rst (
    .clk        (ring_clk),
    .rst_in_n   (ring_rst_n),
    .rst_out_n  (ring_rst_sync_n),
    .out_enable (ring_out_enable)
  );

  // Chains are stitched after placement; the ports stand here so that the
  // abstract and the RTL agree.
  assign scan_out = '0;

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // capture to sender
  logic         upd_valid;
  logic         upd_ready;
  logic [3:0]   upd_kind;
  logic [511:0] upd_data;

  // capture to receiver, local retire in failover
  logic         loc_retire_valid;
  logic         loc_retire_ready;
  logic [9:0]   loc_retire_index;
  logic [6:0]   loc_retire_qid;
  logic [15:0]  loc_retire_cid;

  // receiver to sender, link state
  logic         link_up;
  logic         peer_sync_reset;
  logic         sync_reply_valid;
  logic [9:0]   sync_reply_seq;
  logic [3:0]   sync_reply_id;
  logic         sync_ack_valid;
  logic [9:0]   sync_ack_seq;
  logic [3:0]   sync_ack_id;
  logic         tx_synced;
  logic         rx_synced;

  // failover
  logic         fo_active_next;
  logic         fo_hold_queries;
  logic         fo_end;
  logic [2:0]   fo_state;
  logic         walk_start;
  logic         walk_done;
  logic         flt_queue_empty;

  // receiver to mirror
  logic         ctx_wr_valid;
  logic [9:0]   ctx_wr_index;
  logic [511:0] ctx_wr_data;
  logic         qp_wr_valid;
  logic [6:0]   qp_wr_qid;
  logic [63:0]  qp_wr_data;
  logic         rsv_wr_valid;
  logic [5:0]   rsv_wr_index;
  logic [255:0] rsv_wr_data;
  logic         ctx_post_valid;
  logic         ctx_confirm_valid;
  logic         ctx_retire_valid;
  logic [9:0]   ctx_mark_index;
  logic         mirror_clear;

  // receiver to filter
  logic         flt_upd_valid;
  logic         flt_upd_remove;
  logic [6:0]   flt_upd_qid;
  logic [15:0]  flt_upd_cid;
  logic [9:0]   flt_upd_tag;
  logic [9:0]   epoch;

  // walker and mirror
  logic                   rd_valid;
  logic [1:0]             rd_kind;
  logic [9:0]             rd_index;
  logic                   rd_data_valid;
  logic [511:0]           rd_data;
  logic [CTX_ENTRIES-1:0] ctx_pending;
  logic [CTX_ENTRIES-1:0] ctx_posted;
  logic [127:0]           qp_written;
  logic [63:0]            rsv_written;

  // registers
  logic [15:0]  cfg_retx_timeout;
  logic [15:0]  cfg_drain_time;
  logic         cfg_failover_end;
  logic         cfg_err_arm;
  logic         cfg_err_double;
  logic [8:0]   cfg_err_pos_a;
  logic [8:0]   cfg_err_pos_b;
  logic         err_inject_done;
  logic [EVENTS-1:0] events;

  // ==========================================================================
  // Units
  // ==========================================================================

  mir_capture #(
    .CTX_ENTRIES (CTX_ENTRIES)
  ) u_capture (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .out_enable       (core_out_enable),
    .test_en          (scan_en),
    .cap_valid        (cap_valid),
    .cap_ready        (cap_ready),
    .cap_data         (cap_data),
    .fo_active_next   (fo_active_next),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_kind         (upd_kind),
    .upd_data         (upd_data),
    .loc_retire_valid (loc_retire_valid),
    .loc_retire_ready (loc_retire_ready),
    .loc_retire_index (loc_retire_index),
    .loc_retire_qid   (loc_retire_qid),
    .loc_retire_cid   (loc_retire_cid),
    .ev_update_error  (events[EV_UPDATE_ERROR])
  );

  mir_sender u_sender (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .out_enable       (core_out_enable),
    .test_en          (scan_en),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_kind         (upd_kind),
    .upd_data         (upd_data),
    .ltx_valid        (ltx_valid),
    .ltx_ready        (ltx_ready),
    .ltx_flit         (ltx_flit),
    .lrx_ack_valid    (lrx_ack_valid),
    .lrx_ack_nak      (lrx_ack_nak),
    .lrx_ack_seq      (lrx_ack_seq),
    .lrx_ack_par      (lrx_ack_par),
    .link_up          (link_up),
    .fo_active_next   (fo_active_next),
    .fo_end           (fo_end),
    .peer_sync_reset  (peer_sync_reset),
    .sync_reply_valid (sync_reply_valid),
    .sync_reply_seq   (sync_reply_seq),
    .sync_reply_id    (sync_reply_id),
    .sync_ack_valid   (sync_ack_valid),
    .sync_ack_seq     (sync_ack_seq),
    .sync_ack_id      (sync_ack_id),
    .cfg_retx_timeout (cfg_retx_timeout),
    .tx_synced        (tx_synced),
    .ev_flit_sent     (events[EV_FLIT_SENT]),
    .ev_nak_received  (events[EV_NAK_RECEIVED]),
    .ev_timeout       (events[EV_TIMEOUT]),
    .ev_ack_parity    (events[EV_ACK_PARITY]),
    .ev_sync_done     (events[EV_SYNC_DONE])
  );

  mir_receiver #(
    .CTX_ENTRIES (CTX_ENTRIES)
  ) u_receiver (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .out_enable        (core_out_enable),
    .test_en           (scan_en),
    .lrx_valid         (lrx_valid),
    .lrx_flit          (lrx_flit),
    .lrx_link_up       (lrx_link_up),
    .ltx_ack_valid     (ltx_ack_valid),
    .ltx_ack_nak       (ltx_ack_nak),
    .ltx_ack_seq       (ltx_ack_seq),
    .ltx_ack_par       (ltx_ack_par),
    .peer_fail         (peer_fail),
    .link_up           (link_up),
    .peer_sync_reset   (peer_sync_reset),
    .sync_reply_valid  (sync_reply_valid),
    .sync_reply_seq    (sync_reply_seq),
    .sync_reply_id     (sync_reply_id),
    .sync_ack_valid    (sync_ack_valid),
    .sync_ack_seq      (sync_ack_seq),
    .sync_ack_id       (sync_ack_id),
    .rx_synced         (rx_synced),
    .loc_retire_valid  (loc_retire_valid),
    .loc_retire_ready  (loc_retire_ready),
    .loc_retire_index  (loc_retire_index),
    .loc_retire_qid    (loc_retire_qid),
    .loc_retire_cid    (loc_retire_cid),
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
    .flt_upd_valid     (flt_upd_valid),
    .flt_upd_remove    (flt_upd_remove),
    .flt_upd_qid       (flt_upd_qid),
    .flt_upd_cid       (flt_upd_cid),
    .flt_upd_tag       (flt_upd_tag),
    .epoch             (epoch),
    .fo_active_next    (fo_active_next),
    .fo_hold_queries   (fo_hold_queries),
    .fo_end            (fo_end),
    .fo_state          (fo_state),
    .walk_start        (walk_start),
    .walk_done         (walk_done),
    .flt_queue_empty   (flt_queue_empty),
    .cfg_failover_end  (cfg_failover_end),
    .cfg_drain_time    (cfg_drain_time),
    .cfg_err_arm       (cfg_err_arm),
    .cfg_err_double    (cfg_err_double),
    .cfg_err_pos_a     (cfg_err_pos_a),
    .cfg_err_pos_b     (cfg_err_pos_b),
    .err_inject_done   (err_inject_done),
    .ev_flit_accepted  (events[EV_FLIT_ACCEPTED]),
    .ev_crc_error      (events[EV_CRC_ERROR]),
    .ev_seq_drop       (events[EV_SEQ_DROP]),
    .ev_nak_sent       (events[EV_NAK_SENT]),
    .ev_protocol_error (events[EV_PROTOCOL_ERROR])
  );

  mir_mirror #(
    .CTX_ENTRIES (CTX_ENTRIES)
  ) u_mirror (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_en           (scan_en),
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
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .out_enable       (core_out_enable),
    .test_en          (scan_en),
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
    .ev_sec_corrected (events[EV_SEC_CORRECTED]),
    .ev_ded_error     (events[EV_DED_ERROR])
  );

  mir_filter u_filter (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .out_enable         (core_out_enable),
    .test_en            (scan_en),
    .flt_req_valid      (flt_req_valid),
    .flt_req_ready      (flt_req_ready),
    .flt_req_qid        (flt_req_qid),
    .flt_req_cid        (flt_req_cid),
    .flt_rsp_valid      (flt_rsp_valid),
    .flt_rsp_dup        (flt_rsp_dup),
    .flt_upd_valid      (flt_upd_valid),
    .flt_upd_remove     (flt_upd_remove),
    .flt_upd_qid        (flt_upd_qid),
    .flt_upd_cid        (flt_upd_cid),
    .flt_upd_tag        (flt_upd_tag),
    .epoch              (epoch),
    .fo_hold_queries    (fo_hold_queries),
    .log_clear          (mirror_clear),
    .flt_queue_empty    (flt_queue_empty),
    .ev_filter_overflow (events[EV_FILTER_OVERFLOW]),
    .ev_filter_dup      (events[EV_FILTER_DUP]),
    .ev_relocation      (events[EV_RELOCATION])
  );

  mir_regs #(
    .CTX_ENTRIES (CTX_ENTRIES)
  ) u_regs (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .ring_out_enable  (ring_out_enable),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .test_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .cfg_retx_timeout (cfg_retx_timeout),
    .cfg_drain_time   (cfg_drain_time),
    .cfg_failover_end (cfg_failover_end),
    .cfg_err_arm      (cfg_err_arm),
    .cfg_err_double   (cfg_err_double),
    .cfg_err_pos_a    (cfg_err_pos_a),
    .cfg_err_pos_b    (cfg_err_pos_b),
    .err_inject_done  (err_inject_done),
    .tx_synced        (tx_synced),
    .rx_synced        (rx_synced),
    .link_up          (link_up),
    .fo_state         (fo_state),
    .epoch            (epoch),
    .events           (events)
  );

endmodule
