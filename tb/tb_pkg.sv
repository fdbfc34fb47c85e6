// ============================================================================
// tb_pkg.sv : ring access records shared by the bench
// ============================================================================

package tb_pkg;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] wdata;
    bit          check_read;
    bit          follow;
    bit          drop_ok;
    int          tag;
  } ring_request_t;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] wdata;
    logic [1:0]  status;
    logic [31:0] rdata;
    bit          reset_overlap;
    bit          reset_cover;
    bit          check_read;
    bit          abandoned;
    bit          timed_out;
    bit          behind;
    int          tag;
  } ring_result_t;

endpackage
