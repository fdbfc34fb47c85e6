// ============================================================================
// mir_secded_decode.sv : Hsiao SEC-DED check and correct for one word
// ============================================================================

module mir_secded_decode
  import mir_pkg::*;
(
  input  logic [127:0] word,
  output logic [119:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  localparam logic [7:0][WORD_BITS-1:0] H = secded_matrix();

  logic [7:0] syndrome;

  // Syndrome
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      syndrome[row] = ^(word & H[row]);
    end
  end

  // Single-bit correction
  always_comb begin
    logic [7:0] column;
    for (int position = 0; position < WORD_DATA_BITS; position++) begin
      for (int row = 0; row < 8; row++) begin
        column[row] = H[row][position];
      end
      data[position] = word[position] ^ (syndrome == column);
    end
  end

  // Every odd syndrome names one column, because all 128 odd-weight bytes are
  // in use. A triple error is therefore miscorrected, as usual for Hsiao codes.
  assign corrected     = ^syndrome;
  assign uncorrectable = |syndrome & ~^syndrome;

endmodule
