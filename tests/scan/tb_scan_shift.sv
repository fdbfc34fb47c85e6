// ============================================================================
// tb_scan_shift.sv : random shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

// The netlist's top, which scan_sim defines
`ifndef SCAN_TOP
`define SCAN_TOP shavano_mir
`endif

module tb_scan_shift;

  localparam int  CHAINS    = 17;
  localparam real PERIOD_NS = 10.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          core_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;

  logic          cap_valid = 1'b0;
  logic          cap_ready;
  logic [255:0]  cap_data = '0;
  logic          rpl_valid;
  logic          rpl_ready = 1'b0;
  logic [255:0]  rpl_data;
  logic          rpl_last;
  logic          flt_req_valid = 1'b0;
  logic          flt_req_ready;
  logic [6:0]    flt_req_qid = '0;
  logic [15:0]   flt_req_cid = '0;
  logic          flt_rsp_valid;
  logic          flt_rsp_dup;

  logic          ltx_valid;
  logic          ltx_ready = 1'b0;
  logic [127:0]  ltx_flit;
  logic          ltx_ack_valid;
  logic          ltx_ack_nak;
  logic [9:0]    ltx_ack_seq;
  logic          ltx_ack_par;
  logic          lrx_valid = 1'b0;
  logic [127:0]  lrx_flit = '0;
  logic          lrx_ack_valid = 1'b0;
  logic          lrx_ack_nak = 1'b0;
  logic [9:0]    lrx_ack_seq = '0;
  logic          lrx_ack_par = 1'b0;
  logic          lrx_link_up = 1'b0;
  logic          peer_fail = 1'b0;

  logic          ring_in_valid = 1'b0;
  logic [15:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;

  logic          scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_TOP u_dut (.*);

  // ==========================================================================
  // Shift clocks
  // ==========================================================================

  // Both clocks run together in shift mode, and the resets stay asserted,
  // because no scan flop has a reset and the synchronizers are off the chains.
  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each line holds the outputs before a rising edge and the inputs that the
  // edge takes, so that scan_out at cycle n + L is scan_in at cycle n.
  initial begin
    int cycles;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
      end
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
      @(negedge core_clk);
    end
    $display("SCAN END");
    $finish;
  end

endmodule
