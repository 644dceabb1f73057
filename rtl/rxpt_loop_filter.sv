// Second-order loop filter and phase accumulator that drive the interpolator code.
module rxpt_loop_filter
  import rxpt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [15:0]              partial_sum,   // edge 2
  input  logic [2:0]               kp_shift,
  input  logic [2:0]               ki_shift,
  input  logic                     integral_en,
  output logic signed [VOTE_W-1:0] net_vote,      // edge 3 input
  output logic [CODE_W-1:0]        code,          // edge 5
  output logic                     code_swap,     // edge 5, with the code
  output logic                     word_swap,     // for the word in the input register
  output logic                     step_up,       // for the word in the input register
  output logic                     step_down,
  output logic                     launch_up,     // a step leaves with the code at the next edge
  output logic                     launch_down,
  output logic [FE_CODE_DELAY:0]   up_flight,     // steps launched and not yet at the input register
  output logic [FE_CODE_DELAY:0]   down_flight,
  output logic signed [15:0]       integral
);

  localparam int STEP_STAGES = FE_CODE_DELAY + 1;
  localparam logic [CODE_W-1:0] RISE_BELOW = CODE_W'(16);
  localparam logic [CODE_W-1:0] RISE_FROM = CODE_W'(112);
  localparam logic [CODE_W-1:0] FALL_FROM = CODE_W'(40);
  localparam logic [CODE_W-1:0] FALL_TO = CODE_W'(88);

  logic signed [15:0]       vote_wide;
  logic signed [15:0]       proportional_term;
  logic signed [15:0]       integral_term;
  logic signed [16:0]       integral_sum;
  logic signed [15:0]       integral_next;
  logic [15:0]              phase;
  logic [15:0]              phase_next;
  logic [CODE_W-1:0]        lane_code_next;
  logic                     swap;
  logic                     swap_next;
  logic                     swap_up;
  logic                     swap_down;
  logic [STEP_STAGES-1:0]   swap_pipe;
  logic [STEP_STAGES-1:0]   up_pipe;
  logic [STEP_STAGES-1:0]   down_pipe;

  // NET VOTE
  assign net_vote = VOTE_W'(signed'(partial_sum[3:0]))
                  + VOTE_W'(signed'(partial_sum[7:4]))
                  + VOTE_W'(signed'(partial_sum[11:8]))
                  + VOTE_W'(signed'(partial_sum[15:12]));

  // GAIN SHIFTS
  // Both terms are shifted in the net vote stage, because the shift and the
  // three-operand phase add do not fit one cycle together. They need no reset
  // of their own, since the reset clears the partial sums a cycle before them.
  assign vote_wide = 16'(net_vote);

  always_ff @(posedge clk) begin
    proportional_term <= vote_wide <<< kp_shift;
    integral_term <= vote_wide <<< ki_shift;
  end

  // INTEGRAL AND PHASE
  assign integral_sum = 17'(integral) + 17'(integral_term);

  always_comb begin
    if (integral_sum[16] != integral_sum[15]) begin
      integral_next = integral_sum[16] ? 16'sh8000 : 16'sh7FFF;
    end else begin
      integral_next = integral_sum[15:0];
    end
  end

  assign phase_next = phase + proportional_term + 16'(integral >>> 6);

  // SAMPLER SWAP
  // The swap moves the front end's code by half a unit interval, which
  // keeps the code register away from its wrap. Each bound is 24 codes or
  // more from the next, so a dither at one bound never reaches another.
  assign lane_code_next = phase_next[15:16-CODE_W];

  always_comb begin
    if (swap) begin
      swap_next = (lane_code_next < FALL_FROM) || (lane_code_next > FALL_TO);
    end else begin
      swap_next = (lane_code_next < RISE_BELOW) || (lane_code_next >= RISE_FROM);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integral <= '0;
      phase <= '0;
      swap <= 1'b0;
    end else begin
      integral <= integral_en ? integral_next : 16'sd0;
      phase <= phase_next;
      swap <= swap_next;
    end
  end

  // CODE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code <= '0;
    end else begin
      code <= {phase[15] ^ swap, phase[14:16-CODE_W]};
    end
  end

  // WORD STEPS
  // A swap change with the lane code in its upper half moves the sampling
  // point by a whole unit interval: a rise one earlier, a fall one later.
  // The step and the swap reach the lane's input selection with the first
  // word that the front end samples at the new code, FE_CODE_DELAY edges
  // after the code register changes. The pipes fill with zeros from the
  // reset swap flag and phase within the reset, so they have no reset.
  assign swap_up = swap & ~code_swap & phase[15];
  assign swap_down = ~swap & code_swap & phase[15];

  always_ff @(posedge clk) begin
    swap_pipe <= {swap_pipe[STEP_STAGES-2:0], swap};
    up_pipe <= {up_pipe[STEP_STAGES-2:0], swap_up};
    down_pipe <= {down_pipe[STEP_STAGES-2:0], swap_down};
  end

  assign code_swap = swap_pipe[0];
  assign word_swap = swap_pipe[STEP_STAGES-1];
  assign step_up = up_pipe[STEP_STAGES-1];
  assign step_down = down_pipe[STEP_STAGES-1];
  assign launch_up = swap_up;
  assign launch_down = swap_down;
  assign up_flight = up_pipe;
  assign down_flight = down_pipe;

endmodule
