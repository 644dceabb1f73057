diff -ru a/rtl/rxpt_lane.sv b/rtl/rxpt_lane.sv
--- a/rtl/rxpt_lane.sv
+++ b/rtl/rxpt_lane.sv
@@ -82,6 +82,7 @@
   logic                     armed;
   logic [4:0]               bit_count;
   logic                     word_error;
+  logic                     inject;
 
   // CLOCK GATES
   // The reset opens both gates, so that the synchronous reset reaches every
@@ -238,6 +239,7 @@
     .new_words        (new_words),
     .newest_aligned   (newest_aligned),
     .previous_aligned (previous_aligned),
+    .inject           (inject),
     .armed            (armed),
     .bit_count        (bit_count),
     .word_error       (word_error)
@@ -275,7 +277,8 @@
     .arrival           (arrival),
     .integral          (integral),
     .bit_count         (bit_count),
-    .word_error        (word_error)
+    .word_error        (word_error),
+    .inject            (inject)
   );
 
 endmodule
diff -ru a/rtl/rxpt_lane_regs.sv b/rtl/rxpt_lane_regs.sv
--- a/rtl/rxpt_lane_regs.sv
+++ b/rtl/rxpt_lane_regs.sv
@@ -40,7 +40,8 @@
 
   // CHECKER
   input  logic [4:0]           bit_count,
-  input  logic                 word_error
+  input  logic                 word_error,
+  output logic                 inject           // CTRL write with bit 20 set, not stored
 );
 
   localparam logic [3:0] CTRL = 4'h0;
@@ -71,6 +72,7 @@
 
   // WRITES
   assign write_ctrl = reg_sel & reg_writes[CTRL];
+  assign inject = write_ctrl & reg_wdata[20];
   assign write_seed = reg_sel & reg_writes[SEED];
   assign write_header = reg_sel & reg_writes[HEADER];
   assign clear_bits = reg_sel & reg_writes[BIT_ERRORS];
diff -ru a/rtl/rxpt_prbs_checker.sv b/rtl/rxpt_prbs_checker.sv
--- a/rtl/rxpt_prbs_checker.sv
+++ b/rtl/rxpt_prbs_checker.sv
@@ -15,6 +15,7 @@
   input  logic [1:0]        new_words,
   input  logic [WORD_W-1:0] newest_aligned,
   input  logic [WORD_W-1:0] previous_aligned,
+  input  logic              inject,
   output logic              armed,
   output logic [4:0]        bit_count,
   output logic              word_error
@@ -120,8 +121,10 @@
   end
 
   // COMPARE
+  // An injected error inverts received bit 0 of the word compared at this
+  // edge; the counters then treat it as any other difference.
   always_ff @(posedge clk) begin
-    difference <= newest_aligned ^ expected;
+    difference <= newest_aligned ^ expected ^ {{(WORD_W-1){1'b0}}, inject};
   end
 
   always_comb begin
diff -ru a/rtl/rxpt_reg_bus.sv b/rtl/rxpt_reg_bus.sv
--- a/rtl/rxpt_reg_bus.sv
+++ b/rtl/rxpt_reg_bus.sv
@@ -49,9 +49,13 @@
   input  logic [ARRIVAL_W-1:0]         deskew_target,
   input  logic [ARRIVAL_W-1:0]         deskew_latest,
   input  logic [N_TILES-1:0]           tiles_locked,
-  input  logic [N_TILES-1:0]           tiles_lane_error
+  input  logic [N_TILES-1:0]           tiles_lane_error,
+  input  logic [N_TILES-1:0]           tiles_found
 );
 
+  // RELEASE
+  localparam logic [3:0] REVISION = 4'd1;
+
   // TOP REGISTER ADDRESSES
   localparam logic [3:0] ADDR_ID = 4'h0;
   localparam logic [3:0] ADDR_CONTROL = 4'h1;
@@ -200,6 +204,7 @@
         top_rdata[7] = attempt_active;
         top_rdata[15:8] = lock_failures;
         top_rdata[16] = rail_good;
+        top_rdata[31:28] = REVISION;
       end
       ADDR_WINDOW_PERIOD: begin
         top_rdata = window_period;
@@ -225,6 +230,7 @@
       ADDR_TILES: begin
         top_rdata[N_TILES-1:0] = tiles_locked;
         top_rdata[8+N_TILES-1:8] = tiles_lane_error;
+        top_rdata[16+N_TILES-1:16] = tiles_found;
       end
       default: begin
       end
diff -ru a/rtl/rxpt_retrain.sv b/rtl/rxpt_retrain.sv
--- a/rtl/rxpt_retrain.sv
+++ b/rtl/rxpt_retrain.sv
@@ -34,7 +34,8 @@
   output logic [ARRIVAL_W-1:0]         deskew_target,
   output logic [ARRIVAL_W-1:0]         deskew_latest,
   output logic [N_TILES-1:0]           tiles_locked,
-  output logic [N_TILES-1:0]           tiles_lane_error
+  output logic [N_TILES-1:0]           tiles_lane_error,
+  output logic [N_TILES-1:0]           tiles_found
 );
 
   // PHASES
@@ -80,6 +81,7 @@
 
   logic [N_TILES*ARRIVAL_W-1:0] arrival_q;
   logic [N_TILES-1:0]         found_q;
+  logic                       found_load;
   logic [N_TILES-1:0]         locked_all_q;
   logic [N_TILES-1:0]         lane_error_q;
   logic [4*ARRIVAL_W-1:0]     pair_max_q;
@@ -111,17 +113,28 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       arrival_q <= '0;
-      found_q <= '0;
       locked_all_q <= '0;
       lane_error_q <= '0;
     end else begin
       arrival_q <= arrival_max;
-      found_q <= found_all;
       locked_all_q <= locked_all;
       lane_error_q <= lane_error;
     end
   end
 
+  // The found flags load only while the tiles search and the arrivals come
+  // in, and while the tiles are off, so that a read between attempts shows
+  // what the last attempt found.
+  assign found_load = !tiles_on || phase_q == WINDOW || phase_q == GATHER;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      found_q <= '0;
+    end else if (found_load) begin
+      found_q <= found_all;
+    end
+  end
+
   // LATEST ARRIVAL
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -359,5 +372,6 @@
   assign deskew_latest = deskew_latest_q;
   assign tiles_locked = locked_all_q;
   assign tiles_lane_error = lane_error_q;
+  assign tiles_found = found_q;
 
 endmodule
diff -ru a/rtl/rxpt_top.sv b/rtl/rxpt_top.sv
--- a/rtl/rxpt_top.sv
+++ b/rtl/rxpt_top.sv
@@ -98,6 +98,7 @@
   logic [ARRIVAL_W-1:0]              deskew_latest;
   logic [N_TILES-1:0]                tiles_locked;
   logic [N_TILES-1:0]                tiles_lane_error;
+  logic [N_TILES-1:0]                tiles_found;
 
   // COMMON LOOP
   logic signed [TILE_ERR_W+2:0]      phase_total;
@@ -520,7 +521,8 @@
     .deskew_target    (deskew_target),
     .deskew_latest    (deskew_latest),
     .tiles_locked     (tiles_locked),
-    .tiles_lane_error (tiles_lane_error)
+    .tiles_lane_error (tiles_lane_error),
+    .tiles_found      (tiles_found)
   );
 
   // MANAGEMENT PORT
@@ -608,7 +610,8 @@
     .deskew_target     (deskew_target),
     .deskew_latest     (deskew_latest),
     .tiles_locked      (tiles_locked),
-    .tiles_lane_error  (tiles_lane_error)
+    .tiles_lane_error  (tiles_lane_error),
+    .tiles_found       (tiles_found)
   );
 
   // SCAN OUTPUTS
