// A tile's lane 0, fed as the top's retraining feeds it, keeps its exact arrival within one of the count at its match.
module arrival_exact_check
  import rxpt_pkg::*;
(
  input  logic                             rx_clk,
  input  logic                             tile_rst_n,

  // FRONT END
  input  logic [LANES_PER_TILE*WORD_W-1:0] fe_data,
  input  logic [LANES_PER_TILE*WORD_W-1:0] fe_edge,

  // RETRAINING
  input  logic                             rt_active,
  input  logic                             rt_window,
  input  logic [ARRIVAL_W-1:0]             rt_target,
  input  logic                             rt_target_load,

  // REGISTER BUS
  input  logic                             rb_sel,
  input  logic                             rb_write,
  input  logic [LANE_ADDR_W+3:0]           rb_addr,
  input  logic [31:0]                      rb_wdata
);

  localparam int RESET_MIN = 8;          // cycles, as the loop filter's proof assumes

  // TILE
  rxpt_tile u_tile (
    .rx_clk         (rx_clk),
    .tile_rst_n     (tile_rst_n),
    .fe_data        (fe_data),
    .fe_edge        (fe_edge),
    .fe_pi_code     (),
    .ad_data        (),
    .tile_err       (),
    .rt_active      (rt_active),
    .rt_window      (rt_window),
    .rt_target      (rt_target),
    .rt_target_load (rt_target_load),
    .rt_arrival_max (),
    .rt_found_all   (),
    .rt_locked_all  (),
    .rt_lane_error  (),
    .rb_sel         (rb_sel),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (),
    .rb_rdata       (),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // LANE 0
  // Every lane is one module on the same tile flags, so lane 0 stands for
  // all of them. Front-end words and register writes are left free. The
  // script cuts the step launches of the lane's loop filter, so they are
  // inputs here, and step_history assumes of them what loop_steps proves
  // at the filter.
  logic                        datapath_clk;
  logic                        lane_rst_n;
  logic                        lane_on;
  logic                        check_en;
  logic                        slip_override_en;
  logic                        launch_up;
  logic                        launch_down;
  logic [FE_CODE_DELAY:0]      up_flight;
  logic [FE_CODE_DELAY:0]      down_flight;
  logic                        window_last;
  logic                        window_start;
  logic [15:0]                 match;
  logic [ARRIVAL_W-1:0]        match_count;
  logic                        slip_load;
  logic [3:0]                  slip_value;
  logic                        found;
  logic                        pending;
  logic                        target_load;
  logic signed [ARRIVAL_W+1:0] arrival_exact;
  logic [3:0]                  slip;
  logic [2:0]                  up_pipe;
  logic [2:0]                  down_pipe;
  logic                        override;
  logic                        shift_up;
  logic                        shift_down;
  logic                        carry_up;
  logic                        carry_down;

  assign datapath_clk = u_tile.g_lane[0].u_lane.datapath_clk;
  assign lane_rst_n = u_tile.g_lane[0].u_lane.rst_n;
  assign lane_on = u_tile.g_lane[0].u_lane.lane_on;
  assign check_en = u_tile.g_lane[0].u_lane.check_en;
  assign slip_override_en = u_tile.g_lane[0].u_lane.slip_override_en;
  assign launch_up = u_tile.g_lane[0].u_lane.launch_up;
  assign launch_down = u_tile.g_lane[0].u_lane.launch_down;
  assign up_flight = u_tile.g_lane[0].u_lane.up_flight;
  assign down_flight = u_tile.g_lane[0].u_lane.down_flight;
  assign window_last = u_tile.g_lane[0].u_lane.window_last;
  assign window_start = u_tile.g_lane[0].u_lane.window_start;
  assign match = u_tile.g_lane[0].u_lane.u_header_search.match;
  assign match_count = u_tile.g_lane[0].u_lane.u_header_search.match_count;
  assign slip_load = u_tile.g_lane[0].u_lane.u_header_search.slip_load;
  assign slip_value = u_tile.g_lane[0].u_lane.u_header_search.slip_value;
  assign found = u_tile.g_lane[0].u_lane.u_header_search.found;
  assign pending = u_tile.g_lane[0].u_lane.u_header_search.pending;
  assign target_load = u_tile.g_lane[0].u_lane.u_header_search.target_load;
  assign arrival_exact = u_tile.g_lane[0].u_lane.u_header_search.arrival_exact;
  assign slip = u_tile.g_lane[0].u_lane.u_deskew.slip;
  assign up_pipe = u_tile.g_lane[0].u_lane.u_deskew.up_pipe;
  assign down_pipe = u_tile.g_lane[0].u_lane.u_deskew.down_pipe;
  assign override = u_tile.g_lane[0].u_lane.u_deskew.override;
  assign shift_up = u_tile.g_lane[0].u_lane.u_deskew.shift_up;
  assign shift_down = u_tile.g_lane[0].u_lane.u_deskew.shift_down;
  assign carry_up = u_tile.g_lane[0].u_lane.u_deskew.carry_up;
  assign carry_down = u_tile.g_lane[0].u_lane.u_deskew.carry_down;

  // TILE REGISTERS
  logic                 reset_first;
  logic                 shared_rst_n;
  logic                 window;
  logic                 active;
  logic                 tile_load;
  logic [ARRIVAL_W-1:0] window_count;

  assign reset_first = u_tile.u_reset_pipe.first;
  assign shared_rst_n = u_tile.shared_rst_n;
  assign window = u_tile.window;
  assign active = u_tile.active;
  assign tile_load = u_tile.target_load;
  assign window_count = u_tile.window_count;

  // ATTEMPT TIMING
  // Proved at the top's retraining and power sequence by attempt_timing.
  attempt_history #(
    .CHECK (1'b0)
  ) u_history (
    .rx_clk         (rx_clk),
    .tile_rst_n     (tile_rst_n),
    .rt_active      (rt_active),
    .rt_window      (rt_window),
    .rt_target_load (rt_target_load)
  );

  // STEP FACTS
  // Proved at the loop filter by loop_steps. A run starts with each match.
  // The bad task leaves them out, and the helpers with them.
`ifndef FREE_STEPS
  step_history #(
    .CHECK (1'b0)
  ) u_steps (
    .clk         (datapath_clk),
    .rst_n       (lane_rst_n),
    .launch_up   (launch_up),
    .launch_down (launch_down),
    .mark        (slip_load)
  );
`endif

  // RECORD OF THE MATCH
  // The count and slip at the match, the steps still on their way to the
  // aligner then, and the steps that the aligner took or dropped since.
  logic                        started = 1'b0;
  logic [3:0]                  reset_cycles = '0;      // of the lane's reset, before this cycle
  logic [ARRIVAL_W-1:0]        recorded = '0;
  logic [3:0]                  slip_recorded = '0;
  logic                        override_recorded = 1'b0;
  logic signed [3:0]           flight_recorded = '0;
  logic signed [7:0]           taken = '0;
  logic signed [7:0]           dropped = '0;
  logic signed [ARRIVAL_W+1:0] recorded_exact;
  logic signed [3:0]           flight;
  logic signed [3:0]           aligner_step;
  logic signed [7:0]           taken_step;
  logic signed [7:0]           dropped_step;

  // Steps launched and not yet at the aligner, up less down
  assign flight = 4'(up_flight[0]) + 4'(up_flight[1]) + 4'(up_flight[2]) + 4'(up_flight[3])
                + 4'(up_pipe[0]) + 4'(up_pipe[1])
                - 4'(down_flight[0]) - 4'(down_flight[1]) - 4'(down_flight[2]) - 4'(down_flight[3])
                - 4'(down_pipe[0]) - 4'(down_pipe[1]);
  assign aligner_step = 4'(up_pipe[2]) - 4'(down_pipe[2]);
  assign taken_step = 8'(shift_up) - 8'(shift_down);
  assign dropped_step = override ? 8'(aligner_step) : 8'sd0;
  assign recorded_exact = $signed((ARRIVAL_W+2)'(recorded));

  always_ff @(posedge rx_clk) begin
    started <= 1'b1;
    reset_cycles <= lane_rst_n ? '0 : reset_cycles + 4'(reset_cycles != '1);
  end

  always_ff @(posedge datapath_clk) begin
    if (slip_load) begin
      slip_recorded <= slip_value;
      override_recorded <= slip_override_en;
      flight_recorded <= flight;
      taken <= '0;
      dropped <= '0;
    end else begin
      taken <= taken + taken_step;
      dropped <= dropped + dropped_step;
    end
  end

  // The header search's clock can stop while the datapath's runs, so the
  // count is taken on its own clock and enable, as the arrival is.
  always_ff @(posedge u_tile.g_lane[0].u_lane.check_clk) begin
    if (!lane_rst_n) begin
      recorded <= '0;
    end else if (slip_load && !window_start && lane_on) begin
      recorded <= match_count;
    end
  end

  // ASSUMPTIONS
  // Every flop starts at 0 and the run starts in the tile reset. The lane's
  // reset, which is the tile reset two cycles later, lasts at least
  // RESET_MIN cycles.
  //
  // Attempts cut by the tiles going off or by the top's reset are left out.
  // There rt_active falls with the arrival still pending, and with
  // CTRL.check_en low the search clock stops while the deskew still steps
  // and carries, until the tile reset clears the arrival.
  //
  // The slip override enable keeps its value from the match to the delay
  // load. The aligner drops every step under the override, and an enable
  // toggled so as to drop the steps of one direction only could carry the
  // arrival further than one.
  always_comb begin
    if (!started) begin
      assume (!tile_rst_n);
    end
    if (reset_cycles != '0 && reset_cycles < 4'(RESET_MIN)) begin
      assume (!lane_rst_n);
    end
    assume (!u_history.in_attempt || rt_active);
    assume (!pending || slip_override_en == override_recorded);
  end

  // HELPERS
  // Enough for induction.
  logic [4:0]           after_window;
  logic signed [11:0]   unwrapped;
  logic [6:0]           ups;
  logic [6:0]           downs;

  assign after_window = u_history.after_window;
  assign ups = {up_pipe, up_flight};
  assign downs = {down_pipe, down_flight};
  assign unwrapped = 12'sd16 * 12'(arrival_exact - recorded_exact) + $signed(12'(slip));

`ifndef FREE_STEPS
  always_comb begin
    // Resets, attempt and search clock
    assert (lane_rst_n == shared_rst_n);
    assert (!u_history.cut);
    assert (!window || active);
    assert (!(u_history.in_attempt && pending) || active);
    assert (!(window_last && lane_rst_n) || active || check_en);
    assert (!pending || found);
    assert (reset_cycles == '0 || (!active && !window && !tile_load && !pending));
    assert (reset_cycles < 4'd2 || match == '0);

    // Window count and match
    assert (u_history.window_cycles <= 9'd255);
    assert (!window || 9'(window_count) < u_history.window_cycles);
    assert (!window || (after_window == '0 && (u_history.in_attempt || !reset_first)));
    assert (!(window_last && !window)
            || (after_window <= 5'd1 && (u_history.in_attempt || !reset_first || !lane_rst_n)));
    assert (match == '0 || window_last);
    assert (!(window && window_last && match != '0) || 9'(match_count) + 9'd1 == 9'(window_count));

    // The run since the match lasts until the load
    assert (!pending || window || (u_history.in_attempt && after_window <= 5'd12)
            || (tile_load && active) || !reset_first || !lane_rst_n);
    if (pending && lane_rst_n) begin
      assert (u_steps.run_valid && u_steps.rst_last);
      assert (!window || window_start || u_steps.run_cycles <= 9'(window_count));
      assert (window || u_steps.run_cycles <= 9'd256 + 9'(after_window));
    end

    // Steps in flight: one at most in each direction, and none launched in
    // a reset after its first cycle
    assert (reset_cycles == '0 || !u_steps.rst_last);
    assert (!(match != '0 && active && lane_rst_n) || u_steps.rst_last);
    if (!lane_rst_n && reset_cycles != '0) begin
      assert (u_steps.up_age >= reset_cycles - 1'b1 && u_steps.down_age >= reset_cycles - 1'b1);
    end
    assert ((ups & (ups - 1'b1)) == '0 && (downs & (downs - 1'b1)) == '0);
    assert (u_steps.up_age != u_steps.down_age || u_steps.up_age == '1);
    for (int k = 0; k <= FE_CODE_DELAY; k++) begin
      assert (!up_flight[k] || u_steps.up_age == 4'(k));
      assert (!down_flight[k] || u_steps.down_age == 4'(k));
    end
    for (int k = 0; k < 3; k++) begin
      assert (!up_pipe[k] || u_steps.up_age == 4'(FE_CODE_DELAY + 1 + k));
      assert (!down_pipe[k] || u_steps.down_age == 4'(FE_CODE_DELAY + 1 + k));
    end

    // Carries, registered a cycle ahead of the slip that they follow
    assert (!lane_rst_n
            || (carry_up == (up_pipe[2] && !override && slip == 4'd15)
                && carry_down == (down_pipe[2] && !override && slip == 4'd0)));

    // Steps since the match: every launch reaches the aligner, which takes
    // it or, under the override, drops it. The slip and the arrival move
    // with the steps taken as one number.
    if (pending && lane_rst_n) begin
      assert (u_steps.run_net + 8'(flight_recorded) == taken + dropped + 8'(flight) + 8'(aligner_step));
      assert (override == override_recorded);
      assert (flight_recorded >= -4'sd1 && flight_recorded <= 4'sd1);
      assert (override_recorded ? taken == '0 : dropped == '0);
      assert (unwrapped == $signed(12'(slip_recorded)) + 12'(taken));
    end
  end
`endif

  // PROPERTY
  // From the match to the delay load the exact arrival stays within one of
  // the window count recorded at the match, so within -1 to 256, and it
  // keeps its value after the load until the next match or reset.
  always_comb begin
    assert (arrival_exact >= recorded_exact - 10'sd1 && arrival_exact <= recorded_exact + 10'sd1);
  end

endmodule
