// Hardened tile of LANES_PER_TILE lanes on the switched rail.
module rxpt_tile
  import rxpt_pkg::*;
(
  input  logic                                  rx_clk,
  input  logic                                  tile_rst_n,

  // FRONT END
  input  logic [LANES_PER_TILE*WORD_W-1:0]      fe_data,
  input  logic [LANES_PER_TILE*WORD_W-1:0]      fe_edge,
  output logic [LANES_PER_TILE*CODE_W-1:0]      fe_pi_code,

  // ADAPTER
  output logic [LANES_PER_TILE*WORD_W-1:0]      ad_data,

  // COMMON LOOP
  output logic [TILE_ERR_W-1:0]                 tile_err,

  // RETRAINING
  input  logic                                  rt_active,
  input  logic                                  rt_window,
  input  logic [ARRIVAL_W-1:0]                  rt_target,
  input  logic                                  rt_target_load,
  output logic [ARRIVAL_W-1:0]                  rt_arrival_max,
  output logic                                  rt_found_all,
  output logic                                  rt_locked_all,
  output logic                                  rt_lane_error,

  // REGISTER BUS
  input  logic                                  rb_sel,
  input  logic                                  rb_write,
  input  logic [LANE_ADDR_W+3:0]                rb_addr,
  input  logic [31:0]                           rb_wdata,
  output logic                                  rb_ack,
  output logic [31:0]                           rb_rdata,

  // SCAN
  input  logic                                  scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]           scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]           scan_out
);

  localparam int LANES = LANES_PER_TILE;

  logic [LANES:0]             rst_n;           // one copy a lane, the last for the tile
  logic                       shared_rst_n;

  logic                       active;
  logic                       window;
  logic [ARRIVAL_W-1:0]       window_count;
  logic [ARRIVAL_W-1:0]       target;
  logic                       target_load;

  logic [LANES*VOTE_W-1:0]    vote;
  logic [LANES*ARRIVAL_W-1:0] arrival;
  logic [LANES-1:0]           found;
  logic [LANES-1:0]           locked;
  logic [LANES-1:0]           lane_error;
  logic [LANES-1:0]           lane_en;

  logic [LANES-1:0]           reg_sel;
  logic [7:0]                 reg_writes;
  logic [3:0]                 reg_addr;
  logic [31:0]                reg_wdata;
  logic [LANES*32-1:0]        reg_rdata;

  // RESET PIPELINE
  rxpt_reset_pipe #(
    .COPIES (LANES + 1)
  ) u_reset_pipe (
    .clk        (rx_clk),
    .tile_rst_n (tile_rst_n),
    .rst_n      (rst_n)
  );

  assign shared_rst_n = rst_n[LANES];

  // RETRAINING INPUTS
  always_ff @(posedge rx_clk) begin
    if (!shared_rst_n) begin
      active <= 1'b0;
      window <= 1'b0;
      target <= '0;
      target_load <= 1'b0;
    end else begin
      active <= rt_active;
      window <= rt_window;
      target <= rt_target;
      target_load <= rt_target_load;
    end
  end

  // WINDOW COUNTER
  // The count is 0 in the first cycle that the lanes see the window flag.
  always_ff @(posedge rx_clk) begin
    if (!shared_rst_n || !window) begin
      window_count <= '0;
    end else if (window_count != '1) begin
      window_count <= window_count + 1'b1;
    end
  end

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    rxpt_lane u_lane (
      .rx_clk       (rx_clk),
      .rst_n        (rst_n[i]),
      .scan_en      (scan_en),
      .fe_data      (fe_data[i*WORD_W +: WORD_W]),
      .fe_edge      (fe_edge[i*WORD_W +: WORD_W]),
      .pi_code      (fe_pi_code[i*CODE_W +: CODE_W]),
      .out_data     (ad_data[i*WORD_W +: WORD_W]),
      .vote         (vote[i*VOTE_W +: VOTE_W]),
      .window       (window),
      .active       (active),
      .window_count (window_count),
      .target       (target),
      .target_load  (target_load),
      .arrival      (arrival[i*ARRIVAL_W +: ARRIVAL_W]),
      .found        (found[i]),
      .locked       (locked[i]),
      .lane_error   (lane_error[i]),
      .lane_en      (lane_en[i]),
      .reg_sel      (reg_sel[i]),
      .reg_writes   (reg_writes),
      .reg_addr     (reg_addr),
      .reg_wdata    (reg_wdata),
      .reg_rdata    (reg_rdata[i*32 +: 32])
    );
  end

  // TILE SUM
  rxpt_tile_sum u_tile_sum (
    .clk      (rx_clk),
    .rst_n    (shared_rst_n),
    .vote     (vote),
    .tile_err (tile_err)
  );

  // SKEW MAXIMUM
  rxpt_skew_max u_skew_max (
    .clk         (rx_clk),
    .rst_n       (shared_rst_n),
    .lane_en     (lane_en),
    .found       (found),
    .locked      (locked),
    .lane_error  (lane_error),
    .arrival     (arrival),
    .arrival_max (rt_arrival_max),
    .found_all   (rt_found_all),
    .locked_all  (rt_locked_all),
    .error_any   (rt_lane_error)
  );

  // REGISTER BUS
  rxpt_tile_bus u_tile_bus (
    .clk       (rx_clk),
    .rst_n     (shared_rst_n),
    .rb_sel    (rb_sel),
    .rb_write  (rb_write),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_ack    (rb_ack),
    .rb_rdata  (rb_rdata),
    .reg_sel   (reg_sel),
    .reg_writes (reg_writes),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // SCAN
  // Tied low until the flow stitches the chains.
  assign scan_out = '0;

endmodule
