// ============================================================================
// mir_regs.sv : register ring node and core registers
// ============================================================================

module mir_regs
  import mir_pkg::*;
(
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

endmodule
