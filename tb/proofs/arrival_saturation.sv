// A tile's lane 0, fed as the top's retraining feeds it, never takes its arrival's saturation at 255.
module arrival_saturation_check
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

  localparam int STEP_SPACING = 4;       // cycles between a lane's step ups, 10 or more in the loop filter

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
  // script cuts the lane's steps from its loop filter, so they are inputs
  // here and the assumptions below stand for the filter.
  logic                 step_up;
  logic                 step_down;
  logic                 lane_rst_n;
  logic                 lane_active;
  logic                 lane_en;
  logic                 check_en;
  logic                 window_last;
  logic                 window_start;
  logic [15:0]          match;
  logic [ARRIVAL_W-1:0] match_count;
  logic                 slip_load;
  logic                 found;
  logic                 pending;
  logic                 target_load;
  logic [ARRIVAL_W-1:0] arrival;
  logic [3:0]           slip;
  logic [2:0]           up_pipe;
  logic [2:0]           down_pipe;
  logic                 override;
  logic                 carry_up;
  logic                 carry_down;

  assign step_up = u_tile.g_lane[0].u_lane.step_up;
  assign step_down = u_tile.g_lane[0].u_lane.step_down;
  assign lane_rst_n = u_tile.g_lane[0].u_lane.rst_n;
  assign lane_active = u_tile.g_lane[0].u_lane.active;
  assign lane_en = u_tile.g_lane[0].u_lane.lane_en;
  assign check_en = u_tile.g_lane[0].u_lane.check_en;
  assign window_last = u_tile.g_lane[0].u_lane.window_last;
  assign window_start = u_tile.g_lane[0].u_lane.window_start;
  assign match = u_tile.g_lane[0].u_lane.u_header_search.match;
  assign match_count = u_tile.g_lane[0].u_lane.u_header_search.match_count;
  assign slip_load = u_tile.g_lane[0].u_lane.u_header_search.slip_load;
  assign found = u_tile.g_lane[0].u_lane.u_header_search.found;
  assign pending = u_tile.g_lane[0].u_lane.u_header_search.pending;
  assign target_load = u_tile.g_lane[0].u_lane.u_header_search.target_load;
  assign arrival = u_tile.g_lane[0].u_lane.u_header_search.arrival;
  assign slip = u_tile.g_lane[0].u_lane.u_deskew.slip;
  assign up_pipe = u_tile.g_lane[0].u_lane.u_deskew.up_pipe;
  assign down_pipe = u_tile.g_lane[0].u_lane.u_deskew.down_pipe;
  assign override = u_tile.g_lane[0].u_lane.u_deskew.override;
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

  // STEP HISTORY
  logic       started = 1'b0;
  logic       step_seen = 1'b0;
  logic [3:0] step_gap = '0;
  logic [3:0] ups_after = '0;            // step ups since rt_window was last high

  always_ff @(posedge rx_clk) begin
    started <= 1'b1;
    if (step_up) begin
      step_seen <= 1'b1;
      step_gap <= '0;
    end else if (step_gap != '1) begin
      step_gap <= step_gap + 1'b1;
    end
    if (rt_window) begin
      ups_after <= '0;
    end else if (step_up && ups_after != '1) begin
      ups_after <= ups_after + 1'b1;
    end
  end

  // ASSUMPTIONS
  // Every flop starts at 0 and the run starts in the tile reset. The loop
  // filter never steps both ways at once, and two upward swaps with the
  // code in its upper half lie 48 codes apart at 5 codes a cycle.
  //
  // Attempts cut by the tiles going off or by the top's reset are left out.
  // There rt_active falls with the arrival still pending, and with
  // CTRL.check_en low the search clock stops while the deskew still steps
  // and carries, so the arrival no longer follows the slip until the tile
  // reset clears it.
  always_comb begin
    if (!started) begin
      assume (!tile_rst_n);
    end
    assume (!(step_up && step_down));
    assume (!(step_up && step_seen && step_gap < 4'(STEP_SPACING - 1)));
    assume (!u_history.in_attempt || rt_active);
  end

  // HELPERS
  // Enough for induction over four steps. The bad task leaves them out, so
  // that it fails on the property itself.
  logic [4:0] after_window;
  logic [1:0] steps_in_pipe;

  assign after_window = u_history.after_window;
  assign steps_in_pipe = 2'(up_pipe[0]) + 2'(up_pipe[1]) + 2'(up_pipe[2]);

`ifndef FREE_COUNT
  always_comb begin
    // Resets, attempt and search clock
    assert (lane_rst_n == shared_rst_n);
    assert (!u_history.cut);
    assert (!window || active);
    assert (!(u_history.in_attempt && pending) || active);
    assert (!(window_last && lane_rst_n) || active || check_en);
    assert (!pending || found);

    // Window count, match and arrival
    assert (u_history.window_cycles <= 9'd255);
    assert (!window || 9'(window_count) < u_history.window_cycles);
    assert (!window || (after_window == '0 && ups_after == '0 && (u_history.in_attempt || !reset_first)));
    assert (!(window_last && !window)
            || (after_window <= 5'd1 && (u_history.in_attempt || !reset_first || !lane_rst_n)));
    assert (match == '0 || window_last);
    assert (match == '0 || match_count != '1);
    assert (!(window && window_last && match != '0) || 9'(match_count) + 9'd1 == 9'(window_count));
    assert (!(pending && window && !window_start) || arrival < window_count);

    // End of the pending arrival after the window
    assert (!pending || window || (u_history.in_attempt && after_window <= 5'd12)
            || (tile_load && active) || !reset_first || !lane_rst_n);

    // Step ups after the window, and the slip they can reach
    assert (ups_after == '0 || step_seen);
    assert (ups_after == '0 || after_window == '1
            || (5'(step_gap) <= after_window
                && 7'(ups_after - 1'b1) * 7'd4 <= 7'(after_window - 5'(step_gap))));
    assert (!(pending && arrival == '1 && !window_start && lane_rst_n)
            || (!window && 5'(slip) + 5'(steps_in_pipe) <= 5'(ups_after) + 5'd3));

    // Carries, registered a cycle ahead of the slip that they follow
    assert (!lane_rst_n || (!active && lane_en && !found && !pending)
            || (carry_up == (up_pipe[2] && !override && slip == 4'd15)
                && carry_down == (down_pipe[2] && !override && slip == 4'd0)));
  end
`endif

  // PROPERTY
  // The saturating arm of arrival_later is a carry up while the pending
  // arrival stands at 255, in a cycle whose search clock edge passes its
  // gate.
  logic saturating;

  assign saturating = lane_rst_n && !window_start && !slip_load && pending && !target_load
                      && lane_en && carry_up && arrival == '1;

  always_comb begin
    assert (!(saturating && (lane_active || check_en || !lane_rst_n)));
  end

endmodule
