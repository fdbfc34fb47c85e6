// ============================================================================
// relocation_capture.sv : inserts written into a slot under relocation read
// ============================================================================

// The simulator's make include binds this into the filter when SIM_PROBES
// names it. The bench never reaches inside the design, so it cannot tell
// from the ports whether relocation_stale met the cycle it aims at. This
// counts the captures of a relocation read in whose cycle an insert writes
// one of the slots read, and fails a relocation_stale run that met none.
module relocation_capture #(
  parameter int SLOT_BITS = 8
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic                      data_read_q,
  input logic                      session_end,
  input logic [2:0]                step_q,
  input logic [3:0]                bank_we_q,
  input logic [3:0][SLOT_BITS-1:0] bank_addr_q,
  input logic [3:0][SLOT_BITS-1:0] held_hash_q
);

  int    meetings = 0;
  string runs = "";

  initial void'($value$plusargs("test=%s", runs));

  always @(posedge clk) begin
    bit written;
    written = 0;
    for (int way = 0; way < 4; way++) written |= bank_we_q[way] && bank_addr_q[way] == held_hash_q[way];
    if (rst_n && data_read_q && step_q == 3'd1 && !session_end && written) meetings++;
  end

  function automatic bit names_run(string name);
    for (int i = 0; i + name.len() <= runs.len(); i++) if (runs.substr(i, i + name.len() - 1) == name) return 1;
    return 0;
  endfunction

  final begin
    $display("probe: %0d inserts written into a slot as relocation captured its read", meetings);
    if (names_run("relocation_stale") && meetings == 0) $display("BENCH FAIL relocation_stale never wrote an insert into a slot under relocation read");
  end

endmodule

bind mir_filter relocation_capture #(.SLOT_BITS(SLOT_BITS)) u_relocation_capture (.*);
