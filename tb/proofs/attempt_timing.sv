// The top's retraining and power sequence keep the attempt timing that a lane's arrival relies on, and the
// wake request before the first attempt reaches no tile.
module attempt_timing_check
  import rxpt_pkg::*;
(
  input  logic                         rx_clk,
  input  logic                         rst_n,            // the top's rx reset

  // POWER SEQUENCE
  input  logic                         power_on,
  input  logic                         pause,
  input  logic                         resume_pulse,
  input  logic                         rail_good,
  input  logic                         bus_busy,

  // RETRAINING SETTINGS
  input  logic                         periodic_en,
  input  logic [31:0]                  window_period,
  input  logic [ARRIVAL_W-1:0]         window_length,
  input  logic [7:0]                   train_lead,
  input  logic [7:0]                   train_tail,
  input  logic                         retrain_pulse,
  input  logic                         drop_valid,

  // TILE STATUS AS THE TOP SEES IT
  input  logic [N_TILES*ARRIVAL_W-1:0] arrival_max,
  input  logic [N_TILES-1:0]           found_all,
  input  logic [N_TILES-1:0]           locked_all,
  input  logic [N_TILES-1:0]           lane_error
);

  localparam int BUSY_MAX = 8;           // cycles, one tile access holds the bus for 7

  logic                 tile_rst_n;
  logic                 tiles_on;
  logic                 tiles_off;
  logic                 rt_active;
  logic                 rt_window;
  logic                 rt_target_load;

  // POWER SEQUENCE AND RETRAINING
  rxpt_power_seq u_power_seq (
    .clk          (rx_clk),
    .rst_n        (rst_n),
    .scan_mode    (1'b0),
    .power_on     (power_on),
    .pause        (pause),
    .resume_pulse (resume_pulse),
    .rail_good    (rail_good),
    .bus_busy     (bus_busy),
    .state        (),
    .paused       (),
    .rx_on        (),
    .tile_rst_n   (tile_rst_n),
    .clamp_pass   (),
    .tiles_ready  (),
    .tiles_on     (tiles_on),
    .drop_valid   (tiles_off)
  );

  rxpt_retrain u_retrain (
    .clk              (rx_clk),
    .rst_n            (rst_n),
    .tiles_on         (tiles_on),
    .drop_valid       (tiles_off | drop_valid),
    .periodic_en      (periodic_en),
    .window_period    (window_period),
    .window_length    (window_length),
    .train_lead       (train_lead),
    .train_tail       (train_tail),
    .retrain_pulse    (retrain_pulse),
    .arrival_max      (arrival_max),
    .found_all        (found_all),
    .locked_all       (locked_all),
    .lane_error       (lane_error),
    .rt_active        (rt_active),
    .rt_window        (rt_window),
    .rt_target        (),
    .rt_target_load   (rt_target_load),
    .ad_train         (),
    .ad_valid         (),
    .locked           (),
    .attempt_active   (),
    .lock_failures    (),
    .deskew_target    (),
    .deskew_latest    (),
    .tiles_locked     (),
    .tiles_lane_error (),
    .tiles_found      ()
  );

  // TIMING AT THE TILE PORTS
  attempt_history #(
    .CHECK (1'b1)
  ) u_history (
    .rx_clk         (rx_clk),
    .tile_rst_n     (tile_rst_n),
    .rt_active      (rt_active),
    .rt_window      (rt_window),
    .rt_target_load (rt_target_load)
  );

  // BUS AND RESET
  // Every flop starts at 0 and the run starts in the top's reset. A tile
  // access holds bus_busy for 7 cycles, and the bridge's handshake lets no
  // request follow it at once.
  logic       started = 1'b0;
  logic [3:0] busy_cycles = '0;

  always_ff @(posedge rx_clk) begin
    started <= 1'b1;
    busy_cycles <= bus_busy ? busy_cycles + 4'(busy_cycles != '1) : '0;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
`ifndef ANY_BUSY
    assume (!(bus_busy && busy_cycles == 4'(BUSY_MAX)));
`endif
  end

  // WAKE REQUEST
  // The wake request that opens the settling wait raises ad_train alone:
  // while it and its gap last, no attempt runs and the tiles see no
  // attempt, window or target load.
  always_comb begin
    if (u_retrain.waking_q) begin
      assert (u_retrain.phase_q == 3'd0 && !rt_active && !rt_window && !rt_target_load);
    end
  end

  // WINDOW LENGTH
  // The window counts its cycles down from WINDOW_LENGTH and closes at 1.
  localparam logic [2:0] WINDOW = 3'd2;  // the retraining unit's phase code

  logic [2:0] phase;
  logic [7:0] remaining;
  logic [8:0] window_cycles;

  assign phase = u_retrain.phase_q;
  assign remaining = u_retrain.remaining_q;
  assign window_cycles = u_history.window_cycles;

  always_comb begin
    if (phase == WINDOW) begin
      assert (9'(remaining) + window_cycles <= 9'd255);
      assert (remaining != '0 || window_cycles == '0);
    end
  end

endmodule
