`timescale 1ns/1ps

module rxpt_inject_tb;
  import rxpt_pkg::*;
  import rxpt_tb_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    forever begin
      #0.333;
      clk = ~clk;
    end
  end

  // LANE REGISTERS AND CHECKER
  logic        reg_sel = 1'b0;
  logic [7:0]  reg_writes = '0;
  logic [3:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        active = 1'b0;
  logic        locked = 1'b1;
  logic [1:0]  new_words = '0;
  logic [15:0] newest = '0;
  logic [15:0] previous = '0;

  logic        lane_en;
  logic        check_en;
  logic        slip_override_en;
  logic        delay_override_en;
  logic [3:0]  slip_override;
  logic [3:0]  delay_override;
  logic [2:0]  kp_shift;
  logic [2:0]  ki_shift;
  logic        integral_en;
  logic [30:0] seed;
  logic [31:0] header;
  logic        armed;
  logic [4:0]  bit_count;
  logic        word_error;
  logic        inject;
  logic        check_clk;

  rxpt_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (active | check_en | ~rst_n),
    .test_enable (1'b0),
    .gclk        (check_clk)
  );

  rxpt_prbs_checker u_checker (
    .rx_clk           (clk),
    .clk              (check_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .lane_en          (lane_en),
    .check_en         (check_en),
    .active           (active),
    .locked           (locked),
    .header           (header),
    .seed             (seed),
    .new_words        (new_words),
    .newest_aligned   (newest),
    .previous_aligned (previous),
    .inject           (inject),
    .armed            (armed),
    .bit_count        (bit_count),
    .word_error       (word_error)
  );

  rxpt_lane_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .reg_sel           (reg_sel),
    .reg_writes        (reg_writes),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .lane_en           (lane_en),
    .check_en          (check_en),
    .slip_override_en  (slip_override_en),
    .delay_override_en (delay_override_en),
    .slip_override     (slip_override),
    .delay_override    (delay_override),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .integral_en       (integral_en),
    .seed              (seed),
    .header            (header),
    .code              ('0),
    .swap              (1'b0),
    .slip              ('0),
    .delay             ('0),
    .found             (1'b1),
    .lane_error        (1'b0),
    .locked            (locked),
    .armed             (armed),
    .arrival           ('0),
    .integral          ('0),
    .bit_count         (bit_count),
    .word_error        (word_error),
    .inject            (inject)
  );

  // ALIGNED WORDS
  // One cycle of the delay line's head: new_words words of the sequence
  // enter, the newest with error bits, or none in a carry up. A register
  // access may go with it.
  localparam logic [31:0] INJECT = 32'h0010_0000;
  localparam logic [31:0] CHECK_OFF = CTRL_RESET & ~32'h2;
  logic [30:0] sequence_state;
  int errors = 0;

  task automatic tick(int words, logic [15:0] error, bit write = 1'b0, logic [3:0] address = '0,
                      logic [31:0] data = '0, bit read = 1'b0);
    @(negedge clk);
    new_words = 2'(words);
    if (words == 2) begin
      previous = prbs_word(sequence_state);
      sequence_state = prbs_advance(sequence_state);
    end else if (words == 1) begin
      previous = newest;
    end
    if (words != 0) begin
      newest = prbs_word(sequence_state) ^ error;
      sequence_state = prbs_advance(sequence_state);
    end
    reg_sel = write || read;
    reg_writes = write ? (8'h01 << address) : 8'h00;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic run(int cycles);
    repeat (cycles) tick(1, 16'h0000);
  endtask

  task automatic read(logic [3:0] address, output logic [31:0] value);
    tick(1, 16'h0000, 1'b0, address, '0, 1'b1);
    @(posedge clk);
    #0.1;
    value = reg_rdata;
  endtask

  task automatic expect_counts(logic [31:0] bits, logic [31:0] words, string what);
    logic [31:0] bits_read;
    logic [31:0] words_read;
    run(6);
    read(4'h5, bits_read);
    read(4'h6, words_read);
    if (bits_read !== bits || words_read !== words) begin
      errors++;
      $display("BENCH FAIL: %s: BIT_ERRORS %08h and WORD_ERRORS %08h, expected %08h and %08h", what, bits_read,
               words_read, bits, words);
    end
  endtask

  task automatic clear_counts();
    tick(1, 16'h0000, 1'b1, 4'h5, '0);
    tick(1, 16'h0000, 1'b1, 4'h6, '0);
    expect_counts(0, 0, "counters cleared");
  endtask

  // The counters have no load port, so the bench sets them directly.
  task automatic preset_counts(logic [31:0] bits, logic [31:0] words);
    tick(1, 16'h0000);
    u_regs.bit_errors = bits;
    u_regs.word_errors = words;
  endtask

  // An attempt starts the header search, and the header then arms the
  // checker on the sequence from the seed.
  task automatic rearm();
    tick(1, 16'h0000);
    active = 1'b1;
    run(4);
    @(negedge clk);
    active = 1'b0;
    new_words = 2'd1;
    previous = newest;
    newest = header[15:0];
    @(negedge clk);
    previous = header[15:0];
    newest = header[31:16];
    sequence_state = seed;
    run(20);
    if (armed !== 1'b1) begin
      errors++;
      $display("BENCH FAIL: the checker did not arm on the header");
    end
  endtask

  initial begin
    logic [31:0] value;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rearm();
    expect_counts(0, 0, "counters after arming on a correct sequence");

    $display("BENCH: injected error on a correct word, and bit 20 reads 0");
    tick(1, 16'h0000, 1'b1, 4'h0, CTRL_RESET | INJECT);
    expect_counts(1, 1, "error injected on a correct word");
    read(4'h0, value);
    if (value !== CTRL_RESET) begin
      errors++;
      $display("BENCH FAIL: CTRL reads %08h after a write of %08h", value, CTRL_RESET | INJECT);
    end

    $display("BENCH: words whose only error is bit 0, with and without an injected error");
    tick(1, 16'h0001);
    expect_counts(2, 2, "word with bit 0 wrong");
    tick(1, 16'h0001, 1'b1, 4'h0, CTRL_RESET | INJECT);
    expect_counts(2, 2, "error injected on a word with bit 0 wrong");
    tick(1, 16'h0003, 1'b1, 4'h0, CTRL_RESET | INJECT);
    expect_counts(3, 3, "error injected on a word with bits 0 and 1 wrong");

    $display("BENCH: injected error in a carry up and with two new words");
    tick(0, 16'h0000, 1'b1, 4'h0, CTRL_RESET | INJECT);
    expect_counts(3, 3, "error injected in a cycle with no new word");
    tick(2, 16'h0000, 1'b1, 4'h0, CTRL_RESET | INJECT);
    expect_counts(4, 4, "error injected with two new words");
    tick(2, 16'h0001, 1'b1, 4'h0, CTRL_RESET | INJECT);
    expect_counts(4, 4, "error injected with two new words, the second with bit 0 wrong");

    $display("BENCH: injected errors on saturated counters");
    preset_counts(32'hFFFF_FFFE, 32'hFFFF_FFFE);
    tick(1, 16'h0000, 1'b1, 4'h0, CTRL_RESET | INJECT);
    expect_counts(32'hFFFF_FFFF, 32'hFFFF_FFFF, "error injected one below saturation");
    tick(1, 16'h0000, 1'b1, 4'h0, CTRL_RESET | INJECT);
    expect_counts(32'hFFFF_FFFF, 32'hFFFF_FFFF, "error injected on saturated counters");
    tick(1, 16'h8421);
    expect_counts(32'hFFFF_FFFF, 32'hFFFF_FFFF, "word with four bits wrong on saturated counters");
    preset_counts(32'h0000_FFFF, 32'h0000_FFFF);
    tick(1, 16'h0000, 1'b1, 4'h0, CTRL_RESET | INJECT);
    expect_counts(32'h0001_0000, 32'h0001_0000, "error injected with a carry into the high half");
    clear_counts();

    $display("BENCH: check_en falling in the injecting write, then low, then back");
    tick(1, 16'h0000, 1'b1, 4'h0, CHECK_OFF | INJECT);
    expect_counts(0, 0, "error injected as check_en fell");
    tick(1, 16'h0000, 1'b1, 4'h0, CHECK_OFF | INJECT);
    expect_counts(0, 0, "error injected with check_en low");
    tick(1, 16'h0000, 1'b1, 4'h0, CTRL_RESET);
    expect_counts(0, 0, "check_en back after errors injected with check_en low");
    if (armed !== 1'b0) begin
      errors++;
      $display("BENCH FAIL: the checker stayed armed with check_en low");
    end

    $display("BENCH: injected error into a disarmed checker, then into an attempt");
    tick(1, 16'h0000, 1'b1, 4'h0, CTRL_RESET | INJECT);
    expect_counts(0, 0, "error injected with the checker disarmed");
    rearm();
    tick(1, 16'h0000, 1'b1, 4'h0, CHECK_OFF | INJECT);
    tick(1, 16'h0000);
    active = 1'b1;
    run(10);
    tick(1, 16'h0000);
    active = 1'b0;
    tick(1, 16'h0000, 1'b1, 4'h0, CTRL_RESET);
    expect_counts(0, 0, "error injected as check_en fell, then an attempt");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
