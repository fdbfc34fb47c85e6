// ============================================================================
// mir_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module mir_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic out_enable
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign rst_out_n = stage2_n;

  // Ready and valid outputs are gated by the second stage, which the reset
  // clears at once, so that no handshake completes between reset assertion
  // and the next clock edge. The raw reset itself reaches only this pair of
  // flops.
  assign out_enable = stage2_n;

endmodule
