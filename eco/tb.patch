diff -ruN a/tb/rxpt_inject_tb.sv b/tb/rxpt_inject_tb.sv
--- a/tb/rxpt_inject_tb.sv
+++ b/tb/rxpt_inject_tb.sv
@@ -0,0 +1,276 @@
+`timescale 1ns/1ps
+
+module rxpt_inject_tb;
+  import rxpt_pkg::*;
+  import rxpt_tb_pkg::*;
+
+  // CLOCK AND RESET
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+
+  initial begin
+    forever begin
+      #0.333;
+      clk = ~clk;
+    end
+  end
+
+  // LANE REGISTERS AND CHECKER
+  logic        reg_sel = 1'b0;
+  logic [7:0]  reg_writes = '0;
+  logic [3:0]  reg_addr = '0;
+  logic [31:0] reg_wdata = '0;
+  logic [31:0] reg_rdata;
+  logic        active = 1'b0;
+  logic        locked = 1'b1;
+  logic [1:0]  new_words = '0;
+  logic [15:0] newest = '0;
+  logic [15:0] previous = '0;
+
+  logic        lane_en;
+  logic        check_en;
+  logic        slip_override_en;
+  logic        delay_override_en;
+  logic [3:0]  slip_override;
+  logic [3:0]  delay_override;
+  logic [2:0]  kp_shift;
+  logic [2:0]  ki_shift;
+  logic        integral_en;
+  logic [30:0] seed;
+  logic [31:0] header;
+  logic        armed;
+  logic [4:0]  bit_count;
+  logic        word_error;
+  logic        inject;
+  logic        check_clk;
+
+  rxpt_clock_gate u_check_gate (
+    .clk         (clk),
+    .enable      (active | check_en | ~rst_n),
+    .test_enable (1'b0),
+    .gclk        (check_clk)
+  );
+
+  rxpt_prbs_checker u_checker (
+    .rx_clk           (clk),
+    .clk              (check_clk),
+    .rst_n            (rst_n),
+    .scan_en          (1'b0),
+    .lane_en          (lane_en),
+    .check_en         (check_en),
+    .active           (active),
+    .locked           (locked),
+    .header           (header),
+    .seed             (seed),
+    .new_words        (new_words),
+    .newest_aligned   (newest),
+    .previous_aligned (previous),
+    .inject           (inject),
+    .armed            (armed),
+    .bit_count        (bit_count),
+    .word_error       (word_error)
+  );
+
+  rxpt_lane_regs u_regs (
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .scan_en           (1'b0),
+    .reg_sel           (reg_sel),
+    .reg_writes        (reg_writes),
+    .reg_addr          (reg_addr),
+    .reg_wdata         (reg_wdata),
+    .reg_rdata         (reg_rdata),
+    .lane_en           (lane_en),
+    .check_en          (check_en),
+    .slip_override_en  (slip_override_en),
+    .delay_override_en (delay_override_en),
+    .slip_override     (slip_override),
+    .delay_override    (delay_override),
+    .kp_shift          (kp_shift),
+    .ki_shift          (ki_shift),
+    .integral_en       (integral_en),
+    .seed              (seed),
+    .header            (header),
+    .code              ('0),
+    .swap              (1'b0),
+    .slip              ('0),
+    .delay             ('0),
+    .found             (1'b1),
+    .lane_error        (1'b0),
+    .locked            (locked),
+    .armed             (armed),
+    .arrival           ('0),
+    .integral          ('0),
+    .bit_count         (bit_count),
+    .word_error        (word_error),
+    .inject            (inject)
+  );
+
+  // ALIGNED WORDS
+  // One cycle of the delay line's head: new_words words of the sequence
+  // enter, the newest with error bits, or none in a carry up. A register
+  // access may go with it.
+  localparam logic [31:0] INJECT = 32'h0010_0000;
+  localparam logic [31:0] CHECK_OFF = CTRL_RESET & ~32'h2;
+  logic [30:0] sequence_state;
+  int errors = 0;
+
+  task automatic tick(int words, logic [15:0] error, bit write = 1'b0, logic [3:0] address = '0,
+                      logic [31:0] data = '0, bit read = 1'b0);
+    @(negedge clk);
+    new_words = 2'(words);
+    if (words == 2) begin
+      previous = prbs_word(sequence_state);
+      sequence_state = prbs_advance(sequence_state);
+    end else if (words == 1) begin
+      previous = newest;
+    end
+    if (words != 0) begin
+      newest = prbs_word(sequence_state) ^ error;
+      sequence_state = prbs_advance(sequence_state);
+    end
+    reg_sel = write || read;
+    reg_writes = write ? (8'h01 << address) : 8'h00;
+    reg_addr = address;
+    reg_wdata = data;
+  endtask
+
+  task automatic run(int cycles);
+    repeat (cycles) tick(1, 16'h0000);
+  endtask
+
+  task automatic read(logic [3:0] address, output logic [31:0] value);
+    tick(1, 16'h0000, 1'b0, address, '0, 1'b1);
+    @(posedge clk);
+    #0.1;
+    value = reg_rdata;
+  endtask
+
+  task automatic expect_counts(logic [31:0] bits, logic [31:0] words, string what);
+    logic [31:0] bits_read;
+    logic [31:0] words_read;
+    run(6);
+    read(4'h5, bits_read);
+    read(4'h6, words_read);
+    if (bits_read !== bits || words_read !== words) begin
+      errors++;
+      $display("BENCH FAIL: %s: BIT_ERRORS %08h and WORD_ERRORS %08h, expected %08h and %08h", what, bits_read,
+               words_read, bits, words);
+    end
+  endtask
+
+  task automatic clear_counts();
+    tick(1, 16'h0000, 1'b1, 4'h5, '0);
+    tick(1, 16'h0000, 1'b1, 4'h6, '0);
+    expect_counts(0, 0, "counters cleared");
+  endtask
+
+  // The counters have no load port, so the bench sets them directly.
+  task automatic preset_counts(logic [31:0] bits, logic [31:0] words);
+    tick(1, 16'h0000);
+    u_regs.bit_errors = bits;
+    u_regs.word_errors = words;
+  endtask
+
+  // An attempt starts the header search, and the header then arms the
+  // checker on the sequence from the seed.
+  task automatic rearm();
+    tick(1, 16'h0000);
+    active = 1'b1;
+    run(4);
+    @(negedge clk);
+    active = 1'b0;
+    new_words = 2'd1;
+    previous = newest;
+    newest = header[15:0];
+    @(negedge clk);
+    previous = header[15:0];
+    newest = header[31:16];
+    sequence_state = seed;
+    run(20);
+    if (armed !== 1'b1) begin
+      errors++;
+      $display("BENCH FAIL: the checker did not arm on the header");
+    end
+  endtask
+
+  initial begin
+    logic [31:0] value;
+    repeat (8) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(negedge clk);
+    rearm();
+    expect_counts(0, 0, "counters after arming on a correct sequence");
+
+    $display("BENCH: injected error on a correct word, and bit 20 reads 0");
+    tick(1, 16'h0000, 1'b1, 4'h0, CTRL_RESET | INJECT);
+    expect_counts(1, 1, "error injected on a correct word");
+    read(4'h0, value);
+    if (value !== CTRL_RESET) begin
+      errors++;
+      $display("BENCH FAIL: CTRL reads %08h after a write of %08h", value, CTRL_RESET | INJECT);
+    end
+
+    $display("BENCH: words whose only error is bit 0, with and without an injected error");
+    tick(1, 16'h0001);
+    expect_counts(2, 2, "word with bit 0 wrong");
+    tick(1, 16'h0001, 1'b1, 4'h0, CTRL_RESET | INJECT);
+    expect_counts(2, 2, "error injected on a word with bit 0 wrong");
+    tick(1, 16'h0003, 1'b1, 4'h0, CTRL_RESET | INJECT);
+    expect_counts(3, 3, "error injected on a word with bits 0 and 1 wrong");
+
+    $display("BENCH: injected error in a carry up and with two new words");
+    tick(0, 16'h0000, 1'b1, 4'h0, CTRL_RESET | INJECT);
+    expect_counts(3, 3, "error injected in a cycle with no new word");
+    tick(2, 16'h0000, 1'b1, 4'h0, CTRL_RESET | INJECT);
+    expect_counts(4, 4, "error injected with two new words");
+    tick(2, 16'h0001, 1'b1, 4'h0, CTRL_RESET | INJECT);
+    expect_counts(4, 4, "error injected with two new words, the second with bit 0 wrong");
+
+    $display("BENCH: injected errors on saturated counters");
+    preset_counts(32'hFFFF_FFFE, 32'hFFFF_FFFE);
+    tick(1, 16'h0000, 1'b1, 4'h0, CTRL_RESET | INJECT);
+    expect_counts(32'hFFFF_FFFF, 32'hFFFF_FFFF, "error injected one below saturation");
+    tick(1, 16'h0000, 1'b1, 4'h0, CTRL_RESET | INJECT);
+    expect_counts(32'hFFFF_FFFF, 32'hFFFF_FFFF, "error injected on saturated counters");
+    tick(1, 16'h8421);
+    expect_counts(32'hFFFF_FFFF, 32'hFFFF_FFFF, "word with four bits wrong on saturated counters");
+    preset_counts(32'h0000_FFFF, 32'h0000_FFFF);
+    tick(1, 16'h0000, 1'b1, 4'h0, CTRL_RESET | INJECT);
+    expect_counts(32'h0001_0000, 32'h0001_0000, "error injected with a carry into the high half");
+    clear_counts();
+
+    $display("BENCH: check_en falling in the injecting write, then low, then back");
+    tick(1, 16'h0000, 1'b1, 4'h0, CHECK_OFF | INJECT);
+    expect_counts(0, 0, "error injected as check_en fell");
+    tick(1, 16'h0000, 1'b1, 4'h0, CHECK_OFF | INJECT);
+    expect_counts(0, 0, "error injected with check_en low");
+    tick(1, 16'h0000, 1'b1, 4'h0, CTRL_RESET);
+    expect_counts(0, 0, "check_en back after errors injected with check_en low");
+    if (armed !== 1'b0) begin
+      errors++;
+      $display("BENCH FAIL: the checker stayed armed with check_en low");
+    end
+
+    $display("BENCH: injected error into a disarmed checker, then into an attempt");
+    tick(1, 16'h0000, 1'b1, 4'h0, CTRL_RESET | INJECT);
+    expect_counts(0, 0, "error injected with the checker disarmed");
+    rearm();
+    tick(1, 16'h0000, 1'b1, 4'h0, CHECK_OFF | INJECT);
+    tick(1, 16'h0000);
+    active = 1'b1;
+    run(10);
+    tick(1, 16'h0000);
+    active = 1'b0;
+    tick(1, 16'h0000, 1'b1, 4'h0, CTRL_RESET);
+    expect_counts(0, 0, "error injected as check_en fell, then an attempt");
+
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL: %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/rxpt_ref_model.sv b/tb/rxpt_ref_model.sv
--- a/tb/rxpt_ref_model.sv
+++ b/tb/rxpt_ref_model.sv
@@ -38,6 +38,8 @@
   localparam int RETRY_GAP = 16;
   localparam int VALID_FALL = 7;            // ad_train rise to ad_valid fall
   localparam int VALID_RISE = 18;           // ad_train fall to ad_valid rise
+  localparam logic [3:0] REVISION = 4'd1;   // STATUS[31:28]
+  localparam bit FOUND_FIELD = 1'b0;        // TILES[23:16], left out of release 2.1
 
   // SAMPLE COUNTER
   int k = 0;
@@ -140,6 +142,7 @@
   bit attempt_carry_down = 1'b0;
   int carries_after_load = 0;
   int lane_errors_seen = 0;
+  int last_carry_up [N_LANES];              // sample of the last carry up
 
   // ILO STATE
   int a_low = A_RESET;
@@ -173,6 +176,22 @@
   int arrival_offset = 0;                   // learned: DUT arrival less model arrival
   bit arrival_offset_known = 1'b0;
 
+  // FOUND FLAGS AT THE TOP
+  bit tile_found [N_TILES];
+  bit tile_found_known [N_TILES];
+  bit found_gather = 1'b0;                  // a window has started and its flags are not yet taken
+
+  // INJECTED ERRORS
+  localparam int CLASS_RING = 256;
+  localparam int INJECT_SETTLE = 40;
+  int word_class [N_LANES][CLASS_RING];     // by sample: 0 correct, 1 only bit 0 wrong, 2 other, 3 not seen
+  bit inject_open [N_LANES];
+  int inject_from [N_LANES];
+  int inject_to [N_LANES];
+  bit inject_counts [N_LANES];              // the write's edge compares a word and the counters add
+  bit inject_doubt [N_LANES];
+  int injects_counted = 0;
+
   // ATTEMPT TRACKING
   int rise_at = -1;
   int fall_at = -1;
@@ -276,6 +295,16 @@
     for (int n = 0; n < 16; n++) begin
       top_unknown[n] = 1'b0;
     end
+    for (int t = 0; t < N_TILES; t++) begin
+      tile_found[t] = 1'b0;
+      tile_found_known[t] = 1'b0;
+    end
+    for (int lane = 0; lane < N_LANES; lane++) begin
+      inject_open[lane] = 1'b0;
+      for (int n = 0; n < CLASS_RING; n++) begin
+        word_class[lane][n] = 3;
+      end
+    end
   end
 
   // LANE RESET
@@ -304,6 +333,7 @@
     last_wrap_down[lane] = -1000;
     last_step_at[lane] = -1000;
     last_carry_down[lane] = -1000;
+    last_carry_up[lane] = -1000;
     allowance[lane] = 0;
     bit_errors[lane] = 0;
     word_errors[lane] = 0;
@@ -1366,6 +1396,7 @@
     if (slip[lane] > 15) begin
       slip[lane] = 0;
       carry = -1;
+      last_carry_up[lane] = k;
     end
     if (slip[lane] < 0) begin
       slip[lane] = 15;
@@ -1714,6 +1745,143 @@
     end
   endtask
 
+  // FOUND FLAGS AT THE TOP
+  // Each tile's flag follows the tiles only from the window to the end of
+  // GATHER and while the tiles are off, so between attempts it shows what
+  // the last attempt found. The rx reset and the tiles' power-down clear it.
+  task automatic track_found();
+    bit value;
+    bit known;
+    int lane;
+    if ((reset_since >= 0 && k - reset_since >= 6) || hold_ring[k & (RING - 1)] == 2) begin
+      found_gather = 1'b0;
+      for (int t = 0; t < N_TILES; t++) begin
+        tile_found[t] = 1'b0;
+        tile_found_known[t] = 1'b1;
+      end
+      return;
+    end
+    if (reset_since >= 0 || hold_ring[k & (RING - 1)] != 0 || power_down_pending) begin
+      found_gather = 1'b0;
+      for (int t = 0; t < N_TILES; t++) begin
+        tile_found_known[t] = 1'b0;
+      end
+      return;
+    end
+
+    // A tile with a lane that cannot find its header shows 0 soon after the
+    // window starts; the others follow their lanes.
+    if (attempt_active && k >= window_start - 4 && k < window_end + 18) begin
+      found_gather = 1'b1;
+      for (int t = 0; t < N_TILES; t++) begin
+        tile_found[t] = 1'b0;
+        tile_found_known[t] = 1'b0;
+        if (k < window_start + 6) begin
+          continue;
+        end
+        for (int n = 0; n < LANES_PER_TILE; n++) begin
+          lane = t * LANES_PER_TILE + n;
+          if (header_absent(lane) && lane_enabled_certain(lane)) begin
+            tile_found_known[t] = 1'b1;
+          end
+        end
+      end
+      return;
+    end
+
+    // GATHER over: the flags as the attempt left them
+    if (found_gather) begin
+      found_gather = 1'b0;
+      for (int t = 0; t < N_TILES; t++) begin
+        value = 1'b1;
+        known = 1'b1;
+        for (int n = 0; n < LANES_PER_TILE; n++) begin
+          lane = t * LANES_PER_TILE + n;
+          if (ctrl_from[lane] != FOREVER || ctrl_unknown[lane]) begin
+            known = 1'b0;
+          end else if (ctrl_old[lane][0]) begin
+            known = known && !found_unknown[lane];
+            value = value && found[lane];
+          end
+        end
+        tile_found[t] = value;
+        tile_found_known[t] = known;
+      end
+    end
+  endtask
+
+  // INJECTED ERRORS
+  // A CTRL write with bit 20 inverts bit 0 of the word that the checker
+  // compares at the write's edge. The model does not know that edge within
+  // the write, so it takes the outcome from every word that the lane puts
+  // out from the write on: one more bit and word if all of them were
+  // correct, one fewer if each had bit 0 alone wrong. The counters add
+  // nothing where check_en or the lane is low before or after the write.
+  function automatic void open_inject(int lane, logic [31:0] word);
+    inject_open[lane] = 1'b1;
+    inject_from[lane] = k - 4;
+    inject_to[lane] = FOREVER;
+    inject_counts[lane] = 1'b0;
+    inject_doubt[lane] = 1'b0;
+    if (ctrl_unknown[lane] || ctrl_from[lane] != FOREVER) begin
+      inject_doubt[lane] = 1'b1;
+    end else if (!ctrl_new[lane][0] || !ctrl_new[lane][1] || !word[0] || !word[1]) begin
+      return;
+    end else if (counting[lane] && checked[lane]) begin
+      inject_counts[lane] = 1'b1;
+    end else if (k < armed_zero_from[lane]) begin
+      inject_doubt[lane] = 1'b1;
+    end
+  endfunction
+
+  task automatic settle_injects();
+    bit all_correct;
+    bit all_bit0;
+    int sample_class;
+    int change;
+    for (int lane = 0; lane < N_LANES; lane++) begin
+      if (!inject_open[lane] || inject_to[lane] == FOREVER || k < inject_to[lane] + INJECT_SETTLE) begin
+        continue;
+      end
+      inject_open[lane] = 1'b0;
+      if (inject_counts[lane]) begin
+        all_correct = 1'b1;
+        all_bit0 = 1'b1;
+        for (int n = inject_from[lane]; n <= k; n++) begin
+          sample_class = word_class[lane][n % CLASS_RING];
+          all_correct = all_correct && sample_class == 0;
+          all_bit0 = all_bit0 && sample_class == 1;
+        end
+
+        // A carry up in the write leaves its edge without a word to compare.
+        if (last_carry_up[lane] >= inject_from[lane] - 12 && last_carry_up[lane] <= inject_to[lane] + 4) begin
+          inject_doubt[lane] = 1'b1;
+        end
+        if (attempt_active || (rise_at >= inject_from[lane] - 4 && rise_at <= inject_to[lane] + 4)) begin
+          inject_doubt[lane] = 1'b1;
+        end
+        if (!all_correct && !all_bit0) begin
+          inject_doubt[lane] = 1'b1;
+        end
+        if (!inject_doubt[lane]) begin
+          change = all_correct ? 1 : -1;
+          bit_errors[lane] += change;
+          word_errors[lane] += change;
+          injects_counted++;
+          if (lane == watch_lane) begin
+            $display("MODEL: lane %0d injected error counts %0d at sample %0d", lane, change, k);
+          end
+        end
+      end
+      if (inject_doubt[lane]) begin
+        bits_unknown[lane] = 1'b1;
+        words_unknown[lane] = 1'b1;
+        $display("MODEL: lane %0d injected error in a write from sample %0d to %0d not predicted, counters not judged",
+                 lane, inject_from[lane], inject_to[lane]);
+      end
+    end
+  endtask
+
   // POWER AND RESET
   task automatic track_power();
     int settled;
@@ -1822,6 +1990,9 @@
     int reference;
     bit any_checked;
     bit boundary;
+    for (int lane = 0; lane < N_LANES; lane++) begin
+      word_class[lane][k % CLASS_RING] = 3;
+    end
     if (reset_release < 0 || reset_since >= 0 || k - reset_release < 4) begin
       valid_last = ad_valid;
       return;
@@ -1890,6 +2061,7 @@
                          lane, word, k, expected, stream_offset));
         end
       end
+      word_class[lane][k % CLASS_RING] = ideal_class(word, position);
       count_checker(lane, word, position);
       if (boundary) begin
         check_capture_time(lane, position);
@@ -1900,6 +2072,26 @@
     end
   endtask
 
+  // Difference of an output word from the stream as sent without the
+  // bench's own changes.
+  function automatic logic [15:0] ideal_difference(logic [15:0] word, longint position);
+    longint word_index;
+    int offset;
+    logic [47:0] span;
+    word_index = position >>> 4;
+    offset = int'(position & 15);
+    span = {stream_ring[int'((word_index + 2) & (RING_WORDS - 1))],
+            stream_ring[int'((word_index + 1) & (RING_WORDS - 1))],
+            stream_ring[int'(word_index & (RING_WORDS - 1))]};
+    return word ^ 16'(span >> offset);
+  endfunction
+
+  function automatic int ideal_class(logic [15:0] word, longint position);
+    logic [15:0] difference;
+    difference = ideal_difference(word, position);
+    return (difference == 0) ? 0 : (difference == 16'h0001) ? 1 : 2;
+  endfunction
+
   // Bits that the DUT's checker will count, against the stream as sent
   // without the bench's own changes.
   task automatic count_checker(int lane, logic [15:0] word, longint position);
@@ -2053,7 +2245,9 @@
     look_ahead();
     process_ilo();
     track_attempts();
+    track_found();
     check_data();
+    settle_injects();
     watch_packet();
     if (measure_on) begin
       measure_cycles++;
@@ -2072,6 +2266,7 @@
     end
     $display("MODEL: swap rose %0d and fell %0d times, %0d slip steps up and %0d down, %0d swap doubts", swap_rises,
              swap_falls, steps_up, steps_down, swap_doubts);
+    $display("MODEL: %0d injected errors predicted", injects_counted);
   end
 
   // MANAGEMENT MODEL
@@ -2137,6 +2332,7 @@
           value[7] = ad_train === 1'b1 || (decided && !predicted_ok && fall_at > 0 && k - fall_at <= RETRY_GAP + 2);
           value[15:8] = 8'(failures);
           value[16] = pwr_rx_good === 1'b1;
+          value[31:28] = REVISION;
           mask[3:0] = 4'h0;
           mask[6] = 1'b0;
           if (attempt_active || !data_locked) begin
@@ -2178,6 +2374,8 @@
             end
             value[t] = all_locked;
             value[8 + t] = any_error;
+            value[16 + t] = FOUND_FIELD && tile_found[t];
+            mask[16 + t] = !FOUND_FIELD || tile_found_known[t];
           end
           if (attempt_active) begin
             mask[7:0] = 8'h00;
@@ -2463,6 +2661,9 @@
     int lane;
     if (address[15]) begin
       lane = lane_of(address);
+      if (address[3:0] == 4'h0 && word[20]) begin
+        open_inject(lane, word);
+      end
       if (address[3:0] == 4'h0 && (word[0] != ctrl_new[lane][0] || word[18:16] != ctrl_new[lane][18:16] ||
                                    word[14:12] != ctrl_new[lane][14:12] || word[19] != ctrl_new[lane][19])) begin
         ctrl_old[lane] = ctrl_new[lane];
@@ -2513,6 +2714,13 @@
       lane = lane_of(address);
       case (address[3:0])
         4'h0: begin
+          if (inject_open[lane] && inject_to[lane] == FOREVER) begin
+            if (done) begin
+              inject_to[lane] = k + 1;
+            end else begin
+              inject_open[lane] = 1'b0;
+            end
+          end
           if (ctrl_from[lane] != FOREVER && ctrl_to[lane] == FOREVER - 8) begin
             if (done) begin
               ctrl_to[lane] = k + 1;
@@ -2594,6 +2802,13 @@
         if (address[15]) begin
           int lane;
           lane = lane_of(address);
+          if (address[3:0] == 4'h0 && inject_open[lane] && inject_to[lane] == FOREVER) begin
+            inject_open[lane] = 1'b0;
+            if (inject_counts[lane] || inject_doubt[lane]) begin
+              bits_unknown[lane] = 1'b1;
+              words_unknown[lane] = 1'b1;
+            end
+          end
           if (address[3:0] == 4'h0) begin
             ctrl_unknown[lane] = 1'b1;
             ctrl_from[lane] = FOREVER;
@@ -2811,6 +3026,9 @@
     low = (address[3:0] == 4'h5) ? bits_at_start[lane] : words_at_start[lane];
     high = (address[3:0] == 4'h5) ? bit_errors[lane] : word_errors[lane];
     slack = ((address[3:0] == 4'h5) ? bit_slack[lane] : word_slack[lane]) + error_slack[lane] + wraps_in_flight[lane];
+    if (inject_open[lane]) begin
+      slack++;
+    end
     if ((address[3:0] == 4'h5 ? bits_unknown[lane] : words_unknown[lane]) || !lane_enabled_certain(lane)) begin
       return;
     end
diff -ruN a/tb/rxpt_tb.sv b/tb/rxpt_tb.sv
--- a/tb/rxpt_tb.sv
+++ b/tb/rxpt_tb.sv
@@ -239,6 +239,7 @@
       read_data[n] = response[n];
     end
     status = response[response_words - 1];
+    packet_end = rx_cycle;
   endtask
 
   function automatic logic [31:0] header_word(int op, int count, logic [15:0] address);
@@ -1810,10 +1811,12 @@
   int start_at [$];
   int retries = 0;
   int train_fall_at = -1000;
+  int train_rise_at = -1000;
   logic train_level = 1'b0;
 
   always @(posedge rx_clk) begin
     if (ad_train === 1'b1 && train_level !== 1'b1) begin
+      train_rise_at = rx_cycle;
       if (rx_cycle - train_fall_at == RETRY_GAP) begin
         retries++;
       end else begin
@@ -2101,6 +2104,8 @@
     logic [31:0] words [16];
     logic [31:0] header_b;
     logic [31:0] status_code;
+    logic [31:0] status_before;
+    logic [31:0] status_after;
 
     // Headers with one half equal to the filler, so that a checker that
     // compared only the other half would arm early.
@@ -2118,6 +2123,19 @@
     write_checked(16'h0001, 32'h3, "pause");
     wait (pwr_rx_good === 1'b1);
     wait_rx(150);
+
+    // revision, writes to STATUS, and no found flags before the first window
+    read_checked(16'h0002, status_before, "STATUS while paused");
+    if (status_before[31:28] != 4'h1) begin
+      fail($sformatf("STATUS %08h, revision expected 1", status_before));
+    end
+    write_checked(16'h0002, 32'hFFFF_FFFF, "STATUS write of ones");
+    write_checked(16'h0002, 32'h0000_0000, "STATUS write of zeros");
+    read_checked(16'h0002, status_after, "STATUS after the writes");
+    if (status_after != status_before) begin
+      fail($sformatf("STATUS %08h after writes to it, %08h before", status_after, status_before));
+    end
+    expect_found(8'h00, 8'hFF, "the pause after the rx reset");
     $display("BENCH: reset values, then seed %08h and header %08h on every lane", far_seed, far_header);
     for (int lane = 0; lane < N_LANES; lane++) begin
       read_registers(lane_address(lane, 0), 4, status, data);
@@ -2214,6 +2232,216 @@
     end
   endtask
 
+  // INJECTED ERRORS
+  // Lanes of the first tile, armed on a correct stream. Lanes 2 to 9 drop
+  // check_en in the write that injects, so that the injected word stays in
+  // the compare stages while the compare clock is stopped. The even lanes'
+  // clock starts again with check_en and the odd lanes' with the next
+  // attempt. Neither may count the word, since the checker is disarmed by
+  // then.
+  localparam logic [31:0] INJECT = 32'h0010_0000;
+  localparam int COUNT_SETTLE = 100;
+  localparam int BIT0_WORDS = 160;
+  logic [31:0] bits_before [LANES_PER_TILE];
+  logic [31:0] words_before [LANES_PER_TILE];
+
+  task automatic read_error_counts(int lane, string what, output logic [31:0] bits, output logic [31:0] words);
+    logic [31:0] status;
+    logic [31:0] data [16];
+    read_registers(lane_address(lane, 5), 2, status, data);
+    expect_status(status, ST_DONE, 2, $sformatf("lane %0d %s", lane, what));
+    bits = data[0];
+    words = data[1];
+  endtask
+
+  task automatic expect_error_counts(int lane, logic [31:0] bits, logic [31:0] words, string what);
+    logic [31:0] read_bits;
+    logic [31:0] read_words;
+    read_error_counts(lane, what, read_bits, read_words);
+    if (read_bits != bits || read_words != words) begin
+      fail($sformatf("lane %0d %s: BIT_ERRORS %0d and WORD_ERRORS %0d, expected %0d and %0d", lane, what,
+                     read_bits, read_words, bits, words));
+    end
+  endtask
+
+  task automatic expect_ctrl(int lane, logic [31:0] ctrl, string what);
+    logic [31:0] value;
+    read_checked(lane_address(lane, 0), value, $sformatf("lane %0d %s", lane, what));
+    if (value != ctrl) begin
+      fail($sformatf("lane %0d %s: CTRL reads %08h, expected %08h", lane, what, value, ctrl));
+    end
+  endtask
+
+  // Bit 0 of each of the lane's next output words sent wrong, and no other.
+  task automatic bit0_errors(int lane, int words);
+    longint first;
+    longint offset;
+    offset = ((model.stream_offset % 16) + 16) % 16;
+    first = stream_words + 2;
+    for (longint word = first; word < first + longint'(words); word++) begin
+      add_flip(lane, 16 * word + offset);
+    end
+  endtask
+
+  task automatic inject_checks();
+    $display("BENCH: injected errors on the first tile");
+    for (int lane = 0; lane < LANES_PER_TILE; lane++) begin
+      read_error_counts(lane, "counters before the injected errors", bits_before[lane], words_before[lane]);
+    end
+
+    // a correct word counts one bit and one word; bit 20 is not stored
+    write_lane_one(0, 0, CTRL_RESET | INJECT, "CTRL with an injected error");
+    expect_ctrl(0, CTRL_RESET, "CTRL after an injected error");
+    wait_rx(COUNT_SETTLE);
+    expect_error_counts(0, bits_before[0] + 1, words_before[0] + 1, "counters after an error on a correct word");
+
+    // a word whose only error is bit 0 then compares as correct
+    bit0_errors(1, BIT0_WORDS);
+    wait_rx(60);
+    write_lane_one(1, 0, CTRL_RESET | INJECT, "CTRL with an injected error");
+    wait_rx(BIT0_WORDS + COUNT_SETTLE);
+    expect_error_counts(1, bits_before[1] + BIT0_WORDS - 1, words_before[1] + BIT0_WORDS - 1,
+                        "counters after an error on words with bit 0 wrong");
+
+    // check_en falling in the same write, then a write with check_en low
+    for (int lane = 2; lane < LANES_PER_TILE; lane += 2) begin
+      write_lane_one(lane, 0, CHECK_OFF | INJECT, "CTRL with check_en falling and an injected error");
+      write_lane_one(lane, 0, CHECK_OFF | INJECT, "CTRL with check_en low and an injected error");
+      expect_ctrl(lane, CHECK_OFF, "CTRL after injected errors with check_en low");
+      write_lane_one(lane, 0, CTRL_RESET, "CTRL with check_en back");
+    end
+    wait_rx(COUNT_SETTLE);
+    for (int lane = 2; lane < LANES_PER_TILE; lane += 2) begin
+      expect_error_counts(lane, bits_before[lane], words_before[lane], "counters after an error injected as check_en fell");
+    end
+  endtask
+
+  task automatic inject_before_attempts();
+    for (int lane = 3; lane < LANES_PER_TILE; lane += 2) begin
+      read_error_counts(lane, "counters before an injected error", bits_before[lane], words_before[lane]);
+      write_lane_one(lane, 0, CHECK_OFF | INJECT, "CTRL with check_en falling and an injected error");
+    end
+  endtask
+
+  // The odd lanes' compare clock has run again in the attempts since.
+  task automatic inject_after_attempts();
+    for (int lane = 3; lane < LANES_PER_TILE; lane += 2) begin
+      expect_error_counts(lane, bits_before[lane], words_before[lane],
+                          "counters after an error injected as check_en fell and attempts since");
+      write_lane_one(lane, 0, CTRL_RESET, "CTRL with check_en back");
+    end
+  endtask
+
+  // FOUND FLAGS OF THE LAST ATTEMPT
+  // TILES reads timed from the rise of ad_train, so that the top takes the
+  // register in a chosen phase. A one-word read on an idle bridge is taken
+  // about READ_TAKEN cycles after its call, from one cycle sooner to four
+  // later with the mgmt clock's phase. The bridge needs BRIDGE_QUIET cycles
+  // after the last response to be idle, since its handshake returns to zero
+  // first.
+  localparam int READ_TAKEN = 12;
+  localparam int BRIDGE_QUIET = 30;
+  localparam int CHECKER_LEAD = 32'h7D;
+  localparam int CHECKER_LENGTH = 32'h60;
+  localparam int WINDOW_AT = CHECKER_LEAD;
+  localparam int GATHER_AT = CHECKER_LEAD + CHECKER_LENGTH;
+  localparam int CHECK_AT = GATHER_AT + 12;
+  localparam int GAP_AT = CHECK_AT + 7;
+
+  // Release 2.1 leaves the field out, so every read must give 0 there.
+  localparam bit FOUND_FIELD = 1'b0;
+
+  task automatic expect_found(logic [7:0] expected, logic [7:0] judged, string phase);
+    logic [31:0] value;
+    if (!FOUND_FIELD) begin
+      expected = 8'h00;
+      judged = 8'hFF;
+    end
+    read_checked(16'h0009, value, $sformatf("TILES in %s", phase));
+    if ((value[23:16] & judged) != (expected & judged)) begin
+      fail($sformatf("TILES %08h in %s, found flags expected %02h (bits %02h)", value, phase, expected, judged));
+    end
+  endtask
+
+  int packet_end = 0;
+
+  task automatic expect_found_at(int rise, int offset, logic [7:0] expected, logic [7:0] judged, string phase);
+    int at;
+    at = rise + offset - READ_TAKEN;
+    if (at < rx_cycle || at < packet_end + BRIDGE_QUIET) begin
+      fail($sformatf("TILES read in %s cannot start in time", phase));
+    end
+    wait_rx(at - rx_cycle);
+    expect_found(expected, judged, phase);
+  endtask
+
+  // DELAY LOAD BELOW ZERO
+  // Every lane takes one skew and LOW_LANE two words more, so that it
+  // arrives two words after all others. It is disabled once it has found
+  // its header and enabled again after the target is taken but before its
+  // delay load, so that the target leaves it out and its load comes to -1.
+  // The lane then stays unlocked and the attempt is repeated. The window is
+  // lengthened to leave room for both writes. A write on an idle bridge is
+  // taken about WRITE_TAKEN cycles after its call. The enable must act
+  // after the target has taken the arrivals and no later than the load. Writes taken from 7 to 1 cycles before CHECK gave the load of -1
+  // in a sweep of the aim (+low_enable_offset), one taken 9 before gave a
+  // normal load, and the mgmt clock moved writes by -2 to +1 from their
+  // aim, so three attempts aim at 4, 3 and 2 cycles before CHECK.
+  localparam int LOW_LANE = 6 * LANES_PER_TILE + 7;
+  localparam int LOW_LENGTH = 192;
+  localparam int WRITE_TAKEN = 16;
+  int low_enable_offset = -4;
+
+  task automatic write_at(int rise, int offset, logic [15:0] address, logic [31:0] value, string what);
+    int at;
+    at = rise + offset - WRITE_TAKEN;
+    if (at < rx_cycle || at < packet_end + BRIDGE_QUIET) begin
+      fail($sformatf("%s cannot start in time", what));
+    end
+    wait_rx(at - rx_cycle);
+    write_checked(address, value, what);
+  endtask
+
+  task automatic delay_load_below_zero();
+    longint common;
+    int rise;
+    int retries_before;
+    void'($value$plusargs("low_enable_offset=%d", low_enable_offset));
+    $display("BENCH: delay load of -1 on lane %0d", LOW_LANE);
+    write_checked(16'h0004, LOW_LENGTH, "long window");
+    write_checked(16'h0001, 32'h101, "retrain with one skew and a late lane");
+    wait_train(1'b1, 300, "retrain with one skew and a late lane");
+    common = lane_skew[0];
+    for (int lane = 0; lane < N_LANES; lane++) begin
+      lane_skew[lane] = common;
+      lane_drift[lane] = 0;
+    end
+    lane_skew[LOW_LANE] = common + 32 * UNIT;
+    wait_valid(2500, "lock with one skew and a late lane");
+    wait_rx(100);
+
+    for (int aim = low_enable_offset; aim < low_enable_offset + 3; aim++) begin
+      retries_before = retries;
+      write_checked(16'h0001, 32'h101, "retrain for the load below zero");
+      wait_train(1'b1, 300, "retrain for the load below zero");
+      wait_rx(1);
+      rise = train_rise_at;
+      while (!model.matched[LOW_LANE] && rx_cycle < rise + CHECKER_LEAD + LOW_LENGTH) begin
+        wait_rx(1);
+      end
+      wait_rx(BRIDGE_QUIET);
+      write_checked(lane_address(LOW_LANE, 0), LANE_OFF, "late lane off after its header");
+      write_at(rise, CHECKER_LEAD + LOW_LENGTH + 12 + aim, lane_address(LOW_LANE, 0), CTRL_RESET,
+               "late lane on before its load");
+      wait_valid(2500, "lock after the load below zero");
+      if (retries == retries_before) begin
+        fail($sformatf("the attempt locked with a delay load of -1 on lane %0d (aim %0d)", LOW_LANE, aim));
+      end
+    end
+    write_checked(16'h0004, CHECKER_LENGTH, "window length back");
+    wait_rx(100);
+  endtask
+
   task automatic test_checker();
     localparam int TILE_LANES = LANES_PER_TILE;
     logic [31:0] ctrl [N_LANES];
@@ -2227,6 +2455,7 @@
     int wraps [$];
     int slip_override;
     int delay_override;
+    int rise;
 
     // every field of the first tile's lanes both ways, written while paused
     set_latest_lane(5 * LANES_PER_TILE + 1);
@@ -2317,22 +2546,70 @@
     for (int lane = 0; lane < TILE_LANES; lane++) begin
       write_lane_one(lane, 2, wrong_header, "HEADER that the far end never sends");
     end
+    expect_found(8'hFF, 8'hFF, "IDLE before the failing attempts");
     write_checked(16'h0001, 32'h101, "retrain with wrong headers");
     wait_train(1'b1, 300, "retrain with wrong headers");
+    wait_rx(1);
+    expect_found_at(train_rise_at, 80, 8'hFF, 8'hFF, "LEAD of the first failing attempt");
     for (int lane = 0; lane < TILE_LANES; lane += 2) begin
       wait_rise(600, "repeated attempt with wrong headers");
+      rise = rx_cycle;
       for (int n = lane; n < lane + 2; n++) begin
         read_checked(lane_address(n, 3), state, "STATUS in a failing attempt");
         if (state[18] || state[19]) begin
           fail($sformatf("lane %0d STATUS %08h, without its header the lane is neither locked nor armed", n, state));
         end
       end
-    end
+      case (lane)
+        0: expect_found_at(rise, GATHER_AT - 12, 8'hFE, 8'hFF, "WINDOW after the arrivals");
+        2: expect_found_at(rise, GATHER_AT + 4, 8'hFE, 8'hFF, "GATHER");
+        4: expect_found_at(rise, CHECK_AT + 2, 8'hFE, 8'hFF, "CHECK");
+        default: ;
+      endcase
+    end
+    wait_rise(600, "repeated attempt with wrong headers");
+    rise = rx_cycle;
+    expect_found_at(rise, 50, 8'hFE, 8'hFF, "LEAD of a repeated failing attempt");
+    expect_found_at(rise, WINDOW_AT + 8, 8'h00, 8'h01, "WINDOW before the arrivals");
+    expect_found_at(rise, GAP_AT + 6, 8'hFE, 8'hFF, "GAP");
     for (int lane = 0; lane < TILE_LANES; lane++) begin
       write_lane_one(lane, 2, far_header, "HEADER back");
     end
     wait_valid(3000, "lock with the headers back");
     wait_rx(100);
+    expect_found(8'hFF, 8'hFF, "IDLE after a passing attempt");
+    inject_checks();
+    inject_before_attempts();
+
+    // A lane disabled through an attempt has no header, and enabling it
+    // afterwards changes its tile's flag only at the next window. The
+    // attempt also starts the odd lanes' compare clocks again.
+    write_lane_one(LANES_PER_TILE + 1, 0, LANE_OFF, "CTRL lane off for an attempt");
+    write_checked(16'h0001, 32'h101, "retrain for the found flags in TAIL");
+    wait_train(1'b1, 300, "retrain for the found flags in TAIL");
+    wait_rx(1);
+    expect_found_at(train_rise_at, GAP_AT + 6, 8'hFF, 8'hFF, "TAIL");
+    wait_valid(2500, "lock after the retrain for TAIL");
+    write_lane_one(LANES_PER_TILE + 1, 0, CTRL_RESET, "CTRL lane on after an attempt");
+    expect_found(8'hFF, 8'hFF, "IDLE after a lane without header was enabled");
+    inject_after_attempts();
+
+    // power cycle with pause: 0 until the next window
+    $display("BENCH: found flags over a power cycle");
+    write_checked(16'h0001, 32'h2, "power off with pause");
+    wait (pwr_rx_on === 1'b0);
+    wait_rx(20);
+    write_checked(16'h0001, 32'h3, "power on with pause");
+    wait (pwr_rx_good === 1'b1);
+    wait_rx(200);
+    expect_found(8'h00, 8'hFF, "the pause after a power cycle");
+    write_checked(16'h0001, 32'h203, "resume after the power cycle");
+    wait_train(1'b1, 300, "attempt after the power cycle");
+    wait_rx(1);
+    expect_found_at(train_rise_at, 80, 8'h00, 8'hFF, "LEAD after the power cycle");
+    wait_valid(2500, "lock after the power cycle");
+    wait_rx(100);
+    expect_found(8'hFF, 8'hFF, "IDLE after the power cycle");
 
     // integral path with the largest gain on the first tile; the lanes see
     // no transitions while the gain changes, so the integrals stay exact
@@ -2354,6 +2631,7 @@
     wait_train(1'b1, 300, "retrain after the integral gain");
     wait_valid(3000, "lock after the integral gain");
     wait_rx(200);
+    delay_load_below_zero();
   endtask
 
   task automatic run_test();
