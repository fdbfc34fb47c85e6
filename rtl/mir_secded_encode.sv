// ============================================================================
// mir_secded_encode.sv : Hsiao SEC-DED check bits for one word
// ============================================================================

module mir_secded_encode
  import mir_pkg::*;
(
  input  logic [119:0] data,
  output logic [7:0]   check
);

  localparam logic [7:0][WORD_BITS-1:0] H = secded_matrix();

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & H[row][119:0]);
    end
  end

endmodule
