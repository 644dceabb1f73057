// Shared sizes of the receive phase tracker.
package rxpt_pkg;

  // SIZES
  localparam int N_TILES = 8;
  localparam int LANES_PER_TILE = 16;  // 10 to 18: 16 gives the specification's 128 lanes
  localparam int N_LANES = N_TILES * LANES_PER_TILE;
  localparam int WORD_W = 16;
  localparam int CODE_W = 7;
  localparam int ILO_W = 8;
  localparam int VOTE_W = 6;
  localparam int TILE_ERR_W = 10;
  localparam int MAX_DELAY = 10;
  localparam int ARRIVAL_W = 8;
  localparam int LANE_ADDR_W = 5;

  // FRONT END
  localparam int FE_CODE_DELAY = 3;

  // REGISTER BUS
  localparam int TILE_BUS_LATENCY = 4;
  localparam int TILE_LOCK_LATENCY = 4;

  // SCAN
  localparam int TILE_SCAN_CHAINS = 7;
  localparam int TOP_SCAN_CHAINS = 3;   // rx_clk west and east, then mgmt_clk
  localparam int SCAN_CHAINS = N_TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // POWER SEQUENCE
  localparam int MIN_OFF_CYCLES = 64;
  localparam int SETTLE_CYCLES = 32;
  localparam int TILE_RESET_CYCLES = 32;
  localparam int FLUSH_CYCLES = 24;

  // RETRAINING
  // ON cycles before the first attempt after power-up, in which the common loop takes out the front
  // end's frequency error; at the slowest gain shift in use (0) its code is within 6 of its target
  // about 850 cycles after an rx reset.
  localparam int LOOP_SETTLE_CYCLES = 1024;

  // LANE START
  // Cycles from a write of CTRL.lane_en to 1 to the start of the lane's datapath, in which the lock
  // check, which counts the lane at once, drops ad_valid (10 edges after the write).
  localparam int LANE_START_CYCLES = 12;

  // BRIDGE
  localparam int RX_BRIDGE_HOLD = 16;
  localparam int MGMT_BRIDGE_HOLD = 4;

  // MANAGEMENT PACKETS
  localparam logic [7:0] REQ_SIGNATURE = 8'hA5;
  localparam logic [7:0] RSP_SIGNATURE = 8'h5A;
  localparam logic [3:0] ST_DONE = 4'd0;
  localparam logic [3:0] ST_BAD_HEADER = 4'd1;
  localparam logic [3:0] ST_UNAVAILABLE = 4'd2;
  localparam logic [3:0] ST_ABORTED = 4'd3;

  // RESET VALUES
  localparam logic [31:0] ID_VALUE = 32'h5258_5054;
  localparam logic [31:0] CTRL_RESET = 32'h0002_4003;
  localparam logic [31:0] SEED_RESET = 32'h1B2C_3D4F;
  localparam logic [31:0] HEADER_RESET = 32'h9D2C_5F6B;
  localparam logic [3:0] ILO_GAIN_RESET = 4'd1;      // set for 128 lanes

endpackage
