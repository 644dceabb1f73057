// Tile 6's answer with its read-select flop stuck at 1 in reset, against the design, in the top's register bus and power sequence.
module answer_reset_miter
  import rxpt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  input  logic                    rail_good,

  // BRIDGE REQUESTS
  input  logic                    req,
  input  logic                    req_write,
  input  logic [15:0]             req_addr,
  input  logic [31:0]             req_wdata,

  // OTHER TILES AND LANES
  input  logic [N_TILES-1:0]      tile_ack,
  input  logic [N_TILES*32-1:0]   tile_rdata,
  input  logic [LANES_PER_TILE*32-1:0] lane_rdata,

`ifdef ANY_PULSE
  input  logic                    stray_pulse,      // the check's own bad case: a pulse at any time
`endif

  // STATUS
  input  logic                    locked,
  input  logic                    valid,
  input  logic                    attempt_active,
  input  logic [7:0]              lock_failures,
  input  logic [ARRIVAL_W-1:0]    deskew_target,
  input  logic [ARRIVAL_W-1:0]    deskew_latest,
  input  logic [N_TILES-1:0]      tiles_locked,
  input  logic [N_TILES-1:0]      tiles_lane_error,
  input  logic [N_TILES-1:0]      tiles_found
);

  localparam int TILE = 6;

  logic [3:0]                 power_state;
  logic                       paused;
  logic                       tile_rst_n;
  logic [N_TILES-1:0]         clamp_pass;
  logic                       tiles_ready;
  logic [LANES_PER_TILE:0]    tile_resets;
  logic                       shared_rst_n;
  logic                       ack;
  logic [31:0]                rdata;
  logic                       shared_last;
  logic                       release_pulse;
  logic [N_TILES-1:0]         ack_design;
  logic [N_TILES-1:0]         ack_mutant;
  logic [N_TILES-1:0]         ack_design_clamped;
  logic [N_TILES-1:0]         ack_mutant_clamped;
  logic [N_TILES*32-1:0]      rdata_all;
  logic [N_TILES*32-1:0]      rdata_clamped;

  // OUTPUTS OF BOTH REGISTER BUSES
  logic                       done [2];
  logic [31:0]                bus_rdata [2];
  logic [3:0]                 status [2];
  logic                       tile_busy [2];
  logic [N_TILES-1:0]         rb_sel [2];
  logic                       rb_write [2];
  logic [LANE_ADDR_W+3:0]     rb_addr [2];
  logic [31:0]                rb_wdata [2];
  logic                       power_on [2];
  logic                       pause [2];
  logic                       periodic_en [2];
  logic                       retrain_pulse [2];
  logic                       resume_pulse [2];
  logic [31:0]                window_period [2];
  logic [ARRIVAL_W-1:0]       window_length [2];
  logic [7:0]                 train_lead [2];
  logic [7:0]                 train_tail [2];
  logic [3:0]                 ilo_gain_shift [2];
  logic                       ilo_override_en [2];
  logic [ILO_W-1:0]           ilo_override_code [2];

  // POWER SEQUENCE AND TILE 6
  // Both driven by the design's bus; the two buses are equal up to their
  // first difference, which the assertion finds.
  rxpt_power_seq u_power_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .power_on     (power_on[0]),
    .pause        (pause[0]),
    .resume_pulse (resume_pulse[0]),
    .rail_good    (rail_good),
    .bus_busy     (tile_busy[0]),
    .state        (power_state),
    .paused       (paused),
    .rx_on        (),
    .tile_rst_n   (tile_rst_n),
    .clamp_pass   (clamp_pass),
    .tiles_ready  (tiles_ready),
    .tiles_on     (),
    .drop_valid   ()
  );

  rxpt_reset_pipe #(
    .COPIES (LANES_PER_TILE + 1)
  ) u_reset_pipe (
    .clk        (clk),
    .tile_rst_n (tile_rst_n),
    .rst_n      (tile_resets)
  );

  assign shared_rst_n = tile_resets[LANES_PER_TILE];

  rxpt_tile_bus u_tile_bus (
    .clk        (clk),
    .rst_n      (shared_rst_n),
    .rb_sel     (rb_sel[0][TILE]),
    .rb_write   (rb_write[0]),
    .rb_addr    (rb_addr[0]),
    .rb_wdata   (rb_wdata[0]),
    .rb_ack     (ack),
    .rb_rdata   (rdata),
    .reg_sel    (),
    .reg_writes (),
    .reg_addr   (),
    .reg_wdata  (),
    .reg_rdata  (lane_rdata)
  );

  // MUTANT
  // With the read-select flop at 1 in reset, the answer register takes a 1
  // at the first edge after the tile's reset is released and follows the
  // design from then on, so the mutant's answer is the design's with that
  // one pulse added.
  always_ff @(posedge clk) begin
    shared_last <= shared_rst_n;
    release_pulse <= shared_rst_n & ~shared_last;
  end

`ifndef ANY_PULSE
  logic stray_pulse;
  assign stray_pulse = 1'b0;
`endif

  always_comb begin
    ack_design = tile_ack;
    ack_design[TILE] = ack;
    ack_mutant = ack_design;
    ack_mutant[TILE] = ack | release_pulse | stray_pulse;
    rdata_all = tile_rdata;
    rdata_all[TILE*32 +: 32] = rdata;
  end

  // CLAMPS
  rxpt_clamp u_design_clamp [N_TILES-1:0] (
    .data_in  (ack_design),
    .pass     (clamp_pass),
    .data_out (ack_design_clamped)
  );

  rxpt_clamp u_mutant_clamp [N_TILES-1:0] (
    .data_in  (ack_mutant),
    .pass     (clamp_pass),
    .data_out (ack_mutant_clamped)
  );

  rxpt_clamp u_rdata_clamp [N_TILES*32-1:0] (
    .data_in  (rdata_all),
    .pass     ({32{clamp_pass}}),
    .data_out (rdata_clamped)
  );

  // REGISTER BUSES
  for (genvar copy = 0; copy < 2; copy++) begin : g_bus
    rxpt_reg_bus u_reg_bus (
      .clk               (clk),
      .rst_n             (rst_n),
      .req               (req),
      .req_write         (req_write),
      .req_addr          (req_addr),
      .req_wdata         (req_wdata),
      .done              (done[copy]),
      .rdata             (bus_rdata[copy]),
      .status            (status[copy]),
      .tiles_ready       (tiles_ready),
      .tile_busy         (tile_busy[copy]),
      .rb_sel            (rb_sel[copy]),
      .rb_write          (rb_write[copy]),
      .rb_addr           (rb_addr[copy]),
      .rb_wdata          (rb_wdata[copy]),
      .rb_ack            (copy == 0 ? ack_design_clamped : ack_mutant_clamped),
      .rb_rdata          (rdata_clamped),
      .power_on          (power_on[copy]),
      .pause             (pause[copy]),
      .periodic_en       (periodic_en[copy]),
      .retrain_pulse     (retrain_pulse[copy]),
      .resume_pulse      (resume_pulse[copy]),
      .window_period     (window_period[copy]),
      .window_length     (window_length[copy]),
      .train_lead        (train_lead[copy]),
      .train_tail        (train_tail[copy]),
      .ilo_gain_shift    (ilo_gain_shift[copy]),
      .ilo_override_en   (ilo_override_en[copy]),
      .ilo_override_code (ilo_override_code[copy]),
      .power_state       (power_state),
      .locked            (locked),
      .valid             (valid),
      .paused            (paused),
      .attempt_active    (attempt_active),
      .lock_failures     (lock_failures),
      .rail_good         (rail_good),
      .deskew_target     (deskew_target),
      .deskew_latest     (deskew_latest),
      .tiles_locked      (tiles_locked),
      .tiles_lane_error  (tiles_lane_error),
      .tiles_found       (tiles_found)
    );
  end

  // EQUAL OUTPUTS
  // Every flop starts at 0, and the run starts in reset.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assert (done[0] == done[1] && bus_rdata[0] == bus_rdata[1] && status[0] == status[1]);
    assert (tile_busy[0] == tile_busy[1] && rb_sel[0] == rb_sel[1] && rb_write[0] == rb_write[1]);
    assert (rb_addr[0] == rb_addr[1] && rb_wdata[0] == rb_wdata[1]);
    assert (power_on[0] == power_on[1] && pause[0] == pause[1] && periodic_en[0] == periodic_en[1]);
    assert (retrain_pulse[0] == retrain_pulse[1] && resume_pulse[0] == resume_pulse[1]);
    assert (window_period[0] == window_period[1] && window_length[0] == window_length[1]);
    assert (train_lead[0] == train_lead[1] && train_tail[0] == train_tail[1]);
    assert (ilo_gain_shift[0] == ilo_gain_shift[1] && ilo_override_en[0] == ilo_override_en[1]);
    assert (ilo_override_code[0] == ilo_override_code[1]);
  end

endmodule
