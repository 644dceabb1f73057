// Register bus endpoint of the tile, with a fixed answer latency.
module rxpt_tile_bus
  import rxpt_pkg::*;
#(
  parameter int LANES = LANES_PER_TILE
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // TOP
  input  logic                   rb_sel,
  input  logic                   rb_write,
  input  logic [LANE_ADDR_W+3:0] rb_addr,
  input  logic [31:0]            rb_wdata,
  output logic                   rb_ack,
  output logic [31:0]            rb_rdata,

  // LANES
  output logic [LANES-1:0]       reg_sel,
  output logic [7:0]             reg_writes,   // a write to register k, one-hot
  output logic [3:0]             reg_addr,
  output logic [31:0]            reg_wdata,
  input  logic [LANES*32-1:0]    reg_rdata     // one cycle after reg_sel
);

  logic                   request;
  logic                   request_write;
  logic [LANE_ADDR_W+3:0] request_addr;
  logic [31:0]            request_wdata;
  logic [LANES-1:0]       lane_hit;
  logic                   reg_write;
  logic                   issued;
  logic                   answered;
  logic [LANES-1:0]       read_pick;
  logic [31:0]            read_data;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
    end else begin
      request <= rb_sel;
      request_write <= rb_write;
      request_addr <= rb_addr;
    end
  end

  always_ff @(posedge clk) begin
    request_wdata <= rb_wdata;
  end

  // LANE DECODE
  // Registers 8 to 15 and lanes at or above LANES select nothing, so they
  // write nothing and read 0.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_hit[i] = request & ~request_addr[3] & (request_addr[LANE_ADDR_W+3:4] == LANE_ADDR_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_sel <= '0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      issued <= 1'b0;
    end else begin
      reg_sel <= lane_hit;
      reg_write <= request_write;
      reg_addr <= request_addr[3:0];
      issued <= request;
    end
  end

  // The register decode is registered here once for all lanes, so that a
  // lane's write strobe, which opens a clock gate, is one gate deep.
  always_ff @(posedge clk) begin
    reg_wdata <= request_wdata;
    for (int k = 0; k < 8; k++) begin
      reg_writes[k] <= request_write & (request_addr[3:0] == 4'(k));
    end
  end

  // READ SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pick <= '0;
      answered <= 1'b0;
    end else begin
      read_pick <= reg_sel & {LANES{~reg_write}};
      answered <= issued;
    end
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < LANES; i++) begin
      read_data = read_data | (reg_rdata[i*32 +: 32] & {32{read_pick[i]}});
    end
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack <= answered;
      rb_rdata <= read_data;
    end
  end

endmodule
