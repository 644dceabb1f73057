// A lane's phase detector and loop filter, with free words and settings, keep the step facts.
module loop_steps_check
  import rxpt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [WORD_W-1:0] data_word,
  input  logic [WORD_W-1:0] edge_word,
  input  logic [2:0]        kp_shift,
  input  logic [2:0]        ki_shift,
  input  logic              integral_en,
  input  logic              mark
);

  localparam int RESET_MIN = 8;        // cycles, the tile holds its reset far longer

  logic [15:0] partial_sum;
  logic        launch_up;
  logic        launch_down;

  rxpt_phase_detector u_phase_detector (
    .clk         (clk),
    .rst_n       (rst_n),
    .data_word   (data_word),
    .edge_word   (edge_word),
    .partial_sum (partial_sum)
  );

  rxpt_loop_filter u_loop_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .partial_sum (partial_sum),
    .kp_shift    (kp_shift),
    .ki_shift    (ki_shift),
    .integral_en (integral_en),
    .net_vote    (),
    .code        (),
    .code_swap   (),
    .word_swap   (),
    .step_up     (),
    .step_down   (),
    .launch_up   (launch_up),
    .launch_down (launch_down),
    .up_flight   (),
    .down_flight (),
    .integral    ()
  );

  // FACTS
  step_history #(
    .CHECK (1'b1)
  ) u_steps (
    .clk         (clk),
    .rst_n       (rst_n),
    .launch_up   (launch_up),
    .launch_down (launch_down),
    .mark        (mark)
  );

  // RESET
  // Every flop starts at 0 and the run starts in reset. A reset lasts at
  // least RESET_MIN cycles.
  logic       started = 1'b0;
  logic [3:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_cycles <= rst_n ? '0 : reset_cycles + 4'(reset_cycles != '1);
  end

  always_comb begin
    if (!started || (reset_cycles != '0 && reset_cycles < 4'(RESET_MIN))) begin
      assume (!rst_n);
    end
  end

  // HELPERS
  // The sampler swap divides the code circle into three arcs: swap clear
  // (p 16 to 111), swap set below the middle (p 0 to 39) and swap set above
  // it (p 89 to 127). Going round once upward launches exactly one up step,
  // so the launches of a run less the turns of p equal the change of
  // `upper`, the arc swap set above the middle. Turns count the wraps of p,
  // which moves at most 5 codes a cycle.
  logic [15:0]        phase;
  logic [6:0]         p;
  logic               swap;
  logic signed [15:0] proportional_term;
  logic signed [15:0] integral;
  logic               upper;

  assign phase = u_loop_filter.phase;
  assign p = phase[15:9];
  assign swap = u_loop_filter.swap;
  assign proportional_term = u_loop_filter.proportional_term;
  assign integral = u_loop_filter.integral;
  assign upper = swap && p >= 7'd64;

  logic               rst_last = 1'b0;
  logic [6:0]         p_last = '0;
  logic               upper_last = 1'b0;
  logic [6:0]         p_mark = '0;
  logic               upper_mark = 1'b0;
  logic signed [7:0]  turns = '0;
  logic signed [1:0]  wrap;

  assign wrap = (p_last >= 7'd123 && p <= 7'd4) ? 2'sd1 : (p_last <= 7'd4 && p >= 7'd123) ? -2'sd1 : 2'sd0;

  always_ff @(posedge clk) begin
    rst_last <= rst_n;
    p_last <= p;
    upper_last <= upper;
    if (mark) begin
      p_mark <= p_last;
      upper_mark <= upper_last;
      turns <= 8'(wrap);
    end else begin
      turns <= turns + 8'(wrap);
    end
  end

  logic signed [15:0] moved;
  logic signed [15:0] reach;

  assign moved = 16'(turns) * 16'sd128 + 16'(p_last) - 16'(p_mark);
  assign reach = 16'(u_steps.run_cycles) * 16'sd5;

  // The bad task frees the partial sums and leaves the helpers out.
`ifndef FREE_VOTES
  always_comb begin
    // Vote sizes: four partial sums of -4 to 4, so a net vote of -16 to 16
    for (int g = 0; g < 4; g++) begin
      assert ($signed(partial_sum[4*g +: 4]) >= -4'sd4 && $signed(partial_sum[4*g +: 4]) <= 4'sd4);
    end
    assert (proportional_term >= -16'sd2048 && proportional_term <= 16'sd2048);

    // Arcs, and the state that a reset leaves
    if (swap) begin
      assert (p <= 7'd39 || p >= 7'd89);
    end else begin
      assert ((p >= 7'd16 && p <= 7'd111)
              || (phase == '0 && integral == '0 && (proportional_term == '0 || reset_cycles == 4'd1)));
    end

    // Speed, outside a reset edge
    if (rst_last) begin
      assert (7'(p - p_last) <= 7'd5 || 7'(p_last - p) <= 7'd5);
    end

    // Turns and launches of a run
    if (u_steps.run_valid) begin
      assert (moved <= reach && moved >= -reach);
      assert (u_steps.run_net - turns == 8'(upper_last) - 8'(upper_mark));
    end
  end
`endif

endmodule
