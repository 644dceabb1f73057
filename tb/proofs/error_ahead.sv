// A lane with free inputs raises its lane error when a step leaves that its delay cannot carry.
module error_ahead_check
  import rxpt_pkg::*;
(
  input  logic                 rx_clk,
  input  logic                 rst_n,

  // FRONT END
  input  logic [WORD_W-1:0]    fe_data,
  input  logic [WORD_W-1:0]    fe_edge,

  // RETRAINING
  input  logic                 window,
  input  logic                 active,
  input  logic [ARRIVAL_W-1:0] window_count,
  input  logic [ARRIVAL_W-1:0] target,
  input  logic                 target_load,

  // REGISTER PORT
  input  logic                 reg_sel,
  input  logic [7:0]           reg_writes,
  input  logic [3:0]           reg_addr,
  input  logic [31:0]          reg_wdata
);

  localparam int FLIGHT = FE_CODE_DELAY + 4;   // edges from the code register to the carry
  localparam int RESET_MIN = 8;                // cycles; the power sequence holds the tile reset far longer

  rxpt_lane u_lane (
    .rx_clk       (rx_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .fe_data      (fe_data),
    .fe_edge      (fe_edge),
    .pi_code      (),
    .out_data     (),
    .vote         (),
    .window       (window),
    .active       (active),
    .window_count (window_count),
    .target       (target),
    .target_load  (target_load),
    .arrival      (),
    .found        (),
    .locked       (),
    .lane_error   (),
    .lane_en      (),
    .reg_sel      (reg_sel),
    .reg_writes   (reg_writes),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    ()
  );

  logic       lane_on;
  logic       slip_override_en;
  logic       delay_override_en;
  logic       window_start;
  logic       load_now;
  logic       carry_up;
  logic       carry_down;
  logic [3:0] delay;
  logic       locked;
  logic       lane_error;
  logic       delay_error;

  assign lane_on = u_lane.lane_on;
  assign slip_override_en = u_lane.slip_override_en;
  assign delay_override_en = u_lane.delay_override_en;
  assign window_start = u_lane.window_start;
  assign load_now = u_lane.u_deskew.load_now;
  assign carry_up = u_lane.u_deskew.carry_up;
  assign carry_down = u_lane.u_deskew.carry_down;
  assign delay = u_lane.u_deskew.delay;
  assign locked = u_lane.u_deskew.locked;
  assign lane_error = u_lane.u_deskew.lane_error;
  assign delay_error = u_lane.u_deskew.delay_error;

  // STEP FACTS
  // The script cuts the step launches of the lane's loop filter, so they
  // are inputs here, and step_history assumes of them what loop_steps
  // proves at the filter. No run is counted.
  step_history #(
    .CHECK (1'b0)
  ) u_steps (
    .clk         (u_lane.datapath_clk),
    .rst_n       (rst_n),
    .launch_up   (u_lane.launch_up),
    .launch_down (u_lane.launch_down),
    .mark        (1'b0)
  );

  // HISTORY
  // In a steady cycle the lane is out of reset and enabled and neither
  // override is on. Enabled is the deskew's enable, CTRL.lane_en once the
  // lane has started, because the aligner's override flop holds its value
  // on the stopped datapath clock until the start. A lane is locked only
  // when started, as asserted below, and stays started while CTRL.lane_en
  // is held, so the properties mean the same with CTRL.lane_en. A settled
  // cycle is a steady one with no window start, an unloaded one a steady
  // one with no delay load. The counts are of the cycles in a row before
  // this one.
  logic              started = 1'b0;
  logic [3:0]        reset_cycles = '0;
  logic [3:0]        settled_cycles = '0;
  logic [3:0]        unloaded_cycles = '0;
  logic [3:0]        flagged_cycles = '0;
  logic [FLIGHT:0]   locked_before = '0;   // bit k: locked k + 1 cycles ago
  logic              steady;
  logic              settled;
  logic              unloaded;
  logic              flagged;

  assign steady = rst_n && lane_on && !slip_override_en && !delay_override_en;
  assign settled = steady && !window_start;
  assign unloaded = steady && !load_now;
  assign flagged = lane_error && !locked;

  always_ff @(posedge rx_clk) begin
    started <= 1'b1;
    reset_cycles <= rst_n ? '0 : reset_cycles + 4'(reset_cycles != '1);
    settled_cycles <= settled ? settled_cycles + 4'(settled_cycles != '1) : '0;
    unloaded_cycles <= unloaded ? unloaded_cycles + 4'(unloaded_cycles != '1) : '0;
    flagged_cycles <= flagged ? flagged_cycles + 4'(flagged_cycles != '1) : '0;
    locked_before <= {locked_before[FLIGHT-1:0], locked};
  end

  // ASSUMPTIONS
  // Every flop starts at 0 and the run starts in reset. A reset lasts long
  // enough to flush the step pipes, which have no reset of their own. The
  // window and the target load come only while the attempt flag is high,
  // as attempt_timing shows at the tile's ports, so the header search's
  // clock runs at a delay load.
  always_comb begin
    if (!started || (reset_cycles != '0 && reset_cycles < 4'(RESET_MIN))) begin
      assume (!rst_n);
    end
    assume (!window || active);
    assume (!target_load || active);
  end

  // HELPERS
  // Enough for induction, and left out in the bad task, so that it fails on
  // the properties. A step in flight of age k left the code register k + 1
  // edges ago. If the lane was locked then and the cycles from the one
  // before are settled, the lane keeps its header with no delay load
  // pending, and either its lane error has been set since that edge, or
  // the slip and delay that the step will meet take its carry. Only a step
  // the other way, launched earlier, can still change them.
  logic [2:0]  up_pipe;
  logic [2:0]  down_pipe;
  logic [6:0]  ups;
  logic [6:0]  downs;
  logic [3:0]  slip;
  logic        found;
  logic        pending;

  assign up_pipe = u_lane.u_deskew.up_pipe;
  assign down_pipe = u_lane.u_deskew.down_pipe;
  assign ups = {up_pipe, u_lane.up_flight};
  assign downs = {down_pipe, u_lane.down_flight};
  assign slip = u_lane.u_deskew.slip;
  assign found = u_lane.found;
  assign pending = u_lane.u_header_search.pending;

`ifndef NO_AHEAD
  always_comb begin
    // Resets, as the flops saw them at the last edge
    assert (reset_cycles == '0 || !u_steps.rst_last);
    if (reset_cycles != '0) begin
      assert (u_steps.up_age >= 4'(reset_cycles - 1'b1) && u_steps.down_age >= 4'(reset_cycles - 1'b1));
      assert (!locked && !lane_error && !found && !pending);
      assert (settled_cycles == '0 && unloaded_cycles == '0);
    end

    // Steps in flight: one at most in each direction, each at its age
    assert ((ups & (ups - 1'b1)) == '0 && (downs & (downs - 1'b1)) == '0);
    assert (u_steps.up_age != u_steps.down_age || u_steps.up_age == '1);
    for (int k = 0; k < FLIGHT; k++) begin
      assert (!ups[k] || u_steps.up_age == 4'(k));
      assert (!downs[k] || u_steps.down_age == 4'(k));
    end

    // Carries, registered a cycle ahead of the slip that they follow, and
    // none once a reset has flushed the steps
    assert (reset_cycles <= 4'(FLIGHT) || (!carry_up && !carry_down));
    assert ((reset_cycles != '0 && reset_cycles <= 4'(FLIGHT))
            || (carry_up == (up_pipe[2] && !u_lane.u_deskew.override && slip == 4'd15)
                && carry_down == (down_pipe[2] && !u_lane.u_deskew.override && slip == 4'd0)));

    assert (delay <= 4'(MAX_DELAY));

    // The aligner takes the slip override enable a cycle late
    assert (!(settled_cycles != '0 || unloaded_cycles != '0) || !u_lane.u_deskew.override);

    // Both flags come from a delay load after a header match, and a
    // stopped datapath clears the lock
    assert (!locked || u_lane.started);
    assert (!pending || found);
    assert (!(locked || lane_error) || (found && !pending));
    assert (!(locked && lane_error));

    // A lane locked now and not loaded in the last k cycles was locked and
    // settled in each of them
    for (int k = 1; k <= FLIGHT + 1; k++) begin
      assert (!(locked && unloaded_cycles >= 4'(k)) || (locked_before[k-1] && settled_cycles >= 4'(k)));
    end

    // Steps in flight on a lane locked at their launch
    for (int k = 0; k < FLIGHT; k++) begin
      if (locked_before[k] && settled_cycles >= 4'(k + 2)) begin
        assert (found && !pending);
        if ((ups[k] && (downs >> (k + 1)) == '0 && slip == 4'd15 && delay == 4'd0)
            || (downs[k] && (ups >> (k + 1)) == '0 && slip == 4'd0 && delay == 4'(MAX_DELAY))) begin
          assert (flagged && flagged_cycles >= 4'(k));
        end
      end
    end
  end
`endif

  // PROPERTIES
  // A carry outside the delay range comes FLIGHT edges after edge L, at
  // which its step left the code register. If the lane was locked in the
  // cycle that ends with edge L, and that cycle, the one before it and
  // every cycle since are settled, the lane error is set and the lane
  // unlocked from edge L on. The cycle before L counts because the aligner
  // takes the slip override enable a cycle late, so that an override
  // cleared at L can still drop a step of the other direction then in
  // flight. A window start in the flight clears both flags and may reload
  // the slip, so it is left out.
  //
  // Whatever the lane's state at L, the carry finds it unlocked if those
  // cycles are unloaded. A load in the flight, which the retraining makes
  // only during an attempt, can lock the lane at a delay that the step then
  // carries out of, and only the carry itself raises the error then.
  logic out_carry;

  assign out_carry = (carry_up && delay == 4'd0) || (carry_down && delay == 4'(MAX_DELAY));

  always_comb begin
    if (out_carry && settled && settled_cycles >= 4'(FLIGHT + 1) && locked_before[FLIGHT-1]) begin
      assert (flagged && flagged_cycles >= 4'(FLIGHT - 1));
    end
    if (delay_error && unloaded && unloaded_cycles >= 4'(FLIGHT + 1)) begin
      assert (!locked);
    end
  end

endmodule
