// ============================================================================
// mir_crc32.sv : CRC-32 over the 96 low bits of a flit
// ============================================================================

module mir_crc32 (
  input  logic [95:0] data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLY = 32'h04C1_1DB7;

  // MSB first, preset to all ones, result inverted
  always_comb begin
    logic [31:0] state;
    logic        feedback;
    state = 32'hFFFF_FFFF;
    for (int i = 95; i >= 0; i--) begin
      feedback = state[31] ^ data[i];
      state    = {state[30:0], 1'b0};
      if (feedback) begin
        state = state ^ POLY;
      end
    end
    crc = ~state;
  end

endmodule
