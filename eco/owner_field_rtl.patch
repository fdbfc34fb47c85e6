--- a/rtl/mir_capture.sv
+++ b/rtl/mir_capture.sv
@@ -67,6 +67,15 @@
     beat_q <= cap_data;
   end
 
+  // The owner field of the beat, bits 5:4 (interface 3.1), in registers of
+  // their own on the ungated clock. They hold the beat taken at the last
+  // edge, so they hold the beat in beat_q whenever beat_in is high.
+  logic [1:0] owner_q;
+
+  always_ff @(posedge clk) begin
+    owner_q <= cap_data[5:4];
+  end
+
   assign beat_in   = beat_valid_q && beat_ready_q;
   assign cap_ready = cap_ready_q && out_enable;
 
@@ -97,10 +106,18 @@
     assign entry[i] = data_q;
   end
 
-  // Each entry is marked with the failover state that starts as it is
-  // written. Held marks clear when failover starts, so a retire left from the
-  // last failover is dropped in the next one instead of being applied.
+  // Each entry is marked as it is written: a CTX_RETIRE, CPL_POSTED or
+  // CPL_CONFIRM that names a taken-over context in its owner field is
+  // marked, one that names an own context is not, and a CTX_RETIRE with no
+  // owner named is marked with the failover state that starts as it is
+  // written (the rule of release 1.1). Beats of other kinds carry 0 in bits
+  // 5:4, and among the known kinds only CTX_RETIRE has bits 0 and 2 set.
+  // Held marks clear when failover starts, so a retire left from the last
+  // failover is dropped in the next one instead of being applied.
   logic [DEPTH-1:0] in_failover_q;
+  logic             mark_in;
+
+  assign mark_in = owner_q[1] || (!owner_q[0] && beat_q[0] && beat_q[2] && fo_active_next);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -108,7 +125,7 @@
     end else begin
       for (int i = 0; i < DEPTH; i++) begin
         if (beat_in && wr_ptr_q == 2'(i)) begin
-          in_failover_q[i] <= fo_active_next;
+          in_failover_q[i] <= mark_in;
         end else if (fo_active_next && !fo_active) begin
           in_failover_q[i] <= 1'b0;
         end
@@ -143,7 +160,11 @@
                       (head_kind == UPD_CTX_RETIRE) || (head_kind == UPD_CPL_CONFIRM);
   assign head_good  = kind_known && !(has_index && 32'(head_index) >= CTX_ENTRIES);
   assign is_retire  = (head_kind == UPD_CTX_RETIRE);
-  assign taken_over = is_retire && in_failover_q[rd_ptr_q];
+  // A marked CTX_RETIRE is taken over: applied in failover and dropped
+  // outside it. Any other marked update names a taken-over context and is
+  // dropped in every state: outside failover it is taken as taken over, and
+  // in failover as an update of another kind.
+  assign taken_over = (is_retire || !fo_active) && in_failover_q[rd_ptr_q];
 
   // a two-beat update waits until both beats are held
   assign head_ready = two_beat ? (count_q >= 3'd2) : (count_q != 3'd0);
--- a/rtl/mir_pkg.sv
+++ b/rtl/mir_pkg.sv
@@ -89,10 +89,20 @@
   localparam logic [7:0] REG_EPOCH        = 8'h05;
   localparam logic [7:0] REG_ERR_INJECT   = 8'h06;
   localparam logic [7:0] REG_SCRATCH      = 8'h07;
+  localparam logic [7:0] REG_REVISION     = 8'h08;
   localparam logic [7:0] REG_COUNT_BASE   = 8'h10;
 
   localparam logic [31:0] ID_VALUE = 32'h4D49_5201;
 
+  // Release 1.2 answers REVISION with its major and minor number. Releases
+  // 1.0 and 1.1 have no register at that address and answer status 3.
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
+
+  // Owner field of CPL_POSTED, CTX_RETIRE and CPL_CONFIRM beats, bits 5:4
+  localparam logic [1:0] OWNER_UNNAMED    = 2'd0;
+  localparam logic [1:0] OWNER_OWN        = 2'd1;
+  localparam logic [1:0] OWNER_TAKEN_OVER = 2'd2;
+
   // event counters, in register order from REG_COUNT_BASE
   localparam int EV_FLIT_SENT       = 0;
   localparam int EV_FLIT_ACCEPTED   = 1;
--- a/rtl/mir_regs_core.sv
+++ b/rtl/mir_regs_core.sv
@@ -95,7 +95,7 @@
   logic writable;
 
   assign count_address = address[7:4] == REG_COUNT_BASE[7:4];
-  assign mapped        = address[7:3] == 5'd0 || count_address;
+  assign mapped        = address[7:3] == 5'd0 || count_address || address == REG_REVISION;
   assign writable      = address == REG_CTRL || address == REG_RETX_TIMEOUT ||
                          address == REG_DRAIN_TIME || address == REG_ERR_INJECT ||
                          address == REG_SCRATCH;
@@ -242,6 +242,7 @@
         REG_ERR_INJECT:   read_value = {cfg_err_arm, cfg_err_double, 5'd0, cfg_err_pos_b,
                                         7'd0, cfg_err_pos_a};
         REG_SCRATCH:      read_value = scratch;
+        REG_REVISION:     read_value = REVISION_VALUE;
         default:          read_value = 32'd0;
       endcase
     end
