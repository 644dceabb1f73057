// Lane registers, error counters and the lane's read port.
module rxpt_lane_regs
  import rxpt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // REGISTER PORT
  input  logic                 reg_sel,
  input  logic [7:0]           reg_writes,      // one-hot by register
  input  logic [3:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic [31:0]          reg_rdata,       // one cycle after reg_sel

  // CONTROL FIELDS
  output logic                 lane_en,
  output logic                 check_en,
  output logic                 slip_override_en,
  output logic                 delay_override_en,
  output logic [3:0]           slip_override,
  output logic [3:0]           delay_override,
  output logic [2:0]           kp_shift,
  output logic [2:0]           ki_shift,
  output logic                 integral_en,
  output logic [30:0]          seed,
  output logic [31:0]          header,

  // STATUS FIELDS
  input  logic [CODE_W-1:0]    code,
  input  logic                 swap,
  input  logic [3:0]           slip,
  input  logic [3:0]           delay,
  input  logic                 found,
  input  logic                 lane_error,
  input  logic                 locked,
  input  logic                 armed,
  input  logic [ARRIVAL_W-1:0] arrival,
  input  logic signed [15:0]   integral,

  // CHECKER
  input  logic [4:0]           bit_count,
  input  logic                 word_error,
  output logic                 inject           // CTRL write with bit 20 set, not stored
);

  localparam logic [3:0] CTRL = 4'h0;
  localparam logic [3:0] SEED = 4'h1;
  localparam logic [3:0] HEADER = 4'h2;
  localparam logic [3:0] STATUS = 4'h3;
  localparam logic [3:0] ARRIVAL = 4'h4;
  localparam logic [3:0] BIT_ERRORS = 4'h5;
  localparam logic [3:0] WORD_ERRORS = 4'h6;
  localparam logic [3:0] INTEGRAL = 4'h7;

  logic        write_ctrl;
  logic        write_seed;
  logic        write_header;
  logic        ctrl_clk;
  logic        seed_clk;
  logic        header_clk;
  logic        clear_bits;
  logic        clear_words;
  logic        count_en;
  logic        bit_errors_clk;
  logic        word_errors_clk;
  logic [31:0] bit_errors;
  logic [31:0] word_errors;
  logic [31:0] bit_errors_next;
  logic [31:0] word_errors_next;
  logic [31:0] read_data;

  // WRITES
  assign write_ctrl = reg_sel & reg_writes[CTRL];
  assign inject = write_ctrl & reg_wdata[20];
  assign write_seed = reg_sel & reg_writes[SEED];
  assign write_header = reg_sel & reg_writes[HEADER];
  assign clear_bits = reg_sel & reg_writes[BIT_ERRORS];
  assign clear_words = reg_sel & reg_writes[WORD_ERRORS];

  // WORD CLOCK GATES
  // Each word's gate opens for its write strobe, and the reset opens all of
  // them, so that the reset values load behind a closed gate too.
  rxpt_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl | ~rst_n),
    .test_enable (scan_en),
    .gclk        (ctrl_clk)
  );

  rxpt_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (write_seed | ~rst_n),
    .test_enable (scan_en),
    .gclk        (seed_clk)
  );

  rxpt_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (write_header | ~rst_n),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      lane_en <= CTRL_RESET[0];
      check_en <= CTRL_RESET[1];
      slip_override_en <= CTRL_RESET[2];
      delay_override_en <= CTRL_RESET[3];
      slip_override <= CTRL_RESET[7:4];
      delay_override <= CTRL_RESET[11:8];
      kp_shift <= CTRL_RESET[14:12];
      ki_shift <= CTRL_RESET[18:16];
      integral_en <= CTRL_RESET[19];
    end else begin
      lane_en <= reg_wdata[0];
      check_en <= reg_wdata[1];
      slip_override_en <= reg_wdata[2];
      delay_override_en <= reg_wdata[3];
      slip_override <= reg_wdata[7:4];
      delay_override <= reg_wdata[11:8];
      kp_shift <= reg_wdata[14:12];
      ki_shift <= reg_wdata[18:16];
      integral_en <= reg_wdata[19];
    end
  end

  always_ff @(posedge seed_clk) begin
    if (!rst_n) begin
      seed <= SEED_RESET[30:0];
    end else begin
      seed <= reg_wdata[30:0];
    end
  end

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      header <= HEADER_RESET;
    end else begin
      header <= reg_wdata;
    end
  end

  // ERROR COUNTERS
  // The low half takes the increment and the high half only its carry, so
  // that no adder is wider than 17 bits.
  function automatic logic [31:0] saturating_add(logic [31:0] count, logic [4:0] increment);
    logic [16:0] low_sum;
    logic [15:0] high_next;
    low_sum = {1'b0, count[15:0]} + {12'b0, increment};
    high_next = count[31:16] + 16'd1;
    if (!low_sum[16]) begin
      return {count[31:16], low_sum[15:0]};
    end else if (count[31:16] == 16'hFFFF) begin
      return 32'hFFFF_FFFF;
    end else begin
      return {high_next, low_sum[15:0]};
    end
  endfunction

  // The checker's outputs count only while it is enabled and armed, which
  // also keeps stale values from a stopped checker clock out.
  assign count_en = check_en & armed;
  assign bit_errors_next = saturating_add(bit_errors, bit_count);
  assign word_errors_next = saturating_add(word_errors, {4'b0000, word_error});

  rxpt_clock_gate u_bit_errors_gate (
    .clk         (clk),
    .enable      (count_en | clear_bits | ~rst_n),
    .test_enable (scan_en),
    .gclk        (bit_errors_clk)
  );

  rxpt_clock_gate u_word_errors_gate (
    .clk         (clk),
    .enable      (count_en | clear_words | ~rst_n),
    .test_enable (scan_en),
    .gclk        (word_errors_clk)
  );

  always_ff @(posedge bit_errors_clk) begin
    if (!rst_n || clear_bits) begin
      bit_errors <= '0;
    end else begin
      bit_errors <= bit_errors_next;
    end
  end

  always_ff @(posedge word_errors_clk) begin
    if (!rst_n || clear_words) begin
      word_errors <= '0;
    end else begin
      word_errors <= word_errors_next;
    end
  end

  // READS
  always_comb begin
    case (reg_addr)
      CTRL:        read_data = {12'b0, integral_en, ki_shift, 1'b0, kp_shift, delay_override, slip_override,
                                delay_override_en, slip_override_en, check_en, lane_en};
      SEED:        read_data = {1'b0, seed};
      HEADER:      read_data = header;
      STATUS:      read_data = {12'b0, armed, locked, lane_error, found, delay, slip, swap, code};
      ARRIVAL:     read_data = {24'b0, arrival};
      BIT_ERRORS:  read_data = bit_errors;
      WORD_ERRORS: read_data = word_errors;
      INTEGRAL:    read_data = 32'(integral);
      default:     read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    reg_rdata <= read_data;
  end

endmodule
