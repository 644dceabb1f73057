// Two-stage sum of the lane votes into the tile error.
module rxpt_tile_sum
  import rxpt_pkg::*;
#(
  parameter int LANES = LANES_PER_TILE
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [LANES*VOTE_W-1:0]   vote,
  output logic [TILE_ERR_W-1:0]     tile_err
);

  localparam int GROUPS = 4;
  localparam int GROUP_PAIRS = 3;
  localparam int PAIR_W = VOTE_W + 1;
  localparam int GROUP_W = VOTE_W + 2;
  localparam int HALF_W = GROUP_W + 1;

  logic signed [VOTE_W-1:0]     lane_vote [LANES];
  logic signed [GROUP_W-1:0]    group_sum [GROUPS];
  logic signed [HALF_W-1:0]     half_sum [2];
  logic signed [TILE_ERR_W-1:0] tile_sum;

  // LANE VOTES
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_vote[i] = vote[i*VOTE_W +: VOTE_W];
    end
  end

  // FIRST STAGE
  // Group g takes lanes g*LANES/4 up to (g+1)*LANES/4, which is two to five
  // lanes for 10 to 18 lanes, added as up to three pairs.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * LANES / GROUPS;
    localparam int COUNT = (g + 1) * LANES / GROUPS - FIRST;

    logic signed [PAIR_W-1:0] pair_sum [GROUP_PAIRS];

    for (genvar p = 0; p < GROUP_PAIRS; p++) begin : g_pair
      if (2 * p + 1 < COUNT) begin : g_two
        assign pair_sum[p] = lane_vote[FIRST + 2 * p] + lane_vote[FIRST + 2 * p + 1];
      end else if (2 * p < COUNT) begin : g_one
        assign pair_sum[p] = PAIR_W'(lane_vote[FIRST + 2 * p]);
      end else begin : g_none
        assign pair_sum[p] = '0;
      end
    end

    // No reset: the lanes' votes are held at 0 in the reset.
    always_ff @(posedge clk) begin
      group_sum[g] <= pair_sum[0] + pair_sum[1] + pair_sum[2];
    end
  end

  // SECOND STAGE
  assign half_sum[0] = group_sum[0] + group_sum[1];
  assign half_sum[1] = group_sum[2] + group_sum[3];
  assign tile_sum = half_sum[0] + half_sum[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_err <= '0;
    end else begin
      tile_err <= tile_sum;
    end
  end

endmodule
