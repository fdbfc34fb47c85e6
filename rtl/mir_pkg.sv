// ============================================================================
// mir_pkg.sv : shared constants of the mirror engine
// ============================================================================

`include "mir_defines.svh"

package mir_pkg;

  // ---------------------------------------------------------------- build size
  localparam int CTX_ENTRIES_DEFAULT = `MIR_CTX_ENTRIES;
  localparam int LOG_SETS            = `MIR_LOG_SETS;

  // ---------------------------------------------------------------- sizes
  localparam int BEAT_BITS      = 256;
  localparam int FLIT_BITS      = 128;
  localparam int BODY_BITS      = 82;
  localparam int SEQ_BITS       = 10;
  localparam int WINDOW         = 512;
  localparam int CTX_DATA_BITS  = 480;
  localparam int WORD_DATA_BITS = 120;
  localparam int WORD_BITS      = 128;
  localparam int QUEUES         = 128;
  localparam int RESERVATIONS   = 64;
  localparam int QP_BITS        = 64;
  localparam int RSV_BITS       = 256;
  localparam int EPOCH_BITS     = 10;
  localparam int LOG_WAYS       = 4;
  localparam int STASH_ENTRIES  = 8;
  localparam int RING_BITS      = 16;
  localparam logic [3:0] RING_NODE = 4'd1;

  // ---------------------------------------------------------------- SEC-DED
  // Check bit j has the unit column, and data bit i the i-th byte of weight
  // 3, 5 or 7 in ascending order; the 120 such bytes fill every row to 63.
  function automatic logic [7:0][WORD_BITS-1:0] secded_matrix();
    logic [7:0][WORD_BITS-1:0] matrix;
    int                        position;
    int                        weight;
    matrix   = '0;
    position = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int row = 0; row < 8; row++) begin
        weight += (value >> row) & 1;
      end
      if (weight >= 3 && weight % 2 == 1) begin
        for (int row = 0; row < 8; row++) begin
          matrix[row][position] = 1'((value >> row) & 1);
        end
        position++;
      end
    end
    for (int row = 0; row < 8; row++) begin
      matrix[row][WORD_DATA_BITS + row] = 1'b1;
    end
    return matrix;
  endfunction

  // minimum spacing, in cycles, of posted and retire flits on the link
  localparam int FILTER_UPDATE_GAP = 4;

  // ---------------------------------------------------------------- capture beat kinds
  localparam logic [3:0] UPD_CTX_WRITE   = 4'd1;
  localparam logic [3:0] UPD_RSV_WRITE   = 4'd2;
  localparam logic [3:0] UPD_QP_WRITE    = 4'd3;
  localparam logic [3:0] UPD_CPL_POSTED  = 4'd4;
  localparam logic [3:0] UPD_CTX_RETIRE  = 4'd5;
  localparam logic [3:0] UPD_CPL_CONFIRM = 4'd6;

  // ---------------------------------------------------------------- flit kinds
  localparam logic [3:0] FLIT_SYNC        = 4'd0;
  localparam logic [3:0] FLIT_CTX0        = 4'd1;
  localparam logic [3:0] FLIT_CTX5        = 4'd6;
  localparam logic [3:0] FLIT_RSV0        = 4'd7;
  localparam logic [3:0] FLIT_RSV3        = 4'd10;
  localparam logic [3:0] FLIT_QP          = 4'd11;
  localparam logic [3:0] FLIT_CPL_POSTED  = 4'd12;
  localparam logic [3:0] FLIT_CTX_RETIRE  = 4'd13;
  localparam logic [3:0] FLIT_CPL_CONFIRM = 4'd14;
  localparam logic [3:0] FLIT_SYNC_ACK    = 4'd15;

  // ---------------------------------------------------------------- replay record kinds
  localparam logic [3:0] REC_END         = 4'd0;
  localparam logic [3:0] REC_CONTEXT     = 4'd1;
  localparam logic [3:0] REC_RESERVATION = 4'd2;
  localparam logic [3:0] REC_QP          = 4'd3;

  // ---------------------------------------------------------------- register map (word addresses)
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CTRL         = 8'h01;
  localparam logic [7:0] REG_STATUS       = 8'h02;
  localparam logic [7:0] REG_RETX_TIMEOUT = 8'h03;
  localparam logic [7:0] REG_DRAIN_TIME   = 8'h04;
  localparam logic [7:0] REG_EPOCH        = 8'h05;
  localparam logic [7:0] REG_ERR_INJECT   = 8'h06;
  localparam logic [7:0] REG_SCRATCH      = 8'h07;
  localparam logic [7:0] REG_REVISION     = 8'h08;
  localparam logic [7:0] REG_CAPACITY     = 8'h09;
  localparam logic [7:0] REG_COUNT_BASE   = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h4D49_5201;

  // REVISION gives the major and minor number of the function. Release 1.2
  // and its 1,100 MHz grade read 0x0102, and releases 1.0 and 1.1 answer
  // status 3. Blocks built from these sources, at either size, add CAPACITY
  // and the receiver's index check and read 0x0103.
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;

  // Owner field of CPL_POSTED, CTX_RETIRE and CPL_CONFIRM beats, bits 5:4
  localparam logic [1:0] OWNER_UNNAMED    = 2'd0;
  localparam logic [1:0] OWNER_OWN        = 2'd1;
  localparam logic [1:0] OWNER_TAKEN_OVER = 2'd2;

  // event counters, in register order from REG_COUNT_BASE
  localparam int EV_FLIT_SENT       = 0;
  localparam int EV_FLIT_ACCEPTED   = 1;
  localparam int EV_CRC_ERROR       = 2;
  localparam int EV_SEQ_DROP        = 3;
  localparam int EV_NAK_SENT        = 4;
  localparam int EV_NAK_RECEIVED    = 5;
  localparam int EV_TIMEOUT         = 6;
  localparam int EV_ACK_PARITY      = 7;
  localparam int EV_PROTOCOL_ERROR  = 8;
  localparam int EV_UPDATE_ERROR    = 9;
  localparam int EV_SEC_CORRECTED   = 10;
  localparam int EV_DED_ERROR       = 11;
  localparam int EV_FILTER_OVERFLOW = 12;
  localparam int EV_FILTER_DUP      = 13;
  localparam int EV_RELOCATION      = 14;
  localparam int EV_SYNC_DONE       = 15;
  localparam int EVENTS             = 16;

endpackage
