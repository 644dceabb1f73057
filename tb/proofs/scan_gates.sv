// A lane with scan_en held high, against the same lane with every clock gate's enable left free.
module scan_gates_miter
  import rxpt_pkg::*;
(
  input  logic                 rx_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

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

  logic [CODE_W-1:0]        pi_code [2];
  logic [WORD_W-1:0]        out_data [2];
  logic signed [VOTE_W-1:0] vote [2];
  logic [ARRIVAL_W-1:0]     arrival [2];
  logic                     found [2];
  logic                     locked [2];
  logic                     lane_error [2];
  logic                     lane_en [2];
  logic [31:0]              reg_rdata [2];

  // LANE AS BUILT (0) AND LANE WITH FREE ENABLES (1)
  // The script cuts the enable of all nine gates in u_free, so that each
  // gate there takes any value in any cycle, always on included. Equal
  // ports then mean that every gated bank of the lane loads on every clock
  // while scan_en is high, whatever its own enable says.
  rxpt_lane u_built (
    .rx_clk       (rx_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fe_data      (fe_data),
    .fe_edge      (fe_edge),
    .pi_code      (pi_code[0]),
    .out_data     (out_data[0]),
    .vote         (vote[0]),
    .window       (window),
    .active       (active),
    .window_count (window_count),
    .target       (target),
    .target_load  (target_load),
    .arrival      (arrival[0]),
    .found        (found[0]),
    .locked       (locked[0]),
    .lane_error   (lane_error[0]),
    .lane_en      (lane_en[0]),
    .reg_sel      (reg_sel),
    .reg_writes   (reg_writes),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata[0])
  );

  rxpt_lane u_free (
    .rx_clk       (rx_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fe_data      (fe_data),
    .fe_edge      (fe_edge),
    .pi_code      (pi_code[1]),
    .out_data     (out_data[1]),
    .vote         (vote[1]),
    .window       (window),
    .active       (active),
    .window_count (window_count),
    .target       (target),
    .target_load  (target_load),
    .arrival      (arrival[1]),
    .found        (found[1]),
    .locked       (locked[1]),
    .lane_error   (lane_error[1]),
    .lane_en      (lane_en[1]),
    .reg_sel      (reg_sel),
    .reg_writes   (reg_writes),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata[1])
  );

  // EQUAL PORTS
  // Both copies start with every flop and latch at 0, and scan_en is high
  // from the first cycle on, as in a scan shift. The proof does not cover
  // the scan_en wiring from the tile's port to its lanes, the chains that
  // the flow stitches, or a rise of scan_en from a running state.
  always_comb begin
    assume (scan_en);
    assert (pi_code[0] == pi_code[1] && out_data[0] == out_data[1] && vote[0] == vote[1]
            && arrival[0] == arrival[1] && found[0] == found[1] && locked[0] == locked[1]
            && lane_error[0] == lane_error[1] && lane_en[0] == lane_en[1]
            && reg_rdata[0] == reg_rdata[1]);
  end

endmodule
