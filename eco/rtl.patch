Only in b: constraints
Only in b: flow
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
@@ -52,6 +52,9 @@
   input  logic [N_TILES-1:0]           tiles_lane_error
 );
 
+  // RELEASE
+  localparam logic [3:0] REVISION = 4'd1;
+
   // TOP REGISTER ADDRESSES
   localparam logic [3:0] ADDR_ID = 4'h0;
   localparam logic [3:0] ADDR_CONTROL = 4'h1;
@@ -200,6 +203,7 @@
         top_rdata[7] = attempt_active;
         top_rdata[15:8] = lock_failures;
         top_rdata[16] = rail_good;
+        top_rdata[31:28] = REVISION;
       end
       ADDR_WINDOW_PERIOD: begin
         top_rdata = window_period;
Only in b: sb
Only in b: tools
