// PRBS31 checker on the aligned words, armed by the training header.
module rxpt_prbs_checker
  import rxpt_pkg::*;
(
  input  logic              rx_clk,           // arming state
  input  logic              clk,              // gated, compare pipeline
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              lane_en,
  input  logic              check_en,
  input  logic              active,
  input  logic              locked,
  input  logic [31:0]       header,
  input  logic [30:0]       seed,
  input  logic [1:0]        new_words,
  input  logic [WORD_W-1:0] newest_aligned,
  input  logic [WORD_W-1:0] previous_aligned,
  input  logic              inject,
  output logic              armed,
  output logic [4:0]        bit_count,
  output logic              word_error
);

  logic              active_last;
  logic              searching;
  logic              new_word;
  logic              header_seen;
  logic              disarm;
  logic              arm;
  logic              sequence_clk;
  logic [30:0]       sequence_bits;
  logic [30:0]       sequence_base;
  logic [30:0]       advanced_once;
  logic [30:0]       advanced_twice;
  logic [WORD_W-1:0] expected;
  logic [WORD_W-1:0] difference;
  logic              counted;
  logic [4:0]        ones;

  // HEADER
  // The header compare is registered, and the cycle after it arms the
  // checker and checks the first word of the sequence at once.
  assign new_word = (new_words != 2'd0) & lane_en;

  always_ff @(posedge clk) begin
    header_seen <= new_word && (previous_aligned == header[15:0])
                   && (newest_aligned == header[31:16]);
  end

  // ARMING
  // Arming runs on the free clock, so that the checker is disarmed while its
  // own clock is stopped. It then waits for the next attempt, because the
  // sequence is lost.
  assign disarm = ~lane_en | (~check_en & ~active);
  assign arm = searching & header_seen & ~disarm;

  always_ff @(posedge rx_clk) begin
    active_last <= active;
  end

  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
      armed <= 1'b0;
    end else if (active && !active_last) begin
      searching <= 1'b1;
      armed <= 1'b0;
    end else if (disarm) begin
      searching <= 1'b0;
      armed <= 1'b0;
    end else if (arm) begin
      searching <= 1'b0;
      armed <= 1'b1;
    end
  end

  // SEQUENCE
  // The register holds the next 31 bits of the sequence, oldest in bit 0.
  // A cycle that added two words to the delay line compares only the
  // second, and the sequence moves on by both.
  assign sequence_base = arm ? seed : sequence_bits;

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      if (k < 15) begin
        advanced_once[k] = sequence_base[k + 16];
      end else begin
        advanced_once[k] = sequence_base[k - 15] ^ sequence_base[k - 12];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      if (k < 15) begin
        advanced_twice[k] = advanced_once[k + 16];
      end else begin
        advanced_twice[k] = advanced_once[k - 15] ^ advanced_once[k - 12];
      end
    end
  end

  assign expected = (new_words == 2'd2) ? advanced_once[WORD_W-1:0] : sequence_base[WORD_W-1:0];

  // The gate opens where the compare clock runs and the sequence moves.
  rxpt_clock_gate u_sequence_gate (
    .clk         (rx_clk),
    .enable      (arm | (armed & new_word & (check_en | active)) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!new_word) begin
      sequence_bits <= sequence_base;
    end else if (new_words == 2'd2) begin
      sequence_bits <= advanced_twice;
    end else begin
      sequence_bits <= advanced_once;
    end
  end

  // COMPARE
  // An injected error inverts received bit 0 of the word compared at this
  // edge; the counters then treat it as any other difference.
  always_ff @(posedge clk) begin
    difference <= newest_aligned ^ expected ^ {{(WORD_W-1){1'b0}}, inject};
  end

  always_comb begin
    ones = '0;
    for (int k = 0; k < WORD_W; k++) begin
      ones = ones + {4'b0000, difference[k]};
    end
  end

  // The compare stages take no reset: the reset clears new_words, which
  // holds counted and both outputs at zero until it is released.
  always_ff @(posedge clk) begin
    counted <= (armed | arm) & new_word & check_en & locked & ~active;
    bit_count <= counted ? ones : 5'd0;
    word_error <= counted & (|difference);
  end

endmodule
