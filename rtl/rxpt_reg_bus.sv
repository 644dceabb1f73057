// Top registers and the pipelined register bus along the row.
module rxpt_reg_bus
  import rxpt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,     // synchronous, rx domain

  // BRIDGE
  input  logic                         req,
  input  logic                         req_write,
  input  logic [15:0]                  req_addr,
  input  logic [31:0]                  req_wdata,
  output logic                         done,
  output logic [31:0]                  rdata,
  output logic [3:0]                   status,

  // TILE BUS
  input  logic                         tiles_ready,
  output logic                         tile_busy,
  output logic [N_TILES-1:0]           rb_sel,
  output logic                         rb_write,
  output logic [LANE_ADDR_W+3:0]       rb_addr,
  output logic [31:0]                  rb_wdata,
  input  logic [N_TILES-1:0]           rb_ack,    // clamped
  input  logic [N_TILES*32-1:0]        rb_rdata,  // clamped

  // CONTROL FIELDS
  output logic                         power_on,
  output logic                         pause,
  output logic                         periodic_en,
  output logic                         retrain_pulse,
  output logic                         resume_pulse,
  output logic [31:0]                  window_period,
  output logic [ARRIVAL_W-1:0]         window_length,
  output logic [7:0]                   train_lead,
  output logic [7:0]                   train_tail,
  output logic [3:0]                   ilo_gain_shift,
  output logic                         ilo_override_en,
  output logic [ILO_W-1:0]             ilo_override_code,

  // STATUS FIELDS
  input  logic [3:0]                   power_state,
  input  logic                         locked,
  input  logic                         valid,
  input  logic                         paused,
  input  logic                         attempt_active,
  input  logic [7:0]                   lock_failures,
  input  logic                         rail_good,
  input  logic [ARRIVAL_W-1:0]         deskew_target,
  input  logic [ARRIVAL_W-1:0]         deskew_latest,
  input  logic [N_TILES-1:0]           tiles_locked,
  input  logic [N_TILES-1:0]           tiles_lane_error,
  input  logic [N_TILES-1:0]           tiles_found
);

  // RELEASE
  localparam logic [3:0] REVISION = 4'd4;
  localparam logic [7:0] LANES = 8'(LANES_PER_TILE);

  // TOP REGISTER ADDRESSES
  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_CONTROL = 4'h1;
  localparam logic [3:0] ADDR_STATUS = 4'h2;
  localparam logic [3:0] ADDR_WINDOW_PERIOD = 4'h3;
  localparam logic [3:0] ADDR_WINDOW_LENGTH = 4'h4;
  localparam logic [3:0] ADDR_TRAIN_LEAD = 4'h5;
  localparam logic [3:0] ADDR_TRAIN_TAIL = 4'h6;
  localparam logic [3:0] ADDR_ILO = 4'h7;
  localparam logic [3:0] ADDR_DESKEW = 4'h8;
  localparam logic [3:0] ADDR_TILES = 4'h9;

  // RESET VALUES
  localparam logic [ARRIVAL_W-1:0] WINDOW_LENGTH_RESET = 8'h60;
  localparam logic [7:0] TRAIN_LEAD_RESET = 8'h80;
  localparam logic [7:0] TRAIN_TAIL_RESET = 8'h10;

  // The answer is registered once per half row, one cycle after the tile's.
  localparam int HALF_TILES = N_TILES / 2;
  localparam int ANSWER_STAGE = TILE_BUS_LATENCY + 1;

  // REQUEST STAGE
  logic                   request_valid;
  logic                   request_write;
  logic                   request_tile;
  logic [2:0]             request_tile_index;
  logic [LANE_ADDR_W-1:0] request_lane;
  logic [3:0]             request_register;
  logic [31:0]            request_wdata;

  logic                   top_access;
  logic                   top_write;
  logic                   tile_access;
  logic                   tile_issue;
  logic                   tile_refused;
  logic [31:0]            top_rdata;

  // TILE ANSWER
  logic [ANSWER_STAGE:1]  tile_stage;
  logic                   west_ack_in;
  logic                   east_ack_in;
  logic [31:0]            west_rdata_in;
  logic [31:0]            east_rdata_in;
  logic                   west_ack;
  logic                   east_ack;
  logic [31:0]            west_rdata;
  logic [31:0]            east_rdata;
  logic                   answer_unavailable;

  // BRIDGE REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_tile <= 1'b0;
      request_tile_index <= '0;
      request_lane <= '0;
      request_register <= '0;
      request_wdata <= '0;
    end else begin
      request_valid <= req;
      if (req) begin
        request_write <= req_write;
        request_tile <= req_addr[15];
        request_tile_index <= req_addr[14:12];
        request_lane <= req_addr[11:7];
        request_register <= req_addr[3:0];
        request_wdata <= req_wdata;
      end
    end
  end

  assign top_access = request_valid & ~request_tile;
  assign top_write = top_access & request_write;
  assign tile_access = request_valid & request_tile;
  assign tile_issue = tile_access & tiles_ready;
  assign tile_refused = tile_access & ~tiles_ready;

  // TOP REGISTER WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_on <= 1'b1;
      pause <= 1'b0;
      periodic_en <= 1'b0;
      retrain_pulse <= 1'b0;
      resume_pulse <= 1'b0;
      window_period <= '0;
      window_length <= WINDOW_LENGTH_RESET;
      train_lead <= TRAIN_LEAD_RESET;
      train_tail <= TRAIN_TAIL_RESET;
      ilo_gain_shift <= ILO_GAIN_RESET;
      ilo_override_en <= 1'b0;
      ilo_override_code <= '0;
    end else begin
      retrain_pulse <= top_write & (request_register == ADDR_CONTROL) & request_wdata[8];
      resume_pulse <= top_write & (request_register == ADDR_CONTROL) & request_wdata[9];
      if (top_write) begin
        case (request_register)
          ADDR_CONTROL: begin
            power_on <= request_wdata[0];
            pause <= request_wdata[1];
            periodic_en <= request_wdata[2];
          end
          ADDR_WINDOW_PERIOD: begin
            window_period <= request_wdata;
          end
          ADDR_WINDOW_LENGTH: begin
            window_length <= request_wdata[ARRIVAL_W-1:0];
          end
          ADDR_TRAIN_LEAD: begin
            train_lead <= request_wdata[7:0];
          end
          ADDR_TRAIN_TAIL: begin
            train_tail <= request_wdata[7:0];
          end
          ADDR_ILO: begin
            ilo_gain_shift <= request_wdata[3:0];
            ilo_override_en <= request_wdata[8];
            ilo_override_code <= request_wdata[16+ILO_W-1:16];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // TOP REGISTER READ
  always_comb begin
    top_rdata = '0;
    case (request_register)
      ADDR_ID: begin
        top_rdata = ID_VALUE;
      end
      ADDR_CONTROL: begin
        top_rdata[0] = power_on;
        top_rdata[1] = pause;
        top_rdata[2] = periodic_en;
      end
      ADDR_STATUS: begin
        top_rdata[3:0] = power_state;
        top_rdata[4] = locked;
        top_rdata[5] = valid;
        top_rdata[6] = paused;
        top_rdata[7] = attempt_active;
        top_rdata[15:8] = lock_failures;
        top_rdata[16] = rail_good;
        top_rdata[31:28] = REVISION;
      end
      ADDR_WINDOW_PERIOD: begin
        top_rdata = window_period;
      end
      ADDR_WINDOW_LENGTH: begin
        top_rdata[ARRIVAL_W-1:0] = window_length;
      end
      ADDR_TRAIN_LEAD: begin
        top_rdata[7:0] = train_lead;
      end
      ADDR_TRAIN_TAIL: begin
        top_rdata[7:0] = train_tail;
      end
      ADDR_ILO: begin
        top_rdata[3:0] = ilo_gain_shift;
        top_rdata[8] = ilo_override_en;
        top_rdata[16+ILO_W-1:16] = ilo_override_code;
      end
      ADDR_DESKEW: begin
        top_rdata[ARRIVAL_W-1:0] = deskew_target;
        top_rdata[8+ARRIVAL_W-1:8] = deskew_latest;
      end
      ADDR_TILES: begin
        top_rdata[N_TILES-1:0] = tiles_locked;
        top_rdata[8+N_TILES-1:8] = tiles_lane_error;
        top_rdata[16+N_TILES-1:16] = tiles_found;
        top_rdata[31:24] = LANES;
      end
      default: begin
      end
    endcase
  end

  // TILE REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_sel <= '0;
      rb_write <= 1'b0;
      rb_addr <= '0;
      rb_wdata <= '0;
      tile_stage <= '0;
    end else begin
      for (int t = 0; t < N_TILES; t++) begin
        rb_sel[t] <= tile_issue & (request_tile_index == 3'(t));
      end
      if (tile_issue) begin
        rb_write <= request_write;
        rb_addr <= {request_lane, request_register};
        rb_wdata <= request_wdata;
      end
      tile_stage <= {tile_stage[ANSWER_STAGE-1:1], |rb_sel};
    end
  end

  // The power sequencer holds the clamps open while this is high.
  assign tile_busy = tile_access | (|rb_sel) | (|tile_stage);

  // HALF-ROW ANSWER
  always_comb begin
    west_ack_in = 1'b0;
    east_ack_in = 1'b0;
    west_rdata_in = '0;
    east_rdata_in = '0;
    for (int t = 0; t < HALF_TILES; t++) begin
      west_ack_in = west_ack_in | rb_ack[t];
      west_rdata_in = west_rdata_in | rb_rdata[32*t +: 32];
    end
    for (int t = HALF_TILES; t < N_TILES; t++) begin
      east_ack_in = east_ack_in | rb_ack[t];
      east_rdata_in = east_rdata_in | rb_rdata[32*t +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_ack <= 1'b0;
      east_ack <= 1'b0;
      west_rdata <= '0;
      east_rdata <= '0;
    end else begin
      west_ack <= west_ack_in;
      east_ack <= east_ack_in;
      west_rdata <= west_rdata_in;
      east_rdata <= east_rdata_in;
    end
  end

  // ANSWER TO THE BRIDGE
  // A tile that gives no acknowledge at the fixed time (clamped or off) is
  // answered as unavailable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      rdata <= '0;
      answer_unavailable <= 1'b0;
    end else begin
      done <= top_access | tile_refused | tile_stage[ANSWER_STAGE];
      if (top_access) begin
        rdata <= top_rdata;
        answer_unavailable <= 1'b0;
      end else if (tile_refused) begin
        rdata <= '0;
        answer_unavailable <= 1'b1;
      end else if (tile_stage[ANSWER_STAGE]) begin
        rdata <= west_rdata | east_rdata;
        answer_unavailable <= ~(west_ack | east_ack);
      end
    end
  end

  assign status = answer_unavailable ? ST_UNAVAILABLE : ST_DONE;

endmodule
