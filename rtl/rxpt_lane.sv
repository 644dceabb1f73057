// One receive lane: phase tracking, deskew, header search and PRBS checker.
module rxpt_lane
  import rxpt_pkg::*;
(
  input  logic                     rx_clk,
  input  logic                     rst_n,          // synchronous, from the tile's reset pipeline
  input  logic                     scan_en,

  // FRONT END
  input  logic [WORD_W-1:0]        fe_data,
  input  logic [WORD_W-1:0]        fe_edge,
  output logic [CODE_W-1:0]        pi_code,        // edge 5

  // ADAPTER
  output logic [WORD_W-1:0]        out_data,

  // COMMON LOOP
  output logic signed [VOTE_W-1:0] vote,           // edge 3, 0 while disabled

  // RETRAINING
  input  logic                     window,
  input  logic                     active,
  input  logic [ARRIVAL_W-1:0]     window_count,
  input  logic [ARRIVAL_W-1:0]     target,
  input  logic                     target_load,
  output logic [ARRIVAL_W-1:0]     arrival,
  output logic                     found,
  output logic                     locked,
  output logic                     lane_error,
  output logic                     lane_en,

  // REGISTER PORT
  input  logic                     reg_sel,
  input  logic [7:0]               reg_writes,     // one-hot by register
  input  logic [3:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic [31:0]              reg_rdata       // one cycle after reg_sel
);

  logic [$clog2(LANE_START_CYCLES)-1:0] start_count;
  logic                     started;
  logic                     lane_on;
  logic                     datapath_clk;
  logic                     line_clk;
  logic                     check_clk;
  logic                     check_en;
  logic                     slip_override_en;
  logic                     delay_override_en;
  logic [3:0]               slip_override;
  logic [3:0]               delay_override;
  logic [2:0]               kp_shift;
  logic [2:0]               ki_shift;
  logic                     integral_en;
  logic [30:0]              seed;
  logic [31:0]              header;

  logic [WORD_W-1:0]        fe_data_word;
  logic [WORD_W-1:0]        fe_edge_word;
  logic                     fe_data_last;   // fe_data[15] of the word before
  logic [WORD_W-1:0]        data_word;
  logic [WORD_W-1:0]        edge_word;
  logic                     code_swap;
  logic                     word_swap;
  logic [15:0]              partial_sum;
  logic signed [VOTE_W-1:0] net_vote;
  logic                     step_up;
  logic                     step_down;
  logic                     launch_up;
  logic                     launch_down;
  logic [FE_CODE_DELAY:0]   up_flight;
  logic [FE_CODE_DELAY:0]   down_flight;
  logic signed [15:0]       integral;

  logic                     window_last;
  logic                     window_start;
  logic [WORD_W-1:0]        middle_word;
  logic                     middle_step;
  logic [WORD_W-1:0]        oldest_word;
  logic                     slip_load;
  logic [3:0]               slip_value;
  logic                     pending;
  logic signed [ARRIVAL_W+1:0] arrival_exact;
  logic                     carry_up;
  logic                     carry_down;
  logic [3:0]               slip;
  logic [3:0]               delay;
  logic [1:0]               new_words;
  logic [WORD_W-1:0]        newest_aligned;
  logic [WORD_W-1:0]        previous_aligned;
  logic                     armed;
  logic [4:0]               bit_count;
  logic                     word_error;
  logic                     inject;

  // LANE START
  // A lane written on starts its datapath LANE_START_CYCLES later, while
  // the tile's lock check counts it, unlocked, at once: ad_valid is then
  // low before the words of the restarted lane reach the port. A lane
  // enabled through the reset starts with it, and a write to 0 stops the
  // lane at once.
  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      start_count <= '0;
      started <= 1'b1;
    end else if (!lane_en) begin
      start_count <= '0;
      started <= 1'b0;
    end else if (!started) begin
      start_count <= start_count + 1'b1;
      started <= start_count == ($clog2(LANE_START_CYCLES))'(LANE_START_CYCLES - 1);
    end
  end

  assign lane_on = lane_en & started;

  // CLOCK GATES
  // The reset opens both gates, so that the synchronous reset reaches every
  // flop behind them.
  rxpt_clock_gate u_datapath_gate (
    .clk         (rx_clk),
    .enable      (lane_on | ~rst_n),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  rxpt_clock_gate u_line_gate (
    .clk         (rx_clk),
    .enable      ((lane_on & ~carry_up) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  rxpt_clock_gate u_check_gate (
    .clk         (rx_clk),
    .enable      (active | check_en | ~rst_n),
    .test_enable (scan_en),
    .gclk        (check_clk)
  );

  // INPUT REGISTERS
  always_ff @(posedge datapath_clk) begin
    fe_data_word <= fe_data;
    fe_edge_word <= fe_edge;
    fe_data_last <= fe_data_word[WORD_W-1];
  end

  // INPUT SELECTION
  // While swapped, the front end's edge sampler sits at the lane's data
  // point and its data sampler half a unit interval after it, so the lane's
  // edge bit k comes from the front end's data bit k-1.
  assign data_word = word_swap ? fe_edge_word : fe_data_word;
  assign edge_word = word_swap ? {fe_data_word[WORD_W-2:0], fe_data_last} : fe_edge_word;

  // PHASE LOOP
  rxpt_phase_detector u_phase_detector (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .data_word   (data_word),
    .edge_word   (edge_word),
    .partial_sum (partial_sum)
  );

  rxpt_loop_filter u_loop_filter (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .partial_sum (partial_sum),
    .kp_shift    (kp_shift),
    .ki_shift    (ki_shift),
    .integral_en (integral_en),
    .net_vote    (net_vote),
    .code        (pi_code),
    .code_swap   (code_swap),
    .word_swap   (word_swap),
    .step_up     (step_up),
    .step_down   (step_down),
    .launch_up   (launch_up),
    .launch_down (launch_down),
    .up_flight   (up_flight),
    .down_flight (down_flight),
    .integral    (integral)
  );

  // NET VOTE
  // The vote register runs on the free clock, so that a disabled lane adds 0
  // to the tile sum instead of its last vote.
  always_ff @(posedge rx_clk) begin
    if (!rst_n || !lane_on) begin
      vote <= '0;
    end else begin
      vote <= net_vote;
    end
  end

  // WINDOW START
  always_ff @(posedge rx_clk) begin
    window_last <= window;
  end

  assign window_start = window & ~window_last;

  // HEADER SEARCH
  rxpt_header_search u_header_search (
    .clk          (check_clk),
    .rst_n        (rst_n),
    .newest_word  (data_word),
    .middle_word  (middle_word),
    .oldest_word  (oldest_word),
    .newest_step  (step_up | step_down),
    .middle_step  (middle_step),
    .header       (header),
    .lane_en      (lane_on),
    .active       (active),
    .window       (window),
    .window_start (window_start),
    .window_count (window_count),
    .target_load  (target_load),
    .carry_up     (carry_up),
    .carry_down   (carry_down),
    .slip_load    (slip_load),
    .slip_value   (slip_value),
    .found        (found),
    .pending      (pending),
    .arrival_exact (arrival_exact),
    .arrival      (arrival)
  );

  // DESKEW
  rxpt_deskew u_deskew (
    .clk               (datapath_clk),
    .line_clk          (line_clk),
    .free_clk          (rx_clk),
    .rst_n             (rst_n),
    .lane_en           (lane_on),
    .raw_word          (data_word),
    .raw_step_up       (step_up),
    .raw_step_down     (step_down),
    .launch_up         (launch_up),
    .launch_down       (launch_down),
    .up_flight         (up_flight),
    .down_flight       (down_flight),
    .middle_word       (middle_word),
    .middle_step       (middle_step),
    .oldest_word       (oldest_word),
    .slip_override_en  (slip_override_en),
    .slip_override     (slip_override),
    .delay_override_en (delay_override_en),
    .delay_override    (delay_override),
    .slip_load         (slip_load),
    .slip_value        (slip_value),
    .window_start      (window_start),
    .target_load       (target_load),
    .target            (target),
    .pending           (pending),
    .arrival           (arrival_exact),
    .out_data          (out_data),
    .new_words         (new_words),
    .newest_aligned    (newest_aligned),
    .previous_aligned  (previous_aligned),
    .carry_up          (carry_up),
    .carry_down        (carry_down),
    .slip              (slip),
    .delay             (delay),
    .locked            (locked),
    .lane_error        (lane_error)
  );

  // CHECKER
  rxpt_prbs_checker u_prbs_checker (
    .rx_clk           (rx_clk),
    .clk              (check_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lane_en          (lane_on),
    .check_en         (check_en),
    .active           (active),
    .locked           (locked),
    .header           (header),
    .seed             (seed),
    .new_words        (new_words),
    .newest_aligned   (newest_aligned),
    .previous_aligned (previous_aligned),
    .inject           (inject),
    .armed            (armed),
    .bit_count        (bit_count),
    .word_error       (word_error)
  );

  // REGISTERS
  rxpt_lane_regs u_lane_regs (
    .clk               (rx_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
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
    .code              (pi_code),
    .swap              (code_swap),
    .slip              (slip),
    .delay             (delay),
    .found             (found),
    .lane_error        (lane_error),
    .locked            (locked),
    .armed             (armed),
    .arrival           (arrival),
    .integral          (integral),
    .bit_count         (bit_count),
    .word_error        (word_error),
    .inject            (inject)
  );

endmodule
