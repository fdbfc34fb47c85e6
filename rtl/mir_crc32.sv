// ============================================================================
// mir_crc32.sv : CRC-32 over the 96 low bits of a flit
// ============================================================================

module mir_crc32 (
  input  logic [95:0] data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLY = 32'h04C1_1DB7;

  // Serial CRC, MSB first, used only at elaboration to build the XOR masks
  function automatic logic [31:0] serial_crc(logic [31:0] start, logic [95:0] bits);
    logic [31:0] state;
    logic        feedback;
    state = start;
    for (int i = 95; i >= 0; i--) begin
      feedback = state[31] ^ bits[i];
      state    = {state[30:0], 1'b0};
      if (feedback) begin
        state = state ^ POLY;
      end
    end
    return state;
  endfunction

  function automatic logic [31:0][95:0] crc_masks();
    logic [31:0][95:0] masks;
    logic [31:0]       column;
    masks = '0;
    for (int i = 0; i < 96; i++) begin
      column = serial_crc(32'h0, 96'(1) << i);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  // The CRC is linear, so each bit is one parity tree over the data plus the
  // constant that the all-ones preset and the final inversion contribute.
  localparam logic [31:0][95:0] MASKS  = crc_masks();
  localparam logic [31:0]       OFFSET = ~serial_crc(32'hFFFF_FFFF, 96'h0);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc[j] = OFFSET[j] ^ (^(data & MASKS[j]));
    end
  end

endmodule
