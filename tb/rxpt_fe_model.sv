`timescale 1ns/1ps

module rxpt_fe_model
  import rxpt_pkg::*;
  import rxpt_tb_pkg::*;
(
  input  logic                          rx_clk,
  input  logic [N_LANES*CODE_W-1:0]     fe_pi_code,
  input  logic [ILO_W-1:0]              fe_ilo_code,
  output logic [N_LANES*WORD_W-1:0]     fe_data,
  output logic [N_LANES*WORD_W-1:0]     fe_edge
);

  // CODE DELAY
  // The code seen at an edge was launched one edge earlier, and one more
  // register makes FE_CODE_DELAY edges from launch to capture.
  logic [N_LANES*CODE_W-1:0] code_held;
  logic [ILO_W-1:0] ilo_held;

  logic [N_LANES*WORD_W-1:0] data_next;
  logic [N_LANES*WORD_W-1:0] edge_next;

  initial begin
    code_held = '0;
    ilo_held = 8'd128;
    fe_data = '0;
    fe_edge = '0;
    fe_phase = phase_start;
  end

  // JITTER MASKS
  // Slots whose jittered time crosses into the previous or the next bit.
  function automatic void jitter_masks(longint fraction, output logic [15:0] earlier,
                                       output logic [15:0] later);
    longint offset;
    longint unsigned draw;
    earlier = '0;
    later = '0;
    if (jitter_peak == 0) begin
      return;
    end
    if (fraction >= jitter_peak && fraction + jitter_peak < UNIT) begin
      return;
    end
    for (int k = 0; k < 16; k++) begin
      if ((k & 3) == 0) begin
        draw = next_jitter();
      end
      offset = longint'(draw[15:0]) * 2 * jitter_peak / 65536 - jitter_peak;
      draw = draw >> 16;
      if (fraction + offset < 0) begin
        earlier[k] = 1'b1;
      end else if (fraction + offset >= UNIT) begin
        later[k] = 1'b1;
      end
    end
  endfunction

  // SAMPLE ONE WORD
  function automatic logic [15:0] sample_word(int lane, longint when);
    longint first_bit;
    longint fraction;
    logic [31:0] bits;
    logic [15:0] earlier;
    logic [15:0] later;
    first_bit = when >>> FRACTION_BITS;
    fraction = when & (UNIT - 1);
    bits = stream_bits(lane, first_bit - 1);
    jitter_masks(fraction, earlier, later);
    return (bits[16:1] & ~(earlier | later)) | (bits[15:0] & earlier) | (bits[17:2] & later);
  endfunction

  // SAMPLING
  always @(posedge rx_clk) begin
    longint capture;
    longint base;
    longint when;
    int code;
    fe_cycle = fe_cycle + 1;
    capture = longint'(fe_cycle) + 1;
    base = (16 * (capture + WORD_OFFSET)) <<< FRACTION_BITS;
    fe_phase = fe_phase + (longint'(ilo_held) - 128) * ilo_step - frequency_error;
    for (int lane = 0; lane < N_LANES; lane++) begin
      code = int'(code_held[lane*CODE_W +: CODE_W]);
      lane_skew[lane] = lane_skew[lane] + lane_drift[lane];
      when = base + (longint'(code) <<< 9) + fe_phase - lane_skew[lane];
      data_next[lane*WORD_W +: WORD_W] = sample_word(lane, when);
      edge_next[lane*WORD_W +: WORD_W] = sample_word(lane, when - UNIT / 2);
      capture_first_bit[lane][int'(capture % CAPTURE_RING)] = when >>> FRACTION_BITS;
    end
    fe_data <= data_next;
    fe_edge <= edge_next;
    code_held = fe_pi_code;
    ilo_held = fe_ilo_code;
  end

endmodule
