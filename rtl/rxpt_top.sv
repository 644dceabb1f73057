// Receive phase tracker: eight tiles on VDD_RX and the always-on top.
module rxpt_top
  import rxpt_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                                  rx_clk,
  input  logic                                  mgmt_clk,
  input  logic                                  rx_rst_n,
  input  logic                                  mgmt_rst_n,

  // FRONT END
  input  logic [N_LANES*WORD_W-1:0]             fe_data,
  input  logic [N_LANES*WORD_W-1:0]             fe_edge,
  output logic [N_LANES*CODE_W-1:0]             fe_pi_code,
  output logic [ILO_W-1:0]                      fe_ilo_code,

  // ADAPTER
  output logic [N_LANES*WORD_W-1:0]             ad_data,
  output logic                                  ad_valid,
  output logic                                  ad_train,

  // MANAGEMENT
  input  logic                                  mg_req_valid,
  output logic                                  mg_req_ready,
  input  logic [31:0]                           mg_req_data,
  output logic                                  mg_rsp_valid,
  input  logic                                  mg_rsp_ready,
  output logic [31:0]                           mg_rsp_data,

  // POWER
  output logic                                  pwr_rx_on,
  input  logic                                  pwr_rx_good,

  // SCAN
  input  logic                                  scan_mode,
  input  logic                                  scan_en,
  input  logic [SCAN_CHAINS-1:0]                scan_in,
  output logic [SCAN_CHAINS-1:0]                scan_out
);

  localparam int TILE_WORD_BITS = LANES_PER_TILE * WORD_W;
  localparam int TILE_CODE_BITS = LANES_PER_TILE * CODE_W;
  localparam int TILE_SCAN_BITS = N_TILES * TILE_SCAN_CHAINS;
  localparam int RB_ADDR_W = LANE_ADDR_W + 4;

  // RESETS AND RAIL
  logic                              rx_reset_n;
  logic                              mgmt_reset_n;
  logic                              rail_good;

  // POWER SEQUENCE
  logic [3:0]                        power_state;
  logic                              paused;
  logic                              tile_rst_n;
  logic [N_TILES-1:0]                clamp_pass;
  logic                              tiles_ready;
  logic                              tiles_on;
  logic                              drop_valid;

  // TILE OUTPUTS, BEFORE THE CLAMPS
  logic [N_LANES*CODE_W-1:0]         tile_pi_code;
  logic [N_LANES*WORD_W-1:0]         tile_ad_data;
  logic [N_TILES*TILE_ERR_W-1:0]     tile_err;
  logic [N_TILES*ARRIVAL_W-1:0]      tile_arrival;
  logic [N_TILES-1:0]                tile_found;
  logic [N_TILES-1:0]                tile_locked;
  logic [N_TILES-1:0]                tile_lane_error;
  logic [N_TILES-1:0]                tile_ack;
  logic [N_TILES*32-1:0]             tile_rdata;
  logic [TILE_SCAN_BITS-1:0]         tile_scan_out;

  // CLAMP ENABLES, ONE A BIT
  logic [N_LANES*CODE_W-1:0]         code_pass;
  logic [N_TILES*TILE_ERR_W-1:0]     err_pass;
  logic [N_TILES*ARRIVAL_W-1:0]      arrival_pass;
  logic [N_TILES*32-1:0]             rdata_pass;
  logic [TILE_SCAN_BITS-1:0]         scan_pass;

  // CLAMPED TILE OUTPUTS
  logic [N_TILES*TILE_ERR_W-1:0]     err_clamped;
  logic [N_TILES*ARRIVAL_W-1:0]      arrival_clamped;
  logic [N_TILES-1:0]                found_clamped;
  logic [N_TILES-1:0]                locked_clamped;
  logic [N_TILES-1:0]                lane_error_clamped;
  logic [N_TILES-1:0]                ack_clamped;
  logic [N_TILES*32-1:0]             rdata_clamped;
  logic [TILE_SCAN_BITS-1:0]         scan_clamped;

  // RETRAINING
  logic                              rt_active;
  logic                              rt_window;
  logic [ARRIVAL_W-1:0]              rt_target;
  logic                              rt_target_load;
  logic                              locked;
  logic                              attempt_active;
  logic [7:0]                        lock_failures;
  logic [ARRIVAL_W-1:0]              deskew_target;
  logic [ARRIVAL_W-1:0]              deskew_latest;
  logic [N_TILES-1:0]                tiles_locked;
  logic [N_TILES-1:0]                tiles_lane_error;
  logic [N_TILES-1:0]                tiles_found;

  // COMMON LOOP
  logic signed [TILE_ERR_W+2:0]      phase_total;

  // MANAGEMENT AND REGISTER BUS
  logic                              rx_in_reset;
  logic                              br_start;
  logic                              br_write;
  logic [15:0]                       br_addr;
  logic [31:0]                       br_wdata;
  logic                              br_idle;
  logic                              br_done;
  logic [31:0]                       br_rdata;
  logic [3:0]                        br_status;
  logic                              req;
  logic                              req_write;
  logic [15:0]                       req_addr;
  logic [31:0]                       req_wdata;
  logic                              req_done;
  logic [31:0]                       req_rdata;
  logic [3:0]                        req_status;
  logic [N_TILES-1:0]                rb_sel;
  logic                              rb_write;
  logic [RB_ADDR_W-1:0]              rb_addr;
  logic [31:0]                       rb_wdata;
  logic                              tile_busy;

  // CONTROL FIELDS
  logic                              power_on;
  logic                              pause;
  logic                              periodic_en;
  logic                              retrain_pulse;
  logic                              resume_pulse;
  logic [31:0]                       window_period;
  logic [ARRIVAL_W-1:0]              window_length;
  logic [7:0]                        train_lead;
  logic [7:0]                        train_tail;
  logic [3:0]                        ilo_gain_shift;
  logic                              ilo_override_en;
  logic [ILO_W-1:0]                  ilo_override_code;

  // RESET AND RAIL SYNCHRONIZERS
  rxpt_sync u_rx_reset_sync (
    .clk (rx_clk),
    .d   (rx_rst_n),
    .q   (rx_reset_n)
  );

  rxpt_sync u_mgmt_reset_sync (
    .clk (mgmt_clk),
    .d   (mgmt_rst_n),
    .q   (mgmt_reset_n)
  );

  rxpt_sync u_rail_good_sync (
    .clk (rx_clk),
    .d   (pwr_rx_good),
    .q   (rail_good)
  );

  // POWER SEQUENCER
  rxpt_power_seq u_power_seq (
    .clk          (rx_clk),
    .rst_n        (rx_reset_n),
    .scan_mode    (scan_mode),
    .power_on     (power_on),
    .pause        (pause),
    .resume_pulse (resume_pulse),
    .rail_good    (rail_good),
    .bus_busy     (tile_busy),
    .state        (power_state),
    .paused       (paused),
    .rx_on        (pwr_rx_on),
    .tile_rst_n   (tile_rst_n),
    .clamp_pass   (clamp_pass),
    .tiles_ready  (tiles_ready),
    .tiles_on     (tiles_on),
    .drop_valid   (drop_valid)
  );

  // TILES
  // One instance each, so that the names are exactly u_tile_0 to u_tile_7
  // for the floorplan and the power intent.
  rxpt_tile u_tile_0 (
    .rx_clk         (rx_clk),
    .tile_rst_n     (tile_rst_n),
    .fe_data        (fe_data[0*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_edge        (fe_edge[0*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_pi_code     (tile_pi_code[0*TILE_CODE_BITS +: TILE_CODE_BITS]),
    .ad_data        (tile_ad_data[0*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .tile_err       (tile_err[0*TILE_ERR_W +: TILE_ERR_W]),
    .rt_active      (rt_active),
    .rt_window      (rt_window),
    .rt_target      (rt_target),
    .rt_target_load (rt_target_load),
    .rt_arrival_max (tile_arrival[0*ARRIVAL_W +: ARRIVAL_W]),
    .rt_found_all   (tile_found[0]),
    .rt_locked_all  (tile_locked[0]),
    .rt_lane_error  (tile_lane_error[0]),
    .rb_sel         (rb_sel[0]),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (tile_ack[0]),
    .rb_rdata       (tile_rdata[0*32 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out       (tile_scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rxpt_tile u_tile_1 (
    .rx_clk         (rx_clk),
    .tile_rst_n     (tile_rst_n),
    .fe_data        (fe_data[1*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_edge        (fe_edge[1*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_pi_code     (tile_pi_code[1*TILE_CODE_BITS +: TILE_CODE_BITS]),
    .ad_data        (tile_ad_data[1*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .tile_err       (tile_err[1*TILE_ERR_W +: TILE_ERR_W]),
    .rt_active      (rt_active),
    .rt_window      (rt_window),
    .rt_target      (rt_target),
    .rt_target_load (rt_target_load),
    .rt_arrival_max (tile_arrival[1*ARRIVAL_W +: ARRIVAL_W]),
    .rt_found_all   (tile_found[1]),
    .rt_locked_all  (tile_locked[1]),
    .rt_lane_error  (tile_lane_error[1]),
    .rb_sel         (rb_sel[1]),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (tile_ack[1]),
    .rb_rdata       (tile_rdata[1*32 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out       (tile_scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rxpt_tile u_tile_2 (
    .rx_clk         (rx_clk),
    .tile_rst_n     (tile_rst_n),
    .fe_data        (fe_data[2*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_edge        (fe_edge[2*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_pi_code     (tile_pi_code[2*TILE_CODE_BITS +: TILE_CODE_BITS]),
    .ad_data        (tile_ad_data[2*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .tile_err       (tile_err[2*TILE_ERR_W +: TILE_ERR_W]),
    .rt_active      (rt_active),
    .rt_window      (rt_window),
    .rt_target      (rt_target),
    .rt_target_load (rt_target_load),
    .rt_arrival_max (tile_arrival[2*ARRIVAL_W +: ARRIVAL_W]),
    .rt_found_all   (tile_found[2]),
    .rt_locked_all  (tile_locked[2]),
    .rt_lane_error  (tile_lane_error[2]),
    .rb_sel         (rb_sel[2]),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (tile_ack[2]),
    .rb_rdata       (tile_rdata[2*32 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out       (tile_scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rxpt_tile u_tile_3 (
    .rx_clk         (rx_clk),
    .tile_rst_n     (tile_rst_n),
    .fe_data        (fe_data[3*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_edge        (fe_edge[3*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_pi_code     (tile_pi_code[3*TILE_CODE_BITS +: TILE_CODE_BITS]),
    .ad_data        (tile_ad_data[3*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .tile_err       (tile_err[3*TILE_ERR_W +: TILE_ERR_W]),
    .rt_active      (rt_active),
    .rt_window      (rt_window),
    .rt_target      (rt_target),
    .rt_target_load (rt_target_load),
    .rt_arrival_max (tile_arrival[3*ARRIVAL_W +: ARRIVAL_W]),
    .rt_found_all   (tile_found[3]),
    .rt_locked_all  (tile_locked[3]),
    .rt_lane_error  (tile_lane_error[3]),
    .rb_sel         (rb_sel[3]),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (tile_ack[3]),
    .rb_rdata       (tile_rdata[3*32 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out       (tile_scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rxpt_tile u_tile_4 (
    .rx_clk         (rx_clk),
    .tile_rst_n     (tile_rst_n),
    .fe_data        (fe_data[4*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_edge        (fe_edge[4*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_pi_code     (tile_pi_code[4*TILE_CODE_BITS +: TILE_CODE_BITS]),
    .ad_data        (tile_ad_data[4*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .tile_err       (tile_err[4*TILE_ERR_W +: TILE_ERR_W]),
    .rt_active      (rt_active),
    .rt_window      (rt_window),
    .rt_target      (rt_target),
    .rt_target_load (rt_target_load),
    .rt_arrival_max (tile_arrival[4*ARRIVAL_W +: ARRIVAL_W]),
    .rt_found_all   (tile_found[4]),
    .rt_locked_all  (tile_locked[4]),
    .rt_lane_error  (tile_lane_error[4]),
    .rb_sel         (rb_sel[4]),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (tile_ack[4]),
    .rb_rdata       (tile_rdata[4*32 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out       (tile_scan_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rxpt_tile u_tile_5 (
    .rx_clk         (rx_clk),
    .tile_rst_n     (tile_rst_n),
    .fe_data        (fe_data[5*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_edge        (fe_edge[5*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_pi_code     (tile_pi_code[5*TILE_CODE_BITS +: TILE_CODE_BITS]),
    .ad_data        (tile_ad_data[5*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .tile_err       (tile_err[5*TILE_ERR_W +: TILE_ERR_W]),
    .rt_active      (rt_active),
    .rt_window      (rt_window),
    .rt_target      (rt_target),
    .rt_target_load (rt_target_load),
    .rt_arrival_max (tile_arrival[5*ARRIVAL_W +: ARRIVAL_W]),
    .rt_found_all   (tile_found[5]),
    .rt_locked_all  (tile_locked[5]),
    .rt_lane_error  (tile_lane_error[5]),
    .rb_sel         (rb_sel[5]),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (tile_ack[5]),
    .rb_rdata       (tile_rdata[5*32 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out       (tile_scan_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rxpt_tile u_tile_6 (
    .rx_clk         (rx_clk),
    .tile_rst_n     (tile_rst_n),
    .fe_data        (fe_data[6*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_edge        (fe_edge[6*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_pi_code     (tile_pi_code[6*TILE_CODE_BITS +: TILE_CODE_BITS]),
    .ad_data        (tile_ad_data[6*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .tile_err       (tile_err[6*TILE_ERR_W +: TILE_ERR_W]),
    .rt_active      (rt_active),
    .rt_window      (rt_window),
    .rt_target      (rt_target),
    .rt_target_load (rt_target_load),
    .rt_arrival_max (tile_arrival[6*ARRIVAL_W +: ARRIVAL_W]),
    .rt_found_all   (tile_found[6]),
    .rt_locked_all  (tile_locked[6]),
    .rt_lane_error  (tile_lane_error[6]),
    .rb_sel         (rb_sel[6]),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (tile_ack[6]),
    .rb_rdata       (tile_rdata[6*32 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out       (tile_scan_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  rxpt_tile u_tile_7 (
    .rx_clk         (rx_clk),
    .tile_rst_n     (tile_rst_n),
    .fe_data        (fe_data[7*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_edge        (fe_edge[7*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .fe_pi_code     (tile_pi_code[7*TILE_CODE_BITS +: TILE_CODE_BITS]),
    .ad_data        (tile_ad_data[7*TILE_WORD_BITS +: TILE_WORD_BITS]),
    .tile_err       (tile_err[7*TILE_ERR_W +: TILE_ERR_W]),
    .rt_active      (rt_active),
    .rt_window      (rt_window),
    .rt_target      (rt_target),
    .rt_target_load (rt_target_load),
    .rt_arrival_max (tile_arrival[7*ARRIVAL_W +: ARRIVAL_W]),
    .rt_found_all   (tile_found[7]),
    .rt_locked_all  (tile_locked[7]),
    .rt_lane_error  (tile_lane_error[7]),
    .rb_sel         (rb_sel[7]),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (tile_ack[7]),
    .rb_rdata       (tile_rdata[7*32 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out       (tile_scan_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // CLAMP ENABLES
  for (genvar t = 0; t < N_TILES; t++) begin : g_pass
    assign code_pass[t*TILE_CODE_BITS +: TILE_CODE_BITS] = {TILE_CODE_BITS{clamp_pass[t]}};
    assign err_pass[t*TILE_ERR_W +: TILE_ERR_W] = {TILE_ERR_W{clamp_pass[t]}};
    assign arrival_pass[t*ARRIVAL_W +: ARRIVAL_W] = {ARRIVAL_W{clamp_pass[t]}};
    assign rdata_pass[t*32 +: 32] = {32{clamp_pass[t]}};
    assign scan_pass[t*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = {TILE_SCAN_CHAINS{clamp_pass[t]}};
  end

  // CLAMPS
  // Every tile output bit passes one clamp on VDD. The interpolator codes
  // go on to their ports with no register, and the adapter words are
  // clamped inside the output stages.
  rxpt_clamp u_code_clamp [N_LANES*CODE_W-1:0] (
    .data_in  (tile_pi_code),
    .pass     (code_pass),
    .data_out (fe_pi_code)
  );

  rxpt_clamp u_err_clamp [N_TILES*TILE_ERR_W-1:0] (
    .data_in  (tile_err),
    .pass     (err_pass),
    .data_out (err_clamped)
  );

  rxpt_clamp u_arrival_clamp [N_TILES*ARRIVAL_W-1:0] (
    .data_in  (tile_arrival),
    .pass     (arrival_pass),
    .data_out (arrival_clamped)
  );

  rxpt_clamp u_found_clamp [N_TILES-1:0] (
    .data_in  (tile_found),
    .pass     (clamp_pass),
    .data_out (found_clamped)
  );

  rxpt_clamp u_locked_clamp [N_TILES-1:0] (
    .data_in  (tile_locked),
    .pass     (clamp_pass),
    .data_out (locked_clamped)
  );

  rxpt_clamp u_lane_error_clamp [N_TILES-1:0] (
    .data_in  (tile_lane_error),
    .pass     (clamp_pass),
    .data_out (lane_error_clamped)
  );

  rxpt_clamp u_ack_clamp [N_TILES-1:0] (
    .data_in  (tile_ack),
    .pass     (clamp_pass),
    .data_out (ack_clamped)
  );

  rxpt_clamp u_rdata_clamp [N_TILES*32-1:0] (
    .data_in  (tile_rdata),
    .pass     (rdata_pass),
    .data_out (rdata_clamped)
  );

  rxpt_clamp u_scan_clamp [TILE_SCAN_BITS-1:0] (
    .data_in  (tile_scan_out),
    .pass     (scan_pass),
    .data_out (scan_clamped)
  );

  // ADAPTER WORDS
  rxpt_output_stage #(
    .WIDTH (TILE_WORD_BITS)
  ) u_output_stage [N_TILES-1:0] (
    .clk       (rx_clk),
    .tile_data (tile_ad_data),
    .pass      (clamp_pass),
    .port_data (ad_data)
  );

  // COMMON LOOP
  rxpt_phase_gather u_phase_gather (
    .clk      (rx_clk),
    .rst_n    (rx_reset_n),
    .tile_err (err_clamped),
    .total    (phase_total)
  );

  rxpt_ilo_loop u_ilo_loop (
    .clk           (rx_clk),
    .rst_n         (rx_reset_n),
    .total         (phase_total),
    .gain_shift    (ilo_gain_shift),
    .override_en   (ilo_override_en),
    .override_code (ilo_override_code),
    .ilo_code      (fe_ilo_code)
  );

  // RETRAINING
  rxpt_retrain u_retrain (
    .clk              (rx_clk),
    .rst_n            (rx_reset_n),
    .tiles_on         (tiles_on),
    .drop_valid       (drop_valid),
    .periodic_en      (periodic_en),
    .window_period    (window_period),
    .window_length    (window_length),
    .train_lead       (train_lead),
    .train_tail       (train_tail),
    .retrain_pulse    (retrain_pulse),
    .arrival_max      (arrival_clamped),
    .found_all        (found_clamped),
    .locked_all       (locked_clamped),
    .lane_error       (lane_error_clamped),
    .rt_active        (rt_active),
    .rt_window        (rt_window),
    .rt_target        (rt_target),
    .rt_target_load   (rt_target_load),
    .ad_train         (ad_train),
    .ad_valid         (ad_valid),
    .locked           (locked),
    .attempt_active   (attempt_active),
    .lock_failures    (lock_failures),
    .deskew_target    (deskew_target),
    .deskew_latest    (deskew_latest),
    .tiles_locked     (tiles_locked),
    .tiles_lane_error (tiles_lane_error),
    .tiles_found      (tiles_found)
  );

  // MANAGEMENT PORT
  rxpt_mgmt_decoder u_mgmt_decoder (
    .clk          (mgmt_clk),
    .rst_n        (mgmt_reset_n),
    .rx_in_reset  (rx_in_reset),
    .mg_req_valid (mg_req_valid),
    .mg_req_ready (mg_req_ready),
    .mg_req_data  (mg_req_data),
    .mg_rsp_valid (mg_rsp_valid),
    .mg_rsp_ready (mg_rsp_ready),
    .mg_rsp_data  (mg_rsp_data),
    .br_start     (br_start),
    .br_write     (br_write),
    .br_addr      (br_addr),
    .br_wdata     (br_wdata),
    .br_idle      (br_idle),
    .br_done      (br_done),
    .br_rdata     (br_rdata),
    .br_status    (br_status)
  );

  rxpt_cdc_bridge u_cdc_bridge (
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_reset_n),
    .m_start         (br_start),
    .m_write         (br_write),
    .m_addr          (br_addr),
    .m_wdata         (br_wdata),
    .m_idle          (br_idle),
    .m_done          (br_done),
    .m_rdata         (br_rdata),
    .m_status        (br_status),
    .m_rx_in_reset   (rx_in_reset),
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_reset_n),
    .r_req           (req),
    .r_write         (req_write),
    .r_addr          (req_addr),
    .r_wdata         (req_wdata),
    .r_done          (req_done),
    .r_rdata         (req_rdata),
    .r_status        (req_status),
    .r_mgmt_in_reset ()
  );

  rxpt_reg_bus u_reg_bus (
    .clk               (rx_clk),
    .rst_n             (rx_reset_n),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .done              (req_done),
    .rdata             (req_rdata),
    .status            (req_status),
    .tiles_ready       (tiles_ready),
    .tile_busy         (tile_busy),
    .rb_sel            (rb_sel),
    .rb_write          (rb_write),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_ack            (ack_clamped),
    .rb_rdata          (rdata_clamped),
    .power_on          (power_on),
    .pause             (pause),
    .periodic_en       (periodic_en),
    .retrain_pulse     (retrain_pulse),
    .resume_pulse      (resume_pulse),
    .window_period     (window_period),
    .window_length     (window_length),
    .train_lead        (train_lead),
    .train_tail        (train_tail),
    .ilo_gain_shift    (ilo_gain_shift),
    .ilo_override_en   (ilo_override_en),
    .ilo_override_code (ilo_override_code),
    .power_state       (power_state),
    .locked            (locked),
    .valid             (ad_valid),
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

  // SCAN OUTPUTS
  // The flow stitches the top's own chains into the bits above the tiles'.
  assign scan_out = {{TOP_SCAN_CHAINS{1'b0}}, scan_clamped};

endmodule
