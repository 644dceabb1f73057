`timescale 1ns/1ps

module rxpt_far_end
  import rxpt_pkg::*;
  import rxpt_tb_pkg::*;
(
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic ad_train,
  input  logic pwr_rx_on
);

  typedef enum int {IDLE, FILLER, HEADER, PAYLOAD} far_mode_t;

  far_mode_t mode = IDLE;
  int words_left = 0;
  int cycle = 0;
  logic train_seen = 1'b0;
  logic [30:0] prbs_state;

  // PENDING EVENTS
  // Word index at which the far end starts a response or falls idle.
  longint start_word = -1;
  longint idle_word = -1;

  initial begin
    for (longint n = 0; n < RING_WORDS; n++) begin
      stream_ring[int'(n)] = 16'h0000;
    end
    stream_words = WORD_OFFSET + LOOKAHEAD + 1;
    prbs_state = far_seed;
  end

  always @(negedge rx_clk) begin
    longint now_word;
    logic [15:0] word;
    cycle = cycle + 1;
    now_word = longint'(cycle) + WORD_OFFSET + FLIGHT;

    if (ad_train === 1'b1 && train_seen !== 1'b1) begin
      start_word = now_word;
    end
    train_seen = ad_train;
    if ((rx_rst_n !== 1'b1 || pwr_rx_on !== 1'b1) && (mode != IDLE || start_word >= 0) && idle_word < 0) begin
      idle_word = now_word;
    end

    while (stream_words <= longint'(cycle) + WORD_OFFSET + LOOKAHEAD) begin
      if (start_word >= 0 && stream_words >= start_word) begin
        mode = FILLER;
        words_left = filler_words;
        start_word = -1;
        response_start = stream_words;
        responses++;
      end
      if (idle_word >= 0 && stream_words >= idle_word) begin
        mode = IDLE;
        idle_word = -1;
      end
      case (mode)
        FILLER: begin
          word = 16'hAAAA;
          words_left--;
          if (words_left == 0) begin
            mode = HEADER;
            words_left = 2;
            header_start = stream_words + 1;
          end
        end
        HEADER: begin
          word = (words_left == 2) ? far_header[15:0] : far_header[31:16];
          words_left--;
          if (words_left == 0) begin
            mode = PAYLOAD;
            prbs_state = far_seed;
            payload_start = stream_words + 1;
          end
        end
        PAYLOAD: begin
          word = prbs_word(prbs_state);
          prbs_state = prbs_advance(prbs_state);
        end
        default: begin
          word = 16'h0000;
          if (idle_payload) begin
            word = prbs_word(prbs_state);
            prbs_state = prbs_advance(prbs_state);
          end
        end
      endcase
      stream_ring[int'(stream_words & (RING_WORDS - 1))] = word;
      stream_words++;
    end
  end

endmodule
