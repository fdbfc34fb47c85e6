// ============================================================================
// mir_regs.sv : register ring node and core registers
// ============================================================================

module mir_regs
  import mir_pkg::*;
#(
  parameter int CTX_ENTRIES = CTX_ENTRIES_DEFAULT
) (
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              ring_out_enable,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              test_en,

  input  logic              ring_in_valid,
  input  logic [15:0]       ring_in_data,
  output logic              ring_out_valid,
  output logic [15:0]       ring_out_data,

  output logic [15:0]       cfg_retx_timeout,
  output logic [15:0]       cfg_drain_time,
  output logic              cfg_failover_end,
  output logic              cfg_err_arm,
  output logic              cfg_err_double,
  output logic [8:0]        cfg_err_pos_a,
  output logic [8:0]        cfg_err_pos_b,
  input  logic              err_inject_done,

  input  logic              tx_synced,
  input  logic              rx_synced,
  input  logic              link_up,
  input  logic [2:0]        fo_state,
  input  logic [9:0]        epoch,
  input  logic [EVENTS-1:0] events
);

  // access held by the ring node
  logic        access_request;
  logic [7:0]  access_address;
  logic        access_write;
  logic [31:0] access_data;

  // answer held by the core
  logic        reply_ack;
  logic [1:0]  reply_status;
  logic [31:0] reply_data;

  mir_regs_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_out_enable (ring_out_enable),
    .test_en         (test_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .access_request  (access_request),
    .access_address  (access_address),
    .access_write    (access_write),
    .access_data     (access_data),
    .core_rst_n      (core_rst_n),
    .reply_ack       (reply_ack),
    .reply_status    (reply_status),
    .reply_data      (reply_data)
  );

  mir_regs_core #(
    .CTX_ENTRIES (CTX_ENTRIES)
  ) u_core (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_en          (test_en),
    .access_request   (access_request),
    .access_address   (access_address),
    .access_write     (access_write),
    .access_data      (access_data),
    .reply_ack        (reply_ack),
    .reply_status     (reply_status),
    .reply_data       (reply_data),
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
