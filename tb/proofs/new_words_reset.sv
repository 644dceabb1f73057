// A lane's checker and registers fed from new_words that loads 1 in place of 0 in reset, against the design.
module new_words_reset_miter
  import rxpt_pkg::*;
(
  input  logic                 rx_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // ALIGNER
  input  logic [1:0]           next_words,
  input  logic [WORD_W-1:0]    newest_aligned,
  input  logic [WORD_W-1:0]    previous_aligned,
`ifdef ANY_WORD
  input  logic                 stray_word,      // the check's own bad case: a word count of 1 at any time
`endif

  // TILE
  input  logic                 rt_active,
  input  logic                 reg_sel,
  input  logic [7:0]           reg_writes,
  input  logic [3:0]           reg_addr,
  input  logic [31:0]          reg_wdata,

  // REST OF THE LANE
  input  logic [CODE_W-1:0]    code,
  input  logic                 swap,
  input  logic [3:0]           slip,
  input  logic [3:0]           delay,
  input  logic                 found,
  input  logic                 lane_error,
  input  logic                 locked,
  input  logic [ARRIVAL_W-1:0] arrival,
  input  logic signed [15:0]   integral
);

  logic [1:0]  new_words [2];
  logic        armed [2];
  logic [4:0]  bit_count [2];
  logic        word_error [2];
  logic [31:0] reg_rdata [2];
  logic        lane_en [2];
  logic        check_en [2];
  logic        inject [2];
  logic        active;

`ifndef ANY_WORD
  logic stray_word;
  assign stray_word = 1'b0;
`endif

  // ATTEMPT FLAG
  // As the tile registers it for its lanes, cleared by the same reset.
  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= rt_active;
    end
  end

  // DESIGN (0) AND MUTANT (1)
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        datapath_clk;
    logic        check_clk;
    logic [30:0] seed;
    logic [31:0] header;

    // As in the lane: the reset opens both gates.
    rxpt_clock_gate u_datapath_gate (
      .clk         (rx_clk),
      .enable      (lane_en[copy] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (datapath_clk)
    );

    rxpt_clock_gate u_check_gate (
      .clk         (rx_clk),
      .enable      (active | check_en[copy] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (check_clk)
    );

    // The aligner writes one word, none (a carry up) or two (a carry down).
    always_ff @(posedge datapath_clk) begin
      if (!rst_n) begin
        new_words[copy] <= 2'(copy);
      end else begin
        new_words[copy] <= (copy == 1 && stray_word) ? 2'd1 : next_words;
      end
    end

    rxpt_prbs_checker u_prbs_checker (
      .rx_clk           (rx_clk),
      .clk              (check_clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .lane_en          (lane_en[copy]),
      .check_en         (check_en[copy]),
      .active           (active),
      .locked           (locked),
      .header           (header),
      .seed             (seed),
      .new_words        (new_words[copy]),
      .newest_aligned   (newest_aligned),
      .previous_aligned (previous_aligned),
      .inject           (inject[copy]),
      .armed            (armed[copy]),
      .bit_count        (bit_count[copy]),
      .word_error       (word_error[copy])
    );

    rxpt_lane_regs u_lane_regs (
      .clk               (rx_clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .reg_sel           (reg_sel),
      .reg_writes        (reg_writes),
      .reg_addr          (reg_addr),
      .reg_wdata         (reg_wdata),
      .reg_rdata         (reg_rdata[copy]),
      .lane_en           (lane_en[copy]),
      .check_en          (check_en[copy]),
      .slip_override_en  (),
      .delay_override_en (),
      .slip_override     (),
      .delay_override    (),
      .kp_shift          (),
      .ki_shift          (),
      .integral_en       (),
      .seed              (seed),
      .header            (header),
      .code              (code),
      .swap              (swap),
      .slip              (slip),
      .delay             (delay),
      .found             (found),
      .lane_error        (lane_error),
      .locked            (locked),
      .armed             (armed[copy]),
      .arrival           (arrival),
      .integral          (integral),
      .bit_count         (bit_count[copy]),
      .word_error        (word_error[copy]),
      .inject            (inject[copy])
    );
  end

  // EQUAL OUTPUTS
  // Every flop starts at 0, and the run starts in reset. new_words reaches
  // the lane's ports only through the checker and the lane's registers.
  logic started = 1'b0;

  always_ff @(posedge rx_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (next_words != 2'd3);
    if (!started) begin
      assume (!rst_n);
    end
    assert (reg_rdata[0] == reg_rdata[1] && armed[0] == armed[1]);
    assert (bit_count[0] == bit_count[1] && word_error[0] == word_error[1]);
  end

endmodule
