`timescale 1ns/1ps

module rxpt_tb;
  import rxpt_pkg::*;
  import rxpt_tb_pkg::*;

  // CLOCKS
  localparam realtime RX_HALF = 0.333;
  localparam realtime MGMT_HALF = 1.25;
  localparam realtime MGMT_PHASE = 0.4137;

  logic rx_clk = 1'b0;
  logic mgmt_clk = 1'b0;

  initial begin
    forever begin
      #(RX_HALF);
      rx_clk = ~rx_clk;
    end
  end

  initial begin
    #(MGMT_PHASE);
    forever begin
      #(MGMT_HALF);
      mgmt_clk = ~mgmt_clk;
    end
  end

  // DESIGN
  logic rx_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic [N_LANES*WORD_W-1:0] fe_data;
  logic [N_LANES*WORD_W-1:0] fe_edge;
  logic [N_LANES*CODE_W-1:0] fe_pi_code;
  logic [ILO_W-1:0] fe_ilo_code;
  logic [N_LANES*WORD_W-1:0] ad_data;
  logic ad_valid;
  logic ad_train;
  logic mg_req_valid = 1'b0;
  logic mg_req_ready;
  logic [31:0] mg_req_data = '0;
  logic mg_rsp_valid;
  logic mg_rsp_ready = 1'b0;
  logic [31:0] mg_rsp_data;
  logic pwr_rx_on;
  logic pwr_rx_good = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rxpt_top dut (
    .rx_clk       (rx_clk),
    .mgmt_clk     (mgmt_clk),
    .rx_rst_n     (rx_rst_n),
    .mgmt_rst_n   (mgmt_rst_n),
    .fe_data      (fe_data),
    .fe_edge      (fe_edge),
    .fe_pi_code   (fe_pi_code),
    .fe_ilo_code  (fe_ilo_code),
    .ad_data      (ad_data),
    .ad_valid     (ad_valid),
    .ad_train     (ad_train),
    .mg_req_valid (mg_req_valid),
    .mg_req_ready (mg_req_ready),
    .mg_req_data  (mg_req_data),
    .mg_rsp_valid (mg_rsp_valid),
    .mg_rsp_ready (mg_rsp_ready),
    .mg_rsp_data  (mg_rsp_data),
    .pwr_rx_on    (pwr_rx_on),
    .pwr_rx_good  (pwr_rx_good),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // FRONT END AND FAR END
  rxpt_fe_model front_end (
    .rx_clk      (rx_clk),
    .fe_pi_code  (fe_pi_code),
    .fe_ilo_code (fe_ilo_code),
    .fe_data     (fe_data),
    .fe_edge     (fe_edge)
  );

  rxpt_far_end far_end (
    .rx_clk    (rx_clk),
    .rx_rst_n  (rx_rst_n),
    .ad_train  (ad_train),
    .pwr_rx_on (pwr_rx_on)
  );

  // REFERENCE MODEL
  rxpt_ref_model model (
    .rx_clk       (rx_clk),
    .mgmt_clk     (mgmt_clk),
    .rx_rst_n     (rx_rst_n),
    .mgmt_rst_n   (mgmt_rst_n),
    .fe_data      (fe_data),
    .fe_edge      (fe_edge),
    .fe_pi_code   (fe_pi_code),
    .fe_ilo_code  (fe_ilo_code),
    .ad_data      (ad_data),
    .ad_valid     (ad_valid),
    .ad_train     (ad_train),
    .mg_req_valid (mg_req_valid),
    .mg_req_ready (mg_req_ready),
    .mg_req_data  (mg_req_data),
    .mg_rsp_valid (mg_rsp_valid),
    .mg_rsp_ready (mg_rsp_ready),
    .mg_rsp_data  (mg_rsp_data),
    .pwr_rx_on    (pwr_rx_on),
    .pwr_rx_good  (pwr_rx_good)
  );

  // REGULATOR
  // The rail comes up RAIL_RISE cycles after the request and drops
  // RAIL_FALL cycles after it is withdrawn, unless the bench cuts it.
  localparam int RAIL_RISE = 24;
  localparam int RAIL_FALL = 6;
  int on_cycles = 0;
  int off_cycles = 0;
  bit rail_cut = 1'b0;

  always @(posedge rx_clk) begin
    if (pwr_rx_on === 1'b1) begin
      on_cycles <= (on_cycles < RAIL_RISE) ? on_cycles + 1 : RAIL_RISE;
      off_cycles <= 0;
    end else begin
      on_cycles <= 0;
      off_cycles <= (off_cycles < RAIL_FALL) ? off_cycles + 1 : RAIL_FALL;
    end
  end

  always @(negedge rx_clk) begin
    if (rail_cut) begin
      pwr_rx_good <= 1'b0;
    end else if (on_cycles >= RAIL_RISE) begin
      pwr_rx_good <= 1'b1;
    end else if (off_cycles >= RAIL_FALL) begin
      pwr_rx_good <= 1'b0;
    end
  end

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.666;
  int rx_cycle = 0;

  always @(posedge rx_clk) begin
    rx_cycle <= rx_cycle + 1;
  end

  // MANAGEMENT PORT DRIVER
  int ready_percent = 100;
  logic [31:0] response [$];
  bit packet_aborted = 1'b0;

  always @(posedge mgmt_clk) begin
    if (mgmt_rst_n === 1'b1 && mg_rsp_valid === 1'b1 && mg_rsp_ready === 1'b1) begin
      response.push_back(mg_rsp_data);
    end
    mg_rsp_ready <= random_below(100) < ready_percent;
  end

  // One request word. Gives up when an mgmt reset arrives, since the
  // decoder then drops the packet.
  task automatic send_word(logic [31:0] word, output bit taken);
    bit accepted;
    taken = 1'b0;
    #(0.05);
    mg_req_valid = 1'b1;
    mg_req_data = word;
    forever begin
      @(posedge mgmt_clk);
      accepted = mg_req_ready === 1'b1;
      #(0.2);
      if (accepted) begin
        taken = 1'b1;
        mg_req_valid = 1'b0;
        return;
      end
      if (mgmt_rst_n !== 1'b1) begin
        mg_req_valid = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_response(int words, int limit, output bit complete);
    int waited;
    waited = 0;
    complete = 1'b0;
    while (response.size() < words && waited < limit) begin
      @(posedge mgmt_clk);
      waited++;
      if (mgmt_rst_n !== 1'b1) begin
        packet_aborted = 1'b1;
        return;
      end
    end
    complete = response.size() >= words;
  endtask

  // Full packet: header, write data, and the whole response.
  task automatic packet(logic [31:0] header, logic [31:0] data [16], int data_words, int response_words,
                        output logic [31:0] status, output logic [31:0] read_data [16]);
    bit taken;
    bit complete;
    response.delete();
    status = '0;
    for (int n = 0; n < 16; n++) begin
      read_data[n] = '0;
    end
    send_word(header, taken);
    if (taken) begin
      ->header_sent;
    end
    for (int n = 0; n < data_words && taken; n++) begin
      send_word(data[n], taken);
    end
    if (!taken) begin
      packet_aborted = 1'b1;
      return;
    end
    wait_response(response_words, 4000, complete);
    if (!complete && packet_aborted) begin
      return;
    end
    if (!complete) begin
      fail($sformatf("packet %08h: %0d of %0d response words after 4000 mgmt cycles", header, response.size(),
                     response_words));
      return;
    end
    for (int n = 0; n < response_words - 1; n++) begin
      read_data[n] = response[n];
    end
    status = response[response_words - 1];
    packet_end = rx_cycle;
  endtask

  function automatic logic [31:0] header_word(int op, int count, logic [15:0] address);
    return {REQ_SIGNATURE, 2'(op), 4'(count - 1), 2'b00, address};
  endfunction

  function automatic logic [15:0] lane_address(int lane, int register);
    return {1'b1, 3'(lane / LANES_PER_TILE), 5'(lane % LANES_PER_TILE), 3'b000, 4'(register)};
  endfunction

  task automatic read_registers(logic [15:0] address, int count, output logic [31:0] status,
                                output logic [31:0] data [16]);
    logic [31:0] none [16];
    packet(header_word(0, count, address), none, 0, count + 1, status, data);
  endtask

  task automatic write_registers(logic [15:0] address, int count, logic [31:0] data [16],
                                 output logic [31:0] status);
    logic [31:0] unused [16];
    packet(header_word(1, count, address), data, count, 1, status, unused);
  endtask

  task automatic read_one(logic [15:0] address, output logic [31:0] value, output logic [31:0] status);
    logic [31:0] data [16];
    read_registers(address, 1, status, data);
    value = data[0];
  endtask

  task automatic write_one(logic [15:0] address, logic [31:0] value, output logic [31:0] status);
    logic [31:0] data [16];
    data[0] = value;
    write_registers(address, 1, data, status);
  endtask

  task automatic expect_done(logic [31:0] status, string what);
    if (status[31:24] != RSP_SIGNATURE || status[3:0] != ST_DONE) begin
      fail($sformatf("%s: status %08h, expected done", what, status));
    end
  endtask

  task automatic write_checked(logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] status;
    write_one(address, value, status);
    expect_done(status, what);
  endtask

  task automatic read_checked(logic [15:0] address, output logic [31:0] value, input string what);
    logic [31:0] status;
    read_one(address, value, status);
    expect_done(status, what);
  endtask

  // RESETS
  // Resets start at a random point of the cycle.
  /* verilator lint_off ZERODLY */
  task automatic rx_reset_pulse(int cycles);
    #(0.05 + 0.5 * real'(random_below(100)) / 100.0);
    rx_rst_n = 1'b0;
    repeat (cycles) @(posedge rx_clk);
    #(0.1);
    rx_rst_n = 1'b1;
  endtask

  task automatic mgmt_reset_pulse(int cycles);
    #(0.05 + 2.0 * real'(random_below(100)) / 100.0);
    mgmt_rst_n = 1'b0;
    repeat (cycles) @(posedge mgmt_clk);
    #(0.1);
    mgmt_rst_n = 1'b1;
  endtask
  /* verilator lint_on ZERODLY */

  // WAITS
  task automatic wait_rx(int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic wait_mgmt(int cycles);
    repeat (cycles) @(posedge mgmt_clk);
  endtask

  // The wait that came nearest its limit, as a share of it, for setting
  // the limits from measured runs.
  int nearest_share = 0;
  int nearest_waited = 0;
  int nearest_limit = 0;
  string nearest_what = "";

  function automatic void note_wait(int waited, int limit, string what);
    if (limit > 0 && 1000 * waited / limit > nearest_share) begin
      nearest_share = 1000 * waited / limit;
      nearest_waited = waited;
      nearest_limit = limit;
      nearest_what = what;
    end
  endfunction

  task automatic wait_valid(int limit, string what);
    int steady;
    int waited;
    steady = 0;
    waited = 0;
    while (steady < 8 && waited < limit) begin
      @(posedge rx_clk);
      waited++;
      steady = (ad_valid === 1'b1) ? steady + 1 : 0;
    end
    note_wait(waited, limit, what);
    if (steady < 8) begin
      fail($sformatf("%s: ad_valid not high within %0d cycles", what, limit));
    end
  endtask

  // The first attempt of a power-up: past the wake request, whose rise the
  // model has taken by the end of the edge at which it is seen.
  task automatic wait_attempt(int limit, string what);
    wait_train(1'b1, limit, what);
    #(0.01);
    if (model.waking) begin
      wait_train(1'b0, 2 * WAKE_HIGH, $sformatf("%s: fall of the wake request", what));
      wait_train(1'b1, 2 * WAKE_GAP, what);
      #(0.01);
    end
  endtask

  task automatic wait_train(logic level, int limit, string what);
    int waited;
    waited = 0;
    while (ad_train !== level && waited < limit) begin
      @(posedge rx_clk);
      waited++;
    end
    note_wait(waited, limit, what);
    if (ad_train !== level) begin
      fail($sformatf("%s: ad_train not %0d within %0d cycles", what, level, limit));
    end
  endtask

  // FRONT-END SETUP
  // Lane skews lie within spread words of the first lane's, one word plus a
  // random bit and fraction, and lane 1 sits at the far end. A spread of 8
  // words ends one unit interval short, at the edge of the skew range, and
  // only skew9 asks for more. The extra word keeps every sampled bit behind
  // what the far end sent.
  task automatic set_skews(int spread);
    longint base;
    int reach;
    reach = (spread == 8) ? 16 * spread - 1 : 16 * spread;
    base = (64'd16 + longint'(random_below(16))) * UNIT + longint'(random_below(65536));
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (lane == 0) begin
        lane_skew[lane] = base;
      end else if (lane == 1) begin
        lane_skew[lane] = base + longint'(reach) * UNIT;
      end else if (spread == 0) begin
        lane_skew[lane] = base + longint'(random_below(65536));
      end else begin
        lane_skew[lane] = base + longint'(random_below(reach)) * UNIT + longint'(random_below(65536));
      end
      lane_drift[lane] = 0;
    end
  endtask

  // One lane at the far end of the skew range and every other lane within
  // six words of lane 0, so that the latest arrival comes a word or more
  // after every other one and each stage of the arrival maximum must pass it
  // on.
  task automatic set_latest_lane(int latest);
    longint six_words;
    six_words = longint'(16 * 6) * UNIT;
    for (int lane = 1; lane < N_LANES; lane++) begin
      lane_skew[lane] = lane_skew[0] + ((lane_skew[lane] - lane_skew[0]) % six_words + six_words) % six_words;
    end
    lane_skew[latest] = lane_skew[0] + SKEW_RANGE;
  endtask

  // SKEW RANGE
  // Every attempt must see the lanes within the skew range, drift included,
  // unless a test sets skew_past_range to go past it on purpose.
  bit skew_past_range = 1'b0;

  function automatic longint skew_span(int except, output int earliest, output int latest);
    earliest = -1;
    latest = -1;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (lane == except) begin
        continue;
      end
      if (earliest < 0 || lane_skew[lane] < lane_skew[earliest]) begin
        earliest = lane;
      end
      if (latest < 0 || lane_skew[lane] > lane_skew[latest]) begin
        latest = lane;
      end
    end
    return lane_skew[latest] - lane_skew[earliest];
  endfunction

  // Moves a lane by whole words, which keep its bit phase, as little as
  // needed to keep it within the skew range of every other lane over a
  // drift of reach (negative ahead, positive behind).
  function automatic void place_in_range(int lane, longint reach);
    int earliest;
    int latest;
    longint low;
    longint high;
    void'(skew_span(lane, earliest, latest));
    low = lane_skew[latest] - SKEW_RANGE - ((reach < 0) ? reach : 0);
    high = lane_skew[earliest] + SKEW_RANGE - ((reach > 0) ? reach : 0);
    while (lane_skew[lane] < low) begin
      lane_skew[lane] += 16 * UNIT;
    end
    while (lane_skew[lane] > high) begin
      lane_skew[lane] -= 16 * UNIT;
    end
    if (lane_skew[lane] < low) begin
      fail($sformatf("lane %0d has no place in the skew range with a drift of %0d", lane, reach));
    end
  endfunction

  // POWER-UP
  task automatic release_resets();
    fork
      begin
        repeat (MIN_RX_RESET) @(posedge rx_clk);
        #(0.2);
        rx_rst_n = 1'b1;
      end
      begin
        repeat (MIN_MGMT_RESET) @(posedge mgmt_clk);
        #(0.3);
        mgmt_rst_n = 1'b1;
      end
    join
  endtask

  localparam int MIN_RX_RESET = 64;
  localparam int MIN_MGMT_RESET = 16;

  // The first attempt of a power-up waits FIRST_ATTEMPT_WAIT cycles in ON,
  // about 1,210 cycles after the rx reset, and a lock after a paused
  // power-up comes about 1,300 cycles after the resume.
  localparam int POWER_UP_LIMIT = 2500;
  localparam int RESUME_LOCK_LIMIT = 3000;

  task automatic start_and_lock();
    release_resets();
    wait_attempt(POWER_UP_LIMIT, "power-up");
    wait_valid(1500, "first lock");
  endtask

  // FIGURES
  task automatic print_figures();
    real bits;
    bits = (model.measure_cycles > 0) ? 16.0 * real'(model.measure_valid) / real'(model.measure_cycles) : 0.0;
    $display("FIGURE lane_bits_per_cycle %0.2f", bits);
    $display("FIGURE lane_code_latency_cycles %0d", model.figure_lane_latency);
    $display("FIGURE ilo_code_latency_cycles %0d", model.figure_ilo_latency);
    if (model.figure_lane_latency == 0 || model.figure_ilo_latency == 0) begin
      fail("latency figures were not measured");
    end
    if (model.figure_lane_latency != 5) begin
      fail($sformatf("lane code launched at edge %0d, the pipeline puts it at edge 5", model.figure_lane_latency));
    end
    if (model.figure_ilo_latency != 9) begin
      fail($sformatf("ILO code launched at edge %0d, the pipeline puts it at edge 9", model.figure_ilo_latency));
    end
    if (bits < 16.0) begin
      fail($sformatf("%0.2f bits a lane and cycle in steady data", bits));
    end
  endtask

  // TESTS
  event header_sent;

  task automatic test_workload();
    logic [31:0] status;
    logic [31:0] data [16];
    start_and_lock();
    read_registers(16'h0000, 10, status, data);
    expect_done(status, "top registers");
    for (int n = 0; n < 4; n++) begin
      read_registers(lane_address((n * 37) % N_LANES, 0), 8, status, data);
      expect_done(status, "lane registers");
    end
    model.start_measure();
    wait_rx(3000);
    model.stop_measure();
    for (int n = 0; n < 4; n++) begin
      read_registers(lane_address((n * 41 + 1) % N_LANES, 3), 5, status, data);
      expect_done(status, "lane status and counters");
    end
    print_figures();
    retrain_window();
  endtask

  // RETRAINING WINDOW
  // Every enabled lane retrains at once, from the rise of ad_train to its
  // fall, while the far end sends its filler, header and payload. Power and
  // IR drop are judged over this window.
  int sample_toggles_data = 0;
  int sample_toggles_edge = 0;
  int sample_cycles = 0;
  bit sample_count_on = 1'b0;
  logic [N_LANES*WORD_W-1:0] last_data;
  logic [N_LANES*WORD_W-1:0] last_edge;

  always @(posedge rx_clk) begin
    if (sample_count_on) begin
      sample_toggles_data <= sample_toggles_data + $countones(fe_data ^ last_data);
      sample_toggles_edge <= sample_toggles_edge + $countones(fe_edge ^ last_edge);
      sample_cycles <= sample_cycles + 1;
    end
    last_data <= fe_data;
    last_edge <= fe_edge;
  end

  task automatic retrain_window();
    real start_ns;
    real end_ns;
    real bits;
    write_checked(16'h0001, 32'h101, "retrain for the power window");
    wait_train(1'b1, 300, "retrain for the power window");
    start_ns = $realtime;
    sample_count_on = 1'b1;
    wait_train(1'b0, 2000, "end of the power window");
    sample_count_on = 1'b0;
    end_ns = $realtime;
    wait_valid(1500, "lock after the power window");
    bits = real'(N_LANES * WORD_W) * real'(sample_cycles);
    $display("FIGURE retrain_start_ns %0.3f", start_ns);
    $display("FIGURE retrain_end_ns %0.3f", end_ns);
    $display("FIGURE retrain_cycles %0d", sample_cycles);
    $display("FIGURE retrain_fe_data_toggle_pct %0.2f", 100.0 * real'(sample_toggles_data) / bits);
    $display("FIGURE retrain_fe_edge_toggle_pct %0.2f", 100.0 * real'(sample_toggles_edge) / bits);
    if (sample_cycles == 0) begin
      fail("the power window has no cycles");
    end
  endtask

  // A read whose outcome must be done with the right value, or aborted
  // with zero data, but never done with anything else.
  task automatic judge_read(logic [15:0] address, logic [31:0] expected, logic [31:0] status, logic [31:0] value,
                            string what);
    if (packet_aborted) begin
      return;
    end
    if (status[3:0] == ST_DONE && value != expected) begin
      fail($sformatf("%s: read of %04h done with %08h, expected %08h", what, address, value, expected));
    end
    if (status[3:0] == ST_ABORTED && value != 0) begin
      fail($sformatf("%s: aborted read of %04h returned %08h", what, address, value));
    end
    if (status[3:0] != ST_DONE && status[3:0] != ST_ABORTED) begin
      fail($sformatf("%s: read of %04h status %08h", what, address, status));
    end
  endtask

  task automatic first_access(string what);
    logic [31:0] value;
    logic [31:0] status;
    read_one(16'h0000, value, status);
    expect_done(status, what);
    if (value != ID_VALUE) begin
      fail($sformatf("%s: ID reads %08h", what, value));
    end
  endtask

  // Cycles from a header's acceptance to the first response word of an
  // undisturbed one-word read.
  int read_latency = 0;

  // An rx reset this many cycles after a top register read's header comes
  // after the mgmt synchronizer has caught the acknowledge, so the read must
  // complete: request within one mgmt cycle (4), rx synchronizer (4), answer
  // in bus cycle 2 and the acknowledge register (3), first mgmt flop within
  // one mgmt cycle (4), less the 3 cycles by which the internal reset lags
  // the port, plus 4 of margin.
  localparam int ACK_CAUGHT = 16;

  task automatic measure_read_latency();
    logic [31:0] status;
    logic [31:0] data [16];
    int sent;
    fork
      read_registers(16'h0000, 1, status, data);
      begin
        @(header_sent);
        sent = rx_cycle;
        wait (response.size() > 0);
        read_latency = rx_cycle - sent;
      end
    join
    $display("BENCH: one-word read answered %0d rx cycles after its header", read_latency);
  endtask

  task automatic read_with_rx_reset(logic [15:0] address, int count, int offset);
    logic [31:0] status;
    logic [31:0] data [16];
    packet_aborted = 1'b0;
    fork
      read_registers(address, count, status, data);
      begin
        @(header_sent);
        wait_rx(offset);
        rx_reset_pulse(MIN_RX_RESET);
      end
    join
    if (count == 1) begin
      judge_read(address, ID_VALUE, status, data[0], $sformatf("rx reset %0d cycles into a read", offset));
      if (offset >= ACK_CAUGHT && status[3:0] != ST_DONE) begin
        fail($sformatf("rx reset %0d cycles into a read answered after %0d: status %08h, expected done with data",
                       offset, read_latency, status));
      end
    end
    first_access($sformatf("access after an rx reset %0d cycles into a read", offset));
  endtask

  // Two lanes at one phase sample a bit apart while their sampler swaps
  // differ, so a lane exactly eight words behind another can arrive nine
  // words after it and ask for a delay of 10, which no attempt loads. This
  // test is about resets, so its lanes keep within seven words.
  task automatic test_rx_reset();
    set_skews(7);
    start_and_lock();
    wait_rx(200 + random_below(100));

    // alone in mid-traffic, then an access in its first cycle
    rx_reset_pulse(MIN_RX_RESET);
    first_access("access after an rx reset in traffic");
    wait_attempt(POWER_UP_LIMIT, "power-up after rx reset");
    wait_valid(1500, "lock after rx reset");
    wait_rx(150);

    // every rx cycle of a one-word transfer, the acknowledge crossing included
    measure_read_latency();
    for (int offset = 0; offset < read_latency + 4; offset++) begin
      read_with_rx_reset(16'h0000, 1, offset);
    end

    // through a ten-word read
    for (int offset = 5; offset < 340; offset += 23) begin
      read_with_rx_reset(16'h0000, 10, offset);
    end

    wait_attempt(POWER_UP_LIMIT, "power-up after the reset sweep");
    wait_valid(1500, "lock after the reset sweep");
    wait_rx(300);
  endtask

  task automatic write_with_mgmt_reset(logic [15:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                       int offset);
    logic [31:0] status;
    logic [31:0] value;
    packet_aborted = 1'b0;
    fork
      write_one(address, new_value, status);
      begin
        @(header_sent);
        wait_mgmt(offset);
        mgmt_reset_pulse(MIN_MGMT_RESET);
      end
    join
    read_checked(address, value, $sformatf("read after an mgmt reset %0d cycles into a write", offset));
    if (value != old_value && value != new_value) begin
      fail($sformatf("mgmt reset %0d cycles into a write of %08h over %08h left %08h", offset, new_value, old_value,
                     value));
    end
  endtask

  task automatic read_with_mgmt_reset(logic [15:0] address, int offset);
    logic [31:0] status;
    logic [31:0] data [16];
    packet_aborted = 1'b0;
    fork
      read_registers(address, 3, status, data);
      begin
        @(header_sent);
        wait_mgmt(offset);
        mgmt_reset_pulse(MIN_MGMT_RESET);
      end
    join
    first_access($sformatf("access after an mgmt reset %0d cycles into a read", offset));
  endtask

  task automatic test_mgmt_reset();
    start_and_lock();
    wait_rx(150);
    mgmt_reset_sweeps(CTRL_RESET, SEED_RESET, HEADER_RESET, 32'h80);
  endtask

  // Management resets alone, while the rx side runs on: in traffic, at every
  // mgmt cycle of a write and of a read, and in tile reads. Lane 37 and the
  // top registers must keep the values given.
  task automatic mgmt_reset_sweeps(logic [31:0] ctrl, logic [31:0] seed_value, logic [31:0] header,
                                   logic [31:0] lead);
    logic [31:0] tail;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] data [16];

    // alone in mid-traffic, then an access in its first cycle
    mgmt_reset_pulse(MIN_MGMT_RESET);
    first_access("access after an mgmt reset in traffic");

    // every mgmt cycle of a write and of a read
    tail = 32'h10;
    for (int offset = 0; offset < 18; offset++) begin
      write_with_mgmt_reset(16'h0006, tail, 32'h20 + offset, offset);
      read_checked(16'h0006, tail, "TRAIN_TAIL after the reset");
    end
    for (int offset = 0; offset < 14; offset++) begin
      read_with_mgmt_reset(16'h0000, offset);
    end

    // tile reads, whose longer accesses an mgmt reset can overtake
    for (int offset = 0; offset < 20; offset++) begin
      read_with_mgmt_reset(lane_address(37, 0), offset);
    end
    read_registers(lane_address(37, 0), 3, status, data);
    expect_done(status, "lane registers after mgmt resets");
    if (data[0] != ctrl || data[1] != {1'b0, seed_value[30:0]} || data[2] != header) begin
      fail($sformatf("lane 37 CTRL, SEED and HEADER %08h %08h %08h after mgmt resets in reads", data[0], data[1],
                     data[2]));
    end

    // nothing else was written
    read_checked(16'h0003, value, "WINDOW_PERIOD");
    if (value != 0) begin
      fail($sformatf("WINDOW_PERIOD %08h after mgmt resets", value));
    end
    read_checked(16'h0005, value, "TRAIN_LEAD");
    if (value != lead) begin
      fail($sformatf("TRAIN_LEAD %08h after mgmt resets", value));
    end
    write_checked(16'h0006, 32'h10, "TRAIN_TAIL back");
    wait_rx(200);
  endtask

  task automatic test_both_resets();
    start_and_lock();
    wait_rx(150 + random_below(200));
    for (int round = 0; round < 3; round++) begin
      fork
        rx_reset_pulse(MIN_RX_RESET);
        mgmt_reset_pulse(MIN_MGMT_RESET);
      join
      first_access("access after both resets");
      if (round < 2) begin
        packet_aborted = 1'b0;
        fork
          begin
            logic [31:0] status;
            logic [31:0] data [16];
            read_registers(16'h0000, 4, status, data);
          end
          begin
            @(header_sent);
            wait_rx(random_below(40));
            fork
              rx_reset_pulse(MIN_RX_RESET);
              mgmt_reset_pulse(MIN_MGMT_RESET);
            join
          end
        join
        first_access("access after both resets in a transfer");
      end
    end
    wait_attempt(POWER_UP_LIMIT, "power-up after both resets");
    wait_valid(1500, "lock after both resets");
    wait_rx(400);
  endtask

  task automatic expect_status(logic [31:0] status, logic [3:0] code, int accessed, string what);
    if (status[31:24] != RSP_SIGNATURE || status[3:0] != code || int'(status[15:8]) != accessed) begin
      fail($sformatf("%s: status %08h, expected code %0d with %0d accessed", what, status, code, accessed));
    end
  endtask

  task automatic bad_packet(logic [31:0] header, int data_words, int response_words, string what);
    logic [31:0] status;
    logic [31:0] data [16];
    logic [31:0] words [16];
    for (int n = 0; n < 16; n++) begin
      words[n] = 32'hC0DE_0000 + n;
    end
    packet(header, words, data_words, response_words, status, data);
    expect_status(status, ST_BAD_HEADER, 0, what);
    for (int n = 0; n < response_words - 1; n++) begin
      if (data[n] != 0) begin
        fail($sformatf("%s: word %0d is %08h", what, n, data[n]));
      end
    end
  endtask

  task automatic test_mgmt_packets();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] data [16];
    logic [31:0] words [16];

    // tiles off just after reset
    release_resets();
    read_one(lane_address(3, 0), value, status);
    expect_status(status, ST_UNAVAILABLE, 0, "lane read before power-up");
    write_one(lane_address(3, 1), 32'h1234_5678, status);
    expect_status(status, ST_UNAVAILABLE, 0, "lane write before power-up");
    read_registers(16'h0000, 10, status, data);
    expect_done(status, "top read during power-up");
    wait_valid(POWER_UP_LIMIT + 500, "first lock");

    // every operation under response back-pressure
    ready_percent = 35;
    read_registers(16'h0000, 10, status, data);
    expect_status(status, ST_DONE, 10, "ten top registers");
    read_registers(lane_address(N_LANES - 5, 0), 8, status, data);
    expect_status(status, ST_DONE, 8, "eight lane registers");
    words[0] = 32'h0001_2345;
    words[1] = 32'h60;
    words[2] = 32'h80;
    words[3] = 32'h10;
    write_registers(16'h0003, 4, words, status);
    expect_status(status, ST_DONE, 4, "four top registers");
    read_registers(16'h0003, 4, status, data);
    if (data[0] != 32'h0001_2345 || data[1] != 32'h60) begin
      fail($sformatf("top registers read back %08h %08h", data[0], data[1]));
    end
    write_checked(16'h0003, 32'h0, "WINDOW_PERIOD back");
    write_checked(16'h0000, 32'hFFFF_FFFF, "write to ID");
    read_checked(16'h0000, value, "ID");
    write_checked(16'h0007, 32'h0090_0100 | 32'(ILO_GAIN_RESET), "ILO override");
    wait_rx(100);
    if (fe_ilo_code != 8'h90) begin
      fail($sformatf("fe_ilo_code %02h with the override set", fe_ilo_code));
    end
    write_checked(16'h0007, 32'(ILO_GAIN_RESET), "ILO back");
    words[0] = 32'hFEDC_BA98;
    words[1] = HEADER_RESET;
    write_registers(lane_address(N_LANES - 5, 1), 2, words, status);
    expect_status(status, ST_DONE, 2, "lane seed and header");
    read_checked(lane_address(N_LANES - 5, 1), value, "lane seed");
    if (value != 32'h7EDC_BA98) begin
      fail($sformatf("SEED reads %08h", value));
    end
    write_checked(lane_address(N_LANES - 5, 1), SEED_RESET, "lane seed back");
    write_checked(lane_address(N_LANES - 5, 0), CTRL_RESET & ~32'h2, "check off");
    write_checked(lane_address(N_LANES - 5, 0), CTRL_RESET, "check on");
    write_checked(lane_address(N_LANES - 5, 3), 32'hFFFF_FFFF, "write to lane STATUS");
    add_flip(N_LANES - 3, 16 * (longint'(fe_cycle) + WORD_OFFSET + 40) + 5);
    add_flip(N_LANES - 3, 16 * (longint'(fe_cycle) + WORD_OFFSET + 80) + 9);
    wait_rx(200);
    read_registers(lane_address(N_LANES - 3, 5), 2, status, data);
    expect_done(status, "error counters");
    write_checked(lane_address(N_LANES - 3, 5), 32'h0, "clear BIT_ERRORS");
    write_checked(lane_address(N_LANES - 3, 6), 32'h0, "clear WORD_ERRORS");
    read_registers(lane_address(N_LANES - 3, 5), 2, status, data);
    if (data[0] != 0 || data[1] != 0) begin
      fail($sformatf("counters %0d %0d after clearing", data[0], data[1]));
    end

    // bad headers
    bad_packet({8'h5A, 2'd0, 4'd2, 2'b00, 16'h0000}, 0, 4, "wrong signature");
    bad_packet({REQ_SIGNATURE, 2'd0, 4'd0, 2'b01, 16'h0000}, 0, 2, "reserved bit");
    bad_packet({REQ_SIGNATURE, 2'd2, 4'd1, 2'b00, 16'h0000}, 2, 1, "operation 2");
    bad_packet({REQ_SIGNATURE, 2'd3, 4'd0, 2'b00, 16'h0001}, 1, 1, "operation 3");
    bad_packet(header_word(0, 1, 16'h000A), 0, 2, "top address past the map");
    bad_packet(header_word(0, 3, 16'h0008), 0, 4, "read running past the map");
    bad_packet(header_word(0, 1, 16'h0100), 0, 2, "top address bits 14:8");
    bad_packet(header_word(0, 1, 16'h8000 | 16'(LANES_PER_TILE << 7)), 0, 2, "lane past the tile");
    bad_packet(header_word(0, 1, 16'h8008), 0, 2, "lane register 8");
    bad_packet(header_word(0, 1, 16'h8010), 0, 2, "lane address bits 6:4");
    bad_packet(header_word(1, 2, 16'h0009), 2, 1, "write running past the map");
    read_checked(16'h0006, value, "TRAIN_TAIL after the bad write");

    // tiles off
    ready_percent = 100;
    write_checked(16'h0001, 32'h0, "power off");
    wait (pwr_rx_on === 1'b0);
    wait_rx(100);
    read_one(lane_address(5, 2), value, status);
    expect_status(status, ST_UNAVAILABLE, 0, "lane read with the tiles off");
    write_one(lane_address(5, 2), 32'h1111_2222, status);
    expect_status(status, ST_UNAVAILABLE, 0, "lane write with the tiles off");
    read_registers(16'h0001, 2, status, data);
    expect_done(status, "CONTROL and STATUS with the tiles off");
    if (data[1][3:0] != 4'd0) begin
      fail($sformatf("power state %0d with the rail off", data[1][3:0]));
    end
    write_checked(16'h0001, 32'h1, "power on");
    wait_attempt(POWER_UP_LIMIT, "power-up");
    wait_valid(1500, "lock after power-up");
    read_checked(lane_address(5, 2), value, "lane header after power-up");
    if (value != HEADER_RESET) begin
      fail($sformatf("HEADER %08h after power-up", value));
    end

    // retraining on request
    write_checked(16'h0001, 32'h101, "retrain");
    wait_train(1'b1, 300, "retrain request");
    wait_valid(1500, "lock after retrain");
    wait_rx(200);

    // every integrator gain the field holds
    for (int gain = 0; gain < 16; gain += 3) begin
      write_checked(16'h0007, gain, "ILO gain");
      wait_rx(120);
    end
    write_checked(16'h0007, 32'(ILO_GAIN_RESET), "ILO gain back");
    wait_rx(200);
  endtask

  task automatic test_lane_toggle();
    int lane;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] status;
    longint from_bit;
    start_and_lock();
    wait_rx(300);
    lane = 37;

    write_checked(lane_address(lane, 0), CTRL_RESET & ~32'h1, "lane off");
    for (int n = 0; n < 12; n++) begin
      wait_rx(100);
      if (fe_ilo_code < 8'd100 || fe_ilo_code > 8'd200) begin
        fail($sformatf("fe_ilo_code %0d with lane %0d off", fe_ilo_code, lane));
      end
    end
    read_checked(lane_address(lane, 7), first, "integral of the disabled lane");
    read_checked(lane_address(lane, 3), status, "status of the disabled lane");
    wait_rx(300);
    read_checked(lane_address(lane, 7), second, "integral of the disabled lane");
    if (first != second) begin
      fail($sformatf("disabled lane integral moved from %08h to %08h", first, second));
    end

    // zero run across the enable, so that the lane's first votes are known
    from_bit = 16 * (longint'(fe_cycle) + WORD_OFFSET + LOOKAHEAD + 2);
    set_zero_run(lane, from_bit, from_bit + 16 * 500);
    wait_rx(40);
    write_checked(lane_address(lane, 0), CTRL_RESET, "lane on");
    wait_rx(60);
    read_checked(lane_address(lane, 7), first, "integral of the enabled lane");
    wait_rx(500);
    for (int n = 0; n < 8; n++) begin
      wait_rx(100);
      if (fe_ilo_code < 8'd100 || fe_ilo_code > 8'd200) begin
        fail($sformatf("fe_ilo_code %0d after lane %0d came back", fe_ilo_code, lane));
      end
    end
    write_checked(16'h0001, 32'h101, "retrain");
    wait_train(1'b1, 300, "retrain request");
    wait_valid(1500, "lock with the lane back");
    read_registers(lane_address(lane, 3), 1, status, status_words);
    wait_rx(400);
    loop_at_frequency_error(LOOP_FREQUENCY_ERROR, "positive");
    loop_at_frequency_error(-LOOP_FREQUENCY_ERROR, "negative");
  endtask

  logic [31:0] status_words [16];

  // COMMON LOOP AT THE LARGEST FREQUENCY ERROR
  // An rx reset starts the ILO integrator at code 128 and the gain shift at
  // its reset value. At the largest frequency error of either sign, with the
  // largest jitter, the block must lock, the ILO code must come within
  // LOOP_CODE_SPAN codes of the code that cancels the error, and it must
  // then stay there.
  localparam longint LOOP_FREQUENCY_ERROR = 200;
  localparam longint LOOP_JITTER = 5200;
  localparam int LOOP_LOCK_LIMIT = 3600;
  localparam int LOOP_SETTLE_LIMIT = 3100;
  localparam int LOOP_MEASURE = 2000;
  localparam int LOOP_CODE_SPAN = 6;
  int ilo_gain = -1;
  longint loop_jitter = LOOP_JITTER;

  task automatic loop_at_frequency_error(longint error, string name);
    int start;
    int lock_cycles;
    int settle_cycles;
    int low;
    int high;
    int rail_low;
    int rail_high;
    int centre;
    int failed_before;
    longint jitter_before;
    longint error_before;
    error_before = frequency_error;
    jitter_before = jitter_peak;
    frequency_error = error;
    jitter_peak = loop_jitter;
    centre = 128 + int'(error / ilo_step);
    failed_before = model.failed_attempts;
    rx_reset_pulse(MIN_RX_RESET);
    start = rx_cycle;
    if (ilo_gain >= 0) begin
      write_checked(16'h0007, ilo_gain, "ILO gain of the sweep");
    end
    rail_low = 255;
    rail_high = 0;
    fork
      begin
        wait_valid(LOOP_LOCK_LIMIT, $sformatf("lock at a frequency error of %0d", error));
        lock_cycles = rx_cycle - start;
      end
      begin
        settle_cycles = -1;
        while (rx_cycle - start < LOOP_SETTLE_LIMIT && settle_cycles < 0) begin
          @(posedge rx_clk);
          rail_low = (int'(fe_ilo_code) < rail_low) ? int'(fe_ilo_code) : rail_low;
          rail_high = (int'(fe_ilo_code) > rail_high) ? int'(fe_ilo_code) : rail_high;
          if (int'(fe_ilo_code) >= centre - LOOP_CODE_SPAN && int'(fe_ilo_code) <= centre + LOOP_CODE_SPAN) begin
            settle_cycles = rx_cycle - start;
          end
        end
      end
    join
    low = 255;
    high = 0;
    repeat (LOOP_MEASURE) begin
      @(posedge rx_clk);
      low = (int'(fe_ilo_code) < low) ? int'(fe_ilo_code) : low;
      high = (int'(fe_ilo_code) > high) ? int'(fe_ilo_code) : high;
    end
    $display("BENCH: frequency error %0d, jitter %0d: lock %0d and ILO code within %0d of %0d %0d cycles after the rx reset, %0d failed attempts, then %0d to %0d for %0d cycles",
             error, jitter_peak, lock_cycles, LOOP_CODE_SPAN, centre, settle_cycles,
             model.failed_attempts - failed_before, low, high, LOOP_MEASURE);
    $display("FIGURE loop_%s_lock_cycles %0d", name, lock_cycles);
    $display("FIGURE loop_%s_settle_cycles %0d", name, settle_cycles);
    $display("FIGURE loop_%s_ilo_code_min %0d", name, (low < rail_low) ? low : rail_low);
    $display("FIGURE loop_%s_ilo_code_max %0d", name, (high > rail_high) ? high : rail_high);
    if (settle_cycles < 0) begin
      fail($sformatf("ILO code not within %0d of %0d %0d cycles after the rx reset at a frequency error of %0d",
                     LOOP_CODE_SPAN, centre, LOOP_SETTLE_LIMIT, error));
    end
    if (low < centre - LOOP_CODE_SPAN || high > centre + LOOP_CODE_SPAN) begin
      fail($sformatf("ILO code %0d to %0d at a frequency error of %0d, expected within %0d of %0d", low, high, error,
                     LOOP_CODE_SPAN, centre));
    end
    if (rail_low == 0 || rail_high == 255) begin
      fail($sformatf("ILO code reached %0d at a frequency error of %0d", (rail_low == 0) ? 0 : 255, error));
    end
    frequency_error = error_before;
    jitter_peak = jitter_before;
  endtask

  task automatic test_loop();
    longint error;
    error = LOOP_FREQUENCY_ERROR;
    void'($value$plusargs("frequency_error=%d", error));
    void'($value$plusargs("ilo_gain=%d", ilo_gain));
    void'($value$plusargs("jitter_peak=%d", loop_jitter));
    start_and_lock();
    loop_at_frequency_error(error, "positive");
    loop_at_frequency_error(-error, "negative");
  endtask

  // Lane skew ramps, so that codes wrap and slips carry into the word delay.
  // A ramp starts from the lane's present drift.
  localparam longint WRAP_DRIFT = 420;
  task automatic ramp_drift(int lane, longint rate, int cycles);
    longint start;
    start = lane_drift[lane];
    for (int n = 1; n <= cycles; n++) begin
      @(posedge rx_clk);
      lane_drift[lane] = start + (rate - start) * longint'(n) / longint'(cycles);
    end
  endtask

  // Wait for the next slip change of a lane; returns its time and slip.
  task automatic wait_slip_change(int lane, int limit, output int at, output int slip);
    int waited;
    int start;
    start = model.slip[lane];
    waited = 0;
    while (model.slip[lane] == start && waited < limit) begin
      @(posedge rx_clk);
      waited++;
    end
    at = rx_cycle;
    slip = model.slip[lane];
  endtask

  // Each lane drifts one way until a carry moves its delay by one, then
  // back until the opposite carry restores it. From delay 9 the first carry
  // reaches the high end and the return moves the last word of the line into
  // the output tap.
  task automatic carry_and_back(int lanes [$], int directions [$], int limit);
    int stage [$];
    int steps [$];
    int start_delay [$];
    longint start [$];
    longint rate;
    int waited;
    int done;
    foreach (lanes[n]) begin
      stage.push_back(0);
      steps.push_back(0);
      start.push_back(lane_drift[lanes[n]]);
      start_delay.push_back(model.delay[lanes[n]]);
    end
    waited = 0;
    done = 0;
    while (done < lanes.size() && waited < limit) begin
      @(posedge rx_clk);
      waited++;
      foreach (lanes[n]) begin
        steps[n]++;
        rate = WRAP_DRIFT * longint'(directions[n]);
        case (stage[n])
          0: begin
            lane_drift[lanes[n]] = start[n] + (rate - start[n]) * longint'(min_int(steps[n], 1200)) / 1200;
            if (model.delay[lanes[n]] == start_delay[n] - directions[n]) begin
              stage[n] = 1;
              steps[n] = 0;
              start[n] = lane_drift[lanes[n]];
            end
          end
          1: begin
            lane_drift[lanes[n]] = start[n] - (rate + start[n]) * longint'(min_int(steps[n], 300)) / 300;
            if (model.delay[lanes[n]] == start_delay[n]) begin
              stage[n] = 2;
              lane_drift[lanes[n]] = 0;
              done++;
            end
          end
          default: ;
        endcase
      end
    end
    foreach (lanes[n]) begin
      if (stage[n] != 2) begin
        fail($sformatf("lane %0d did not carry from delay %0d and back (stage %0d, delay %0d)", lanes[n],
                       start_delay[n], stage[n], model.delay[lanes[n]]));
      end
    end
  endtask

  function automatic int min_int(int x, int y);
    return (x < y) ? x : y;
  endfunction

  // DRIFTING HALVES
  // A half drifts for as long as its timed retrains take, so it can pass an
  // end of the skew range and leave lanes out of range for every later
  // attempt. At the start of a timed attempt, before any header arrives, a
  // half whose leading lane is within three words of its end moves back to
  // the middle by whole words, which keep the bit phase that times the
  // retrains.
  int drifting_lanes [$];
  longint drift_low;
  longint drift_high;

  task automatic recentre_halves();
    longint word;
    longint middle;
    longint centre;
    longint margin;
    longint ahead;
    longint jump;
    int count;
    word = 16 * UNIT;
    middle = (drift_low + drift_high) / 2;
    for (int half = 0; half < 2; half++) begin
      centre = 0;
      count = 0;
      margin = drift_high - drift_low;
      foreach (drifting_lanes[n]) begin
        if (drifting_lanes[n] % 2 != half || lane_drift[drifting_lanes[n]] == 0) begin
          continue;
        end
        centre += lane_skew[drifting_lanes[n]];
        count++;
        ahead = (lane_drift[drifting_lanes[n]] > 0) ? drift_high - lane_skew[drifting_lanes[n]]
                                                     : lane_skew[drifting_lanes[n]] - drift_low;
        if (ahead < margin) begin
          margin = ahead;
        end
      end
      if (count == 0 || margin >= 3 * word) begin
        continue;
      end
      centre = centre / count;
      jump = ((middle - centre) + ((middle >= centre) ? word / 2 : -word / 2)) / word;
      if (jump == 0) begin
        continue;
      end
      foreach (drifting_lanes[n]) begin
        if (drifting_lanes[n] % 2 == half) begin
          lane_skew[drifting_lanes[n]] += jump * word;
        end
      end
      $display("BENCH: the %0s lanes %0d bits from the end they drift to, moved %0d words",
               (half == 0) ? "even" : "odd", margin / UNIT, jump);
    end
  endtask

  // A retrain timed from the slip steps of a drifting lane, so that its next
  // carry falls between the header match and the delay load. The carry comes
  // 16 - slip steps up or slip + 1 steps down ahead, and the write, lead and
  // window put the load about 230 cycles after the write starts.
  task automatic timed_retrain(int lane, int direction);
    int at;
    int slip;
    int previous_at;
    int interval;
    int issue_at;
    int steps;
    int locks_before;
    bit timed;
    locks_before = (direction > 0) ? model.carried_up_locks : model.carried_down_locks;
    for (int attempt = 0; attempt < 4; attempt++) begin
      timed = 1'b0;
      previous_at = -1;
      for (int n = 0; n < 40 && !timed; n++) begin
        wait_slip_change(lane, 2000, at, slip);
        if (previous_at > 0) begin
          interval = at - previous_at;
          steps = (direction > 0) ? 16 - slip : slip + 1;
          issue_at = at + steps * interval - 230;
          if (issue_at >= rx_cycle && issue_at < rx_cycle + interval) begin
            wait_rx(issue_at - rx_cycle);
            write_checked(16'h0001, 32'h101, "retrain timed for a carry");
            wait_train(1'b1, 100, "retrain timed for a carry");
            recentre_halves();
            timed = 1'b1;
          end
        end
        previous_at = at;
      end
      if (!timed) begin
        fail("could not time a retrain against the wraps");
      end
      wait_valid(2000, "lock after the timed retrain");
      wait_rx(40);
      if (((direction > 0) ? model.carried_up_locks : model.carried_down_locks) != locks_before) begin
        return;
      end
    end
    fail($sformatf("no locking attempt had a slip carry %s between a header match and the delay load",
                   (direction > 0) ? "up" : "down"));
  endtask

  // Lanes whose slip sits at 0 or 15 may carry back and forth as soon as
  // they lock. Both skews then move by half a word and the lanes lock again.
  task automatic clear_of_carries(int round, inout longint early_skew, inout longint late_skew);
    wait_rx(40);
    if (model.slip[0] > 0 && model.slip[0] < 15 && model.slip[1] > 0 && model.slip[1] < 15 &&
        model.delay[round] == MAX_DELAY - 1 && model.delay[1 - round] == 1) begin
      return;
    end
    $display("BENCH: slips %0d and %0d next to a carry, skews moved by eight bits", model.slip[0], model.slip[1]);
    early_skew += 8 * UNIT;
    late_skew += 8 * UNIT;
    write_checked(16'h0001, 32'h101, "retrain with the skews moved");
    wait_train(1'b1, 300, "retrain with the skews moved");
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_skew[lane] = (lane % 2 == round) ? early_skew : late_skew;
    end
    wait_valid(2500, "lock with the skews moved");
    wait_rx(40);
  endtask

  // PAST THE HIGH END
  // The lanes at delay 9 drift on until each has carried twice, to delay 10
  // and past it, where the delay must hold at 10. The first lane error
  // starts an attempt, and once ad_valid has fallen after its rise those
  // lanes sit far behind the window, so that they find no header and keep
  // their delays while the attempts fail. The move waits for ad_valid,
  // because the capture check of a valid word searches the lane's samples,
  // which the move puts out of order. Their STATUS then shows delay 10
  // while they drift on.
  // The drift stops slowly, since the lanes' integrals carry it, and at a
  // later rise the skews go back by whole words to one or two words after
  // their values before the drift, and further where that leaves a lane
  // outside the skew range. The slip steps of the drift moved the lanes'
  // words by its bits, so that one word less would put these lanes nine
  // words ahead of the latest.
  localparam longint HIGH_END_LATE = 100;   // words, past the longest window
  localparam int HIGH_END_LIMIT = 10000;

  task automatic past_high_end(int parity);
    int lanes [$];
    int carries [$];
    longint skews [$];
    int steps;
    int done;
    int at;
    bit moved;
    logic [31:0] state;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (lane % 2 == parity) begin
        lanes.push_back(lane);
        carries.push_back(model.carry_count[lane]);
        skews.push_back(lane_skew[lane]);
      end
    end
    $display("BENCH: %0d lanes at delay %0d carry past the high end", lanes.size(), MAX_DELAY - 1);
    skew_past_range = 1'b1;
    at = rx_cycle;
    steps = 0;
    done = 0;
    moved = 1'b0;
    while (done < lanes.size() && rx_cycle - at < HIGH_END_LIMIT) begin
      @(posedge rx_clk);
      steps++;
      done = 0;
      foreach (lanes[n]) begin
        lane_drift[lanes[n]] = -WRAP_DRIFT * longint'(min_int(steps, 1200)) / 1200;
        if (model.carry_count[lanes[n]] >= carries[n] + 2) begin
          done++;
        end
      end
      if (!moved && ad_train === 1'b1 && ad_valid !== 1'b1) begin
        move_late(lanes);
        moved = 1'b1;
      end
    end
    note_wait(rx_cycle - at, HIGH_END_LIMIT, "carries past the high end");
    if (done < lanes.size()) begin
      fail($sformatf("%0d of %0d lanes carried twice from delay %0d within %0d cycles", done, lanes.size(),
                     MAX_DELAY - 1, HIGH_END_LIMIT));
    end
    if (!moved) begin
      wait_train(1'b1, 200, "retraining after the carries past the high end");
      wait_valid_low();
      move_late(lanes);
    end
    foreach (lanes[n]) begin
      read_checked(lane_address(lanes[n], 3), state, "STATUS after the carries past the high end");
      if (state[15:12] != 4'(MAX_DELAY)) begin
        fail($sformatf("lane %0d STATUS %08h, delay %0d after carries past the high end, %0d expected", lanes[n],
                       state, state[15:12], MAX_DELAY));
      end
    end
    for (int step = 1; step <= 1200; step++) begin
      @(posedge rx_clk);
      foreach (lanes[n]) begin
        lane_drift[lanes[n]] = -WRAP_DRIFT * longint'(1200 - step) / 1200;
      end
    end
    wait_rise(600, "failing attempt after the carries past the high end");
    foreach (lanes[n]) begin
      lane_skew[lanes[n]] -= ((lane_skew[lanes[n]] - skews[n]) / (16 * UNIT) - 1) * (16 * UNIT);
    end
    foreach (lanes[n]) begin
      place_in_range(lanes[n], 0);
    end
    skew_past_range = 1'b0;
    wait_valid(2500, "lock after the carries past the high end");
  endtask

  function automatic void move_late(int lanes [$]);
    foreach (lanes[n]) begin
      lane_skew[lanes[n]] += HIGH_END_LATE * 16 * UNIT;
    end
  endfunction

  task automatic test_wraps();
    localparam int UP_LANE = 1;             // latest lane, delay 1
    localparam int DOWN_LANE = 0;           // earliest lane, delay 9
    logic [31:0] status;
    logic [31:0] ctrl;
    longint early_skew;
    longint late_skew;
    longint half_skew [2];
    int lanes [$];
    int directions [$];
    int at;

    // Even lanes share the earliest skew and odd lanes the latest, so that
    // every lane locks at delay 9 or 1. Half the lanes drift each way, which
    // leaves the common loop out of it.
    early_skew = lane_skew[DOWN_LANE];
    late_skew = lane_skew[UP_LANE];
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_skew[lane] = (lane % 2 == 0) ? early_skew : late_skew;
    end

    // a faster integral on every lane, written while paused
    release_resets();
    write_checked(16'h0001, 32'h3, "pause");
    wait (pwr_rx_good === 1'b1);
    wait_rx(150);
    ctrl = (CTRL_RESET & ~32'h0007_0000) | 32'h0005_0000 | 32'h0008_0000;
    for (int lane = 0; lane < N_LANES; lane++) begin
      write_checked(lane_address(lane, 0), ctrl, "integral gain");
    end
    write_checked(16'h0001, 32'h201, "resume");
    wait_valid(RESUME_LOCK_LIMIT, "first lock");

    // every lane to a carry and back, then the same with the skews swapped,
    // so that every lane also leaves and returns to the high delay end
    for (int round = 0; round < 2; round++) begin
      lanes.delete();
      directions.delete();
      clear_of_carries(round, early_skew, late_skew);
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (model.delay[lane] != ((lane % 2 == round) ? MAX_DELAY - 1 : 1)) begin
          fail($sformatf("lane %0d locked at delay %0d", lane, model.delay[lane]));
        end
        lanes.push_back(lane);
        directions.push_back((lane % 2 == round) ? -1 : 1);
      end
      $display("BENCH: round %0d of carries, slips %0d and %0d", round, model.slip[0], model.slip[1]);
      carry_and_back(lanes, directions, 7000);
      wait_rx(60);
      read_checked(lane_address(UP_LANE, 3), status, "status after the carries");
      if (round == 1) begin
        past_high_end(round);
        break;
      end

      // past the low end: lane error, and the swapped skews for the next lock
      ramp_drift(UP_LANE, WRAP_DRIFT, 300);
      at = rx_cycle;
      while (model.lane_errors_seen == 0 && rx_cycle - at < 4000) begin
        wait_rx(4);
      end
      if (model.lane_errors_seen == 0) begin
        fail("no carry went past the delay range");
      end
      wait_train(1'b1, 200, "retraining after a lane error");
      lane_drift[UP_LANE] = 0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        lane_skew[lane] = (lane % 2 == 0) ? late_skew : early_skew;
      end
      wait_valid(2500, "lock with the skews swapped");
    end

    // Lanes 0 and 1 now hold the ends of the skew range. The other even
    // lanes drift up from one to three words after the early end and the odd
    // lanes down from as far before the late end, each half at one bit
    // offset and fraction, so that the slips of a half step together.
    half_skew[0] = early_skew + longint'(random_below(16)) * UNIT + longint'(random_below(65536));
    half_skew[1] = late_skew - longint'(random_below(16)) * UNIT - longint'(random_below(65536));
    write_checked(16'h0001, 32'h101, "retrain for the drifting halves");
    wait_train(1'b1, 300, "retrain for the drifting halves");
    lane_skew[0] = late_skew;
    lane_skew[1] = early_skew;
    lanes.delete();
    directions.delete();
    for (int lane = 2; lane < N_LANES; lane++) begin
      lane_skew[lane] = half_skew[lane % 2] + ((lane % 2 == 0) ? 1 : -1) * longint'(16 * (1 + lane % 3)) * UNIT;
      lanes.push_back(lane);
      directions.push_back((lane % 2 == 0) ? 1 : -1);
    end
    drifting_lanes = lanes;
    drift_low = early_skew;
    drift_high = late_skew;
    wait_valid(2500, "lock with the drifting halves");

    // carries up and down between the header match and the delay load, then
    // the other way for each half
    for (int step = 1; step <= 1200; step++) begin
      @(posedge rx_clk);
      foreach (lanes[n]) begin
        lane_drift[lanes[n]] = WRAP_DRIFT * longint'(directions[n] * step) / 1200;
      end
    end
    timed_retrain(2, 1);
    timed_retrain(3, -1);
    for (int step = 1; step <= 1200; step++) begin
      @(posedge rx_clk);
      foreach (lanes[n]) begin
        lane_drift[lanes[n]] = WRAP_DRIFT * longint'(directions[n] * (600 - step)) / 600;
      end
    end
    timed_retrain(2, -1);
    timed_retrain(3, 1);
    drifting_lanes.delete();
    foreach (lanes[n]) begin
      lane_drift[lanes[n]] = 0;
    end
    read_checked(lane_address(2, 3), status, "status after the timed retrains");
    wait_rx(300);
    carry_at_load();
  endtask

  // DELAY OF ZERO AT THE LOAD
  // Every lane takes one skew, so that every lane arrives last and locks at
  // delay 1, and all drift later together while the ILO code is held. Slip
  // steps then come at a steady interval, and a periodic attempt is placed
  // so that the carry up from slip 15 comes after the target is taken and
  // before the delay is loaded. Those lanes load a delay of 0, which is in
  // range. The period counter reloads at every start, so two starts one
  // period apart fix its phase, and the period written between them places
  // the third start exactly.
  localparam int STEP_LANES = 8;          // one lane of each tile
  localparam int FIRST_PERIOD = 400;
  localparam int ATTEMPT_CLEAR = 320;     // cycles from a start to the end of its attempt and more
  localparam int LOAD_LEAD = 128;         // TRAIN_LEAD and WINDOW_LENGTH as they reset
  localparam int LOAD_WINDOW = 96;
  // A carry whose slip change the model sees 4 to 11 cycles after the window
  // closes acts after the target is taken and no later than the load. The
  // range was found by sweeping the aim (+load_carry_offset) against a lane
  // that refuses a load of 0, and the run aims at its middle.
  localparam int LOAD_CARRY_FIRST = 4;
  localparam int LOAD_CARRY_LAST = 11;
  int load_carry_offset = 7;
  int step_times [$];                     // mean cycle of each step of the step lanes
  int step_slips [$];                     // slip after it
  bit step_collect = 1'b0;
  int step_last [STEP_LANES];
  bit step_seen [STEP_LANES];
  int step_sum = 0;
  int step_count = 0;
  int step_opened = 0;

  // The step lanes share one skew, so each step reaches them all within a
  // few cycles. A round takes the first slip change of every step lane
  // within STEP_GROUP cycles of its opening, and a round that does not fill,
  // as at the start of the collection or around an attempt, is dropped.
  localparam int STEP_GROUP = 40;

  always @(posedge rx_clk) begin
    if (step_collect) begin
      for (int n = 0; n < STEP_LANES; n++) begin
        if (model.slip[n * LANES_PER_TILE] != step_last[n]) begin
          step_last[n] = model.slip[n * LANES_PER_TILE];
          if (!step_seen[n]) begin
            if (step_count == 0) begin
              step_opened = rx_cycle;
            end
            step_seen[n] = 1'b1;
            step_sum += rx_cycle;
            step_count++;
          end
        end
      end
      if (step_count == STEP_LANES) begin
        step_times.push_back((step_sum + STEP_LANES / 2) / STEP_LANES);
        step_slips.push_back(model.slip[0]);
      end
      if (step_count == STEP_LANES || (step_count > 0 && rx_cycle - step_opened >= STEP_GROUP)) begin
        step_seen = '{default: 1'b0};
        step_sum = 0;
        step_count = 0;
      end
    end else begin
      for (int n = 0; n < STEP_LANES; n++) begin
        step_last[n] = model.slip[n * LANES_PER_TILE];
      end
      step_seen = '{default: 1'b0};
      step_sum = 0;
      step_count = 0;
    end
  end

  // Cycle of the first carry up at or after a cycle, from a line fitted
  // through the step times.
  function automatic int next_carry(int after);
    real mean_index;
    real mean_time;
    real covariance;
    real variance;
    real interval;
    real at;
    int count;
    int slip;
    count = step_times.size();
    mean_index = 0.0;
    mean_time = 0.0;
    for (int n = 0; n < count; n++) begin
      mean_index += real'(n) / real'(count);
      mean_time += real'(step_times[n]) / real'(count);
    end
    covariance = 0.0;
    variance = 0.0;
    for (int n = 0; n < count; n++) begin
      covariance += (real'(n) - mean_index) * (real'(step_times[n]) - mean_time);
      variance += (real'(n) - mean_index) * (real'(n) - mean_index);
    end
    interval = covariance / variance;
    slip = step_slips[count - 1];
    for (int n = count; n < count + 64; n++) begin
      slip = (slip + 1) % 16;
      at = mean_time + (real'(n) - mean_index) * interval;
      if (slip == 0 && at >= real'(after)) begin
        return int'(at + 0.5);
      end
    end
    return -1;
  endfunction

  // Whether ad_train rises again within the retry gap after its fall, as it
  // does only after a failed attempt.
  task automatic check_retry(output bit retried);
    retried = 1'b0;
    repeat (24) begin
      @(posedge rx_clk);
      if (ad_train === 1'b1) begin
        retried = 1'b1;
      end
    end
  endtask

  task automatic carry_at_load();
    logic [31:0] status;
    logic [31:0] data [16];
    longint common;
    int rise_a;
    int rise_b;
    int rise_c;
    int carry_at;
    int window_end;
    bit placed;
    bit retried;
    void'($value$plusargs("load_carry_offset=%d", load_carry_offset));
    window_end = LOAD_LEAD + LOAD_WINDOW;

    write_checked(16'h0007, 32'h0094_0100 | 32'(ILO_GAIN_RESET), "ILO code held at the frequency error");
    write_checked(16'h0001, 32'h101, "retrain with one skew");
    wait_train(1'b1, 300, "retrain with one skew");
    common = lane_skew[0];
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_skew[lane] = common;
      lane_drift[lane] = 0;
    end
    wait_valid(2500, "lock with one skew");
    for (int step = 1; step <= 1200; step++) begin
      @(posedge rx_clk);
      for (int lane = 0; lane < N_LANES; lane++) begin
        lane_drift[lane] = WRAP_DRIFT * longint'(step) / 1200;
      end
    end
    wait_rx(200);

    // steady steps, then the two starts that fix the counter's phase
    step_times.delete();
    step_slips.delete();
    step_collect = 1'b1;
    while (step_times.size() < 8 && rx_cycle < 100000) begin
      wait_rx(20);
    end

    // A slip step inside a window can cost every lane its header, and the
    // retry that follows is no start of the period counter, so the two
    // starts are taken again until neither attempt failed.
    placed = 1'b0;
    for (int round = 0; round < 4 && !placed; round++) begin
      write_checked(16'h0003, FIRST_PERIOD, "period that fixes the counter's phase");
      write_checked(16'h0001, 32'h5, "periodic attempts for the timed carry");
      wait_train(1'b1, 2 * FIRST_PERIOD, "first periodic start");
      rise_a = rx_cycle;
      carry_at = next_carry(rise_a + FIRST_PERIOD + ATTEMPT_CLEAR + window_end + load_carry_offset);
      rise_c = carry_at - window_end - load_carry_offset;
      write_checked(16'h0003, rise_c - rise_a - FIRST_PERIOD, "period that places the timed start");
      wait_train(1'b0, 2 * FIRST_PERIOD, "end of the first periodic attempt");
      check_retry(retried);
      if (!retried) begin
        wait_train(1'b1, 2 * FIRST_PERIOD, "second periodic start");
        rise_b = rx_cycle;
        write_checked(16'h0003, 32'd60000, "period past the timed start");
        wait_train(1'b0, 2 * FIRST_PERIOD, "end of the second periodic attempt");
        check_retry(retried);
      end
      if (retried) begin
        $display("BENCH: a periodic attempt of round %0d failed and was retried, placing again", round);
        write_checked(16'h0001, 32'h1, "periodic attempts off after a retry");
        wait_valid(2500, "lock after the retried attempt");
      end else begin
        placed = 1'b1;
      end
    end
    if (!placed) begin
      fail("no two periodic attempts in a row passed");
    end
    wait_train(1'b1, 5000, "timed start");
    if (rise_b - rise_a != FIRST_PERIOD || rx_cycle != rise_c) begin
      fail($sformatf("periodic starts at %0d, %0d and %0d, expected %0d apart and then at %0d", rise_a, rise_b,
                     rx_cycle, FIRST_PERIOD, rise_c));
    end
    wait_train(1'b0, 2 * FIRST_PERIOD, "end of the timed attempt");
    step_collect = 1'b0;
    carry_at = -1;
    for (int n = 0; n < step_times.size(); n++) begin
      if (step_slips[n] == 0 && step_times[n] > rise_c) begin
        carry_at = step_times[n] - rise_c - window_end;
        break;
      end
    end
    $display("BENCH: carry up %0d cycles after the window of the timed attempt, aimed at %0d", carry_at,
             load_carry_offset);
    if (carry_at < LOAD_CARRY_FIRST || carry_at > LOAD_CARRY_LAST) begin
      fail($sformatf("carry up %0d cycles after the window, not between the target and the load", carry_at));
    end

    // drift off, ILO and attempts back to normal
    for (int step = 1; step <= 600; step++) begin
      @(posedge rx_clk);
      for (int lane = 0; lane < N_LANES; lane++) begin
        lane_drift[lane] = WRAP_DRIFT * longint'(600 - step) / 600;
      end
    end
    write_checked(16'h0001, 32'h1, "periodic attempts off");
    write_checked(16'h0003, 32'h0, "no period");
    write_checked(16'h0007, 32'(ILO_GAIN_RESET), "ILO code free");
    write_checked(16'h0001, 32'h101, "retrain after the timed carry");
    wait_train(1'b1, 300, "retrain after the timed carry");
    wait_valid(2500, "lock after the timed carry");
    wait_rx(100);
  endtask

  // ARRIVAL ORDERS
  // A tile's arrival maximum compares the latest arrivals of four quarters
  // of its lanes, and the top takes the largest of the tiles. Each attempt
  // gives one tile the only arrival of eight words, in one quarter, and its
  // other quarters' maxima of four to six words in rising or falling order.
  // Every other lane arrives zero to three words and one unit interval
  // late, which keeps the earliest lanes within the skew range of the
  // latest. A tile maximum that misses the latest lane is about two words
  // short, which leaves that lane out of the delay range, and the attempt
  // fails. Skews change by whole unit intervals only, so that the lanes keep
  // their sampling phase.
  localparam int ORDER_LEAD = 36;
  localparam int ORDER_WINDOW = 32;
  localparam int ORDER_PERIOD = 124;
  localparam int ORDER_FILLER = 16;

  function automatic int quarter_first(int quarter);
    return quarter * LANES_PER_TILE / 4;
  endfunction

  task automatic set_arrival_order(int order, longint base);
    int tile;
    int latest;
    int descending;
    int late_quarter;
    int rank;
    int lane;
    int lead_lane;
    tile = order % N_TILES;
    late_quarter = (order / N_TILES) % 4;
    descending = (order / (4 * N_TILES)) % 2;
    for (lane = 0; lane < N_LANES; lane++) begin
      lane_skew[lane] = base + longint'(16 * (lane % 4) + 1) * UNIT;
    end
    rank = 0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      int count;
      count = quarter_first(quarter + 1) - quarter_first(quarter);
      lead_lane = tile * LANES_PER_TILE + quarter_first(quarter) + order % count;
      for (lane = quarter_first(quarter); lane < quarter_first(quarter + 1); lane++) begin
        lane_skew[tile * LANES_PER_TILE + lane] = base + longint'(16 * 2 + 1) * UNIT;
      end
      if (quarter == late_quarter) begin
        latest = 8;
      end else begin
        latest = descending ? 6 - rank : 4 + rank;
        rank++;
      end
      lane_skew[lead_lane] = base + longint'(16 * latest) * UNIT;
    end
  endtask

  task automatic arrival_orders();
    logic [31:0] status;
    logic [31:0] data [16];
    longint base;
    int orders;
    orders = 8 * N_TILES;

    // one long attempt that moves every lane to the common phase
    base = (64'd16 * 16 + 64'd8) * UNIT + longint'(random_below(65536));
    write_checked(16'h0001, 32'h101, "retrain for the arrival orders");
    wait_train(1'b1, 300, "retrain for the arrival orders");
    set_arrival_order(0, base);
    wait_valid(1500, "lock in the first arrival order");
    read_registers(lane_address(0, 3), 2, status, data);
    expect_done(status, "lane 0 STATUS and ARRIVAL");

    // short periodic attempts, the next order set at each rise
    filler_words = ORDER_FILLER;
    write_checked(16'h0005, ORDER_LEAD, "short lead");
    write_checked(16'h0004, ORDER_WINDOW, "short window");
    write_checked(16'h0006, 32'h1, "short tail");
    write_checked(16'h0003, ORDER_PERIOD, "period of the arrival orders");
    write_checked(16'h0001, 32'h5, "periodic attempts for the arrival orders");
    for (int order = 1; order < orders; order++) begin
      wait_train(1'b1, 2 * ORDER_PERIOD, "attempt of an arrival order");
      set_arrival_order(order, base);
      wait_train(1'b0, 2 * ORDER_PERIOD, "end of an arrival order attempt");
    end
    write_checked(16'h0001, 32'h1, "periodic attempts off");
    write_checked(16'h0003, 32'h0, "no period");
    write_checked(16'h0005, 32'h80, "lead back");
    write_checked(16'h0004, 32'h60, "window back");
    write_checked(16'h0006, 32'h10, "tail back");
    filler_words = FILLER_WORDS;
    wait_valid(1500, "lock after the arrival orders");
    wait_rx(100);
  endtask

  task automatic test_skew9();
    logic [31:0] status;
    logic [31:0] data [16];
    int rises;

    // Lane 1 nine words behind lane 0, past the skew range on purpose:
    // every attempt must fail.
    skew_past_range = 1'b1;
    set_skews(9);
    release_resets();
    rises = 0;
    while (rises < 3) begin
      wait_attempt(POWER_UP_LIMIT, "attempt with a nine-word skew");
      wait_train(1'b0, 2000, "end of an attempt");
      rises++;
    end
    if (ad_valid === 1'b1) begin
      fail("ad_valid high with a nine-word skew");
    end
    read_registers(16'h0002, 1, status, data);
    expect_done(status, "STATUS");
    if (data[0][15:8] < 8'd2) begin
      fail($sformatf("lock failures %0d after three attempts", data[0][15:8]));
    end
    read_registers(lane_address(0, 3), 2, status, data);
    expect_done(status, "earliest lane status");
    if (data[0][18]) begin
      fail("lane with a nine-word lead reports locked");
    end
    for (int lane = 2; lane < N_LANES; lane++) begin
      while (lane_skew[lane] - lane_skew[0] > SKEW_RANGE) begin
        lane_skew[lane] -= 16 * UNIT;
      end
    end
    lane_skew[1] = lane_skew[0] + SKEW_RANGE;
    skew_past_range = 1'b0;
    wait_valid(3000, "lock with the skew at the end of the range");
    wait_rx(200);
    swaps_apart();
    range_end_locks();
    eight_words_fail();
    arrival_orders();
  endtask

  // SAMPLER SWAPS APART AT THE END OF THE RANGE
  // Lane 0 goes down into 40 to 88, where its swap falls, and lane 1 up
  // into 112 to 127, where its swap rises. Both then come back to
  // APART_CODE, which lies inside both flags' hysteresis, so that the flags
  // stay apart. With p at 64 or more, lane 1 then samples one unit interval
  // earlier than lane 0 would at its skew, and its header comes one bit
  // later. The default gains have no integral path, so a lane's code
  // settles where its drift stops.
  localparam int APART_CODE = 100;
  localparam longint STEER_DRIFT = 128;     // a quarter code a cycle
  localparam int STEER_LAG = 6;             // codes that p trails the drift by
  localparam int STEER_LIMIT = 3000;

  function automatic int lane_code(int lane);
    return model.p_low[lane] >> 9;
  endfunction

  task automatic swaps_apart();
    int stage [2];
    int code;
    int waited;
    bit away;
    stage = '{0, 0};
    waited = 0;
    while ((stage[0] < 2 || stage[1] < 2) && waited < STEER_LIMIT) begin
      @(posedge rx_clk);
      waited++;
      for (int lane = 0; lane < 2; lane++) begin
        code = lane_code(lane);
        case (stage[lane])
          0: begin
            lane_drift[lane] = (lane == 0) ? -STEER_DRIFT : STEER_DRIFT;
            away = (lane == 0) ? model.swap[0] == 0 && code >= 56 && code <= 72
                               : model.swap[1] == 1 && code >= 116 && code <= 124;
            if (away) begin
              stage[lane] = 1;
            end
          end
          1: begin
            lane_drift[lane] = (lane == 0) ? STEER_DRIFT : -STEER_DRIFT;
            if ((lane == 0) ? code >= APART_CODE - STEER_LAG : code <= APART_CODE + STEER_LAG) begin
              lane_drift[lane] = 0;
              stage[lane] = 2;
            end
          end
          default: ;
        endcase
      end
    end
    note_wait(waited, STEER_LIMIT, "codes of lanes 0 and 1 to their swaps apart");
    lane_drift[0] = 0;
    lane_drift[1] = 0;
    wait_rx(40);
    $display("BENCH: lanes 0 and 1 at p %0d and %0d with swaps %0d and %0d after %0d cycles", lane_code(0),
             lane_code(1), model.swap[0], model.swap[1], waited);
    if (model.swap[0] != 0 || model.swap[1] != 1 || lane_code(0) < 89 || lane_code(0) > 111 ||
        lane_code(1) < 89 || lane_code(1) > 111) begin
      fail("lanes 0 and 1 did not settle with their swaps apart inside the hysteresis");
    end
  endtask

  // Lane 1 at the end of the range, 127 UI behind lane 0, and the other lanes
  // within six words. Lane 0 moves by whole unit intervals to take its
  // header at offset 15, the last of a raw word. With the swaps apart the
  // headers come 128 bits, that is 8 words, apart, at the same offset:
  // lane 0 loads delay 9 and lane 1 delay 1, and both carry error-free data.
  task automatic range_end_locks();
    logic [31:0] status;
    logic [31:0] data [16];
    write_checked(16'h0001, 32'h101, "retrain at the end of the range");
    wait_train(1'b1, 300, "retrain at the end of the range");
    lane_skew[0] += longint'((31 - model.slip[0]) % 16) * UNIT;
    set_latest_lane(1);
    wait_valid(1500, "lock at the end of the range with the swaps apart");
    if (model.swap[0] != 0 || model.swap[1] != 1 || model.delay[0] != MAX_DELAY - 1 || model.delay[1] != 1 ||
        model.slip[0] != 15 || model.slip[1] != 15) begin
      fail($sformatf({"lanes 0 and 1 locked with swaps %0d and %0d at delays %0d and %0d and slips %0d and %0d, ",
                      "0 and 1 at %0d and 1 and 15 expected"}, model.swap[0], model.swap[1], model.delay[0],
                     model.delay[1], model.slip[0], model.slip[1], MAX_DELAY - 1));
    end
    for (int lane = 0; lane < 2; lane++) begin
      write_lane_one(lane, 5, 32'h0, "BIT_ERRORS cleared");
      write_lane_one(lane, 6, 32'h0, "WORD_ERRORS cleared");
    end
    wait_rx(300);
    for (int lane = 0; lane < 2; lane++) begin
      read_registers(lane_address(lane, 3), 4, status, data);
      expect_status(status, ST_DONE, 4, $sformatf("lane %0d STATUS to WORD_ERRORS at the end of the range", lane));
      if (!data[0][18] || data[2] != 0 || data[3] != 0) begin
        fail($sformatf("lane %0d STATUS %08h with %0d bit and %0d word errors at the end of the range", lane, data[0],
                       data[2], data[3]));
      end
    end
  endtask

  // Lane 1 one unit interval further, exactly 8 words behind lane 0. The
  // headers now come 129 bits apart, lane 1's at offset 0 of the ninth raw
  // word after lane 0's, so lane 0 asks for a delay of 10 and every attempt
  // fails, as the model must predict.
  task automatic eight_words_fail();
    logic [31:0] status;
    logic [31:0] data [16];
    logic [31:0] lane_state [2];
    logic [31:0] arrival [2];
    int failures_before;
    int predicted_before;
    int falls;
    int waited;
    bit valid_seen;
    logic train_before;
    read_registers(16'h0002, 1, status, data);
    expect_done(status, "STATUS before eight words");
    failures_before = int'(data[0][15:8]);
    predicted_before = model.failed_attempts;
    write_checked(16'h0001, 32'h101, "retrain at eight words");
    wait_train(1'b1, 300, "retrain at eight words");
    skew_past_range = 1'b1;
    lane_skew[1] += UNIT;

    // three failing attempts, then the lanes' flags before the next window
    falls = 0;
    waited = 0;
    valid_seen = 1'b0;
    train_before = 1'b1;
    while (falls < 3 && waited < 2000) begin
      @(posedge rx_clk);
      waited++;
      valid_seen |= ad_valid === 1'b1;
      falls += (train_before === 1'b1 && ad_train !== 1'b1) ? 1 : 0;
      train_before = ad_train;
    end
    note_wait(waited, 2000, "three attempts at eight words");
    for (int lane = 0; lane < 2; lane++) begin
      read_registers(lane_address(lane, 3), 2, status, data);
      expect_status(status, ST_DONE, 2, $sformatf("lane %0d STATUS and ARRIVAL at eight words", lane));
      lane_state[lane] = data[0];
      arrival[lane] = data[1];
    end
    if (!lane_state[0][16] || lane_state[0][18] || !lane_state[1][16] || !lane_state[1][18] ||
        arrival[1] - arrival[0] != 9) begin
      fail($sformatf("at eight words lanes 0 and 1 STATUS %08h and %08h, ARRIVAL %0d and %0d, %s", lane_state[0],
                     lane_state[1], arrival[0], arrival[1], "lane 1 alone locked and 9 words later expected"));
    end
    read_registers(16'h0002, 1, status, data);
    expect_done(status, "STATUS at eight words");
    if (valid_seen || falls < 3 || int'(data[0][15:8]) < failures_before + 3 ||
        int'(data[0][15:8]) != failures_before + model.failed_attempts - predicted_before) begin
      fail($sformatf("at eight words %0d attempts ended, lock failures went from %0d to %0d, %0d predicted, %s", falls,
                     failures_before, data[0][15:8], model.failed_attempts - predicted_before,
                     valid_seen ? "ad_valid went high" : "ad_valid stayed low"));
    end

    wait_rise(600, "attempt back at the end of the range");
    lane_skew[1] -= UNIT;
    skew_past_range = 1'b0;
    wait_valid(1500, "lock back at the end of the range");
  endtask

  task automatic write_all_headers(logic [31:0] header);
    logic [31:0] status;
    for (int lane = 0; lane < N_LANES; lane++) begin
      write_one(lane_address(lane, 2), header, status);
      if (status[3:0] != ST_DONE) begin
        fail($sformatf("HEADER write to lane %0d: status %08h", lane, status));
      end
    end
  endtask

  // ABORTED POWER-UPS
  // While closed_watch is set the sequencer must never reach RELEASE, so
  // every code stays clamped and no attempt or valid word appears.
  bit closed_watch = 1'b0;
  bit closed_reported = 1'b0;

  always @(posedge rx_clk) begin
    if (closed_watch && !closed_reported && fe_pi_code !== '0) begin
      fail("lane codes not clamped during an aborted power-up");
      closed_reported = 1'b1;
    end
    if (closed_watch && !closed_reported && (ad_train !== 1'b0 || ad_valid !== 1'b0)) begin
      fail($sformatf("ad_train %b, ad_valid %b during an aborted power-up", ad_train, ad_valid));
      closed_reported = 1'b1;
    end
  end

  // Edges from the rail cut to the fall of pwr_rx_on: synchronizer 3, the
  // entry to DOWN 1, then valid, clamps, tile reset and the rail request.
  localparam int RAIL_LOSS_EDGES = 8;

  task automatic wait_rail_request(logic level, int limit, string what, output int at);
    int waited;
    waited = 0;
    while (pwr_rx_on !== level && waited < limit) begin
      @(posedge rx_clk);
      waited++;
    end
    note_wait(waited, limit, what);
    at = rx_cycle;
    if (pwr_rx_on !== level) begin
      fail($sformatf("%s: pwr_rx_on not %0d within %0d cycles", what, level, limit));
    end
  endtask

  // The rail goes good, and is cut again edge_offset edges after the good
  // flag rose. The sequencer then sees it low in SETTLE (offsets 1 to 32),
  // TILE_RESET (33 to 64) or FLUSH (65 to 88).
  task automatic cut_rail_after_good(int edge_offset, string what);
    int fall_at;
    int cut_at;
    int rise_at;
    rail_cut = 1'b0;
    @(posedge pwr_rx_good);
    repeat (edge_offset) @(posedge rx_clk);
    #(0.05);
    rail_cut = 1'b1;
    @(negedge rx_clk);
    cut_at = rx_cycle;
    wait_rail_request(1'b0, 40, what, fall_at);
    if (fall_at - cut_at != RAIL_LOSS_EDGES) begin
      fail($sformatf("%s: pwr_rx_on fell %0d edges after the rail cut, expected %0d", what, fall_at - cut_at,
                     RAIL_LOSS_EDGES));
    end

    // power_on is still set, so OFF lasts exactly its minimum
    wait_rail_request(1'b1, 200, $sformatf("power-up after %s", what), rise_at);
    if (rise_at - fall_at != MIN_OFF_CYCLES) begin
      fail($sformatf("%s: pwr_rx_on rose %0d cycles after it fell, expected %0d", what, rise_at - fall_at,
                     MIN_OFF_CYCLES));
    end
  endtask

  task automatic power_aborts();
    logic [31:0] status;
    logic [31:0] data [16];
    int at;
    write_checked(16'h0001, 32'h0, "power off");
    wait_rail_request(1'b0, 200, "power off", at);
    closed_watch = 1'b1;

    // power_on cleared in RAMP, with the rail held off
    rail_cut = 1'b1;
    write_checked(16'h0001, 32'h1, "power on with the rail held off");
    wait_rail_request(1'b1, 200, "power on with the rail held off", at);
    wait_rx(40);
    read_registers(16'h0002, 1, status, data);
    expect_done(status, "STATUS in RAMP");
    if (data[0][3:0] != 4'd1 || data[0][16] || pwr_rx_on !== 1'b1) begin
      fail($sformatf("STATUS %08h, pwr_rx_on %b with the rail held off, expected RAMP", data[0], pwr_rx_on));
    end
    write_checked(16'h0001, 32'h0, "power off in RAMP");
    if (pwr_rx_on !== 1'b0) begin
      fail("pwr_rx_on still high when the power-off in RAMP was answered");
    end
    read_registers(16'h0002, 1, status, data);
    expect_done(status, "STATUS after a power-off in RAMP");
    if (data[0][3:0] != 4'd0) begin
      fail($sformatf("STATUS %08h after a power-off in RAMP, expected OFF", data[0]));
    end

    // the rail lost in SETTLE, TILE_RESET and FLUSH
    write_checked(16'h0001, 32'h1, "power on again");
    wait_rail_request(1'b1, 200, "power on again", at);
    cut_rail_after_good(2 + random_below(28), "rail lost in SETTLE");
    cut_rail_after_good(36 + random_below(26), "rail lost in TILE_RESET");
    cut_rail_after_good(68 + random_below(18), "rail lost in FLUSH");

    // the power-up that follows runs through, with the lanes' registers
    // back at their reset values
    far_header = HEADER_RESET;
    @(posedge rx_clk);
    #(0.05);
    closed_watch = 1'b0;
    rail_cut = 1'b0;
    wait_attempt(POWER_UP_LIMIT, "power-up after the aborted ones");
    wait_valid(1500, "lock after the aborted power-ups");
    wait_rx(200);
  endtask

  // TILE READS CUT BY A RAIL LOSS
  // The rail is lost at a swept point of a lane register read. The
  // sequencer holds DOWN while the access is outstanding, so pwr_rx_on falls
  // up to seven edges late. Held two edges or more, the read had left the
  // bridge with the tiles ready, and it must end done with its data.
  int rail_loss_probe = -1;

  task automatic read_with_rail_loss(int offset, int lane);
    logic [31:0] status;
    logic [31:0] data [16];
    int cut_at;
    int fall_at;
    int held;
    string what;
    what = $sformatf("lane %0d HEADER read with the rail lost %0d cycles after its header", lane, offset);
    fork
      read_registers(lane_address(lane, 2), 1, status, data);
      begin
        @(header_sent);
        wait_rx(offset);
        #(0.05);
        rail_cut = 1'b1;
        @(negedge rx_clk);
        cut_at = rx_cycle;
        wait_rail_request(1'b0, 40, what, fall_at);
      end
    join
    held = fall_at - cut_at - RAIL_LOSS_EDGES;
    if (rail_loss_probe >= 0) begin
      $display("BENCH: %s: DOWN held %0d, status %08h, data %08h", what, held, status, data[0]);
    end
    if (held < 0 || held > 7) begin
      fail($sformatf("%s: pwr_rx_on fell %0d edges after the rail cut, expected %0d to %0d", what,
                     fall_at - cut_at, RAIL_LOSS_EDGES, RAIL_LOSS_EDGES + 7));
    end
    if (status[3:0] == ST_DONE && data[0] != HEADER_RESET) begin
      fail($sformatf("%s: done with %08h", what, data[0]));
    end else if (status[3:0] == ST_UNAVAILABLE && data[0] != 0) begin
      fail($sformatf("%s: unavailable with %08h", what, data[0]));
    end else if (status[3:0] != ST_DONE && status[3:0] != ST_UNAVAILABLE) begin
      fail($sformatf("%s: status %08h", what, status));
    end
    if (held >= 2 && status[3:0] != ST_DONE) begin
      fail($sformatf("%s: DOWN held %0d edges for the access, which was then answered %08h", what, held, status));
    end
    rail_cut = 1'b0;
    wait_tiles_on(400, $sformatf("power-up after %s", what));
  endtask

  // The tiles answer again once the sequencer has passed RELEASE, long
  // before the first attempt.
  task automatic wait_tiles_on(int limit, string what);
    int waited;
    waited = 0;
    while (pwr_rx_good !== 1'b1 && waited < limit) begin
      @(posedge rx_clk);
      waited++;
    end
    note_wait(waited, limit, what);
    if (pwr_rx_good !== 1'b1) begin
      fail($sformatf("%s: pwr_rx_good not high within %0d cycles", what, limit));
    end
    wait_rx(ON_EDGES + 1);
  endtask

  task automatic rail_loss_reads();
    int first;
    int last;
    first = 3;
    last = 18;
    if ($value$plusargs("rail_loss_probe=%d", rail_loss_probe)) begin
      first = 0;
      last = 50;
    end
    for (int offset = first; offset <= last; offset++) begin
      read_with_rail_loss(offset, (offset * 7) % N_LANES);
    end
    wait_valid(POWER_UP_LIMIT + 500, "lock after the rail losses");
  endtask

  // SCAN MODE THROUGH A POWER-UP
  // scan_mode opens every clamp and holds pwr_rx_on high. Every lane is
  // first made to sample a quarter of a unit interval late, so that all its
  // votes are late, and an rx reset then clears the top and the tiles. In
  // the power-up that follows, the tile outputs pass the open clamps from
  // the tile reset on. The far end is idle, so every vote and tile error
  // after the tile reset is zero and the ILO code stays at 128 until the
  // first attempt, while the lanes' codes already show.
  bit scan_watch = 1'b0;
  bit scan_reported = 1'b0;
  bit scan_codes_seen = 1'b0;
  bit scan_before_attempt = 1'b0;

  always @(posedge rx_clk) begin
    if (scan_watch && !scan_reported && pwr_rx_on !== 1'b1) begin
      fail("pwr_rx_on low while scan_mode is high");
      scan_reported = 1'b1;
    end
    if (scan_before_attempt && fe_pi_code !== '0) begin
      scan_codes_seen = 1'b1;
    end
  end

  task automatic scan_mode_power_up();
    int at;
    scan_mode = 1'b1;
    scan_watch = 1'b1;
    wait_rx(20);
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_skew[lane] = lane_skew[lane] - UNIT / 4;
    end
    wait_rx(12);
    rail_cut = 1'b1;
    scan_codes_seen = 1'b0;
    rx_reset_pulse(MIN_RX_RESET);
    scan_before_attempt = 1'b1;
    first_access("access after an rx reset in scan mode");

    // The rail must be seen low in OFF, and comes back after RAMP is entered,
    // as in a power-up with the rail request.
    wait_rx(90);
    rail_cut = 1'b0;
    wait_attempt(POWER_UP_LIMIT, "power-up in scan mode");
    scan_before_attempt = 1'b0;
    if (!scan_codes_seen) begin
      fail("no lane code passed the clamps before the first attempt in scan mode");
    end
    wait_valid(1500, "lock in scan mode");
    wait_rx(100);
    scan_watch = 1'b0;
    scan_mode = 1'b0;
    wait_rx(100);
  endtask

  task automatic test_power_header();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] data [16];
    int failures_before;
    int predicted_before;
    far_header = 32'h3C5A_96E1;

    // without pause: attempts fail until software writes the header
    release_resets();
    wait_attempt(POWER_UP_LIMIT, "power-up");
    wait_train(1'b0, 1500, "first attempt");
    wait_train(1'b1, 100, "repeated attempt");
    if (ad_valid === 1'b1) begin
      fail("ad_valid high with the wrong header");
    end
    write_all_headers(far_header);
    wait_valid(3000, "lock once the header is written");
    wait_rx(200);

    // with pause: power cycle, rewrite during the pause, then resume
    write_checked(16'h0001, 32'h2, "power off with pause");
    wait (pwr_rx_on === 1'b0);
    wait_rx(20);
    write_checked(16'h0001, 32'h3, "power on with pause");
    wait (pwr_rx_good === 1'b1);
    wait_rx(200);
    read_registers(16'h0002, 1, status, data);
    if (data[0][3:0] != 4'd5 || !data[0][6]) begin
      fail($sformatf("STATUS %08h while paused, expected RELEASE and paused", data[0]));
    end
    failures_before = int'(data[0][15:8]);
    predicted_before = model.failed_attempts;
    if (ad_train === 1'b1) begin
      fail("attempt started while paused");
    end
    read_checked(lane_address(9, 2), value, "header after the power cycle");
    if (value != HEADER_RESET) begin
      fail($sformatf("HEADER %08h after the power cycle", value));
    end
    write_all_headers(far_header);
    if (ad_train === 1'b1) begin
      fail("attempt started while paused");
    end
    write_checked(16'h0001, 32'h203, "resume");
    wait_attempt(RESUME_LOCK_LIMIT, "attempt after resume");
    wait_valid(1500, "lock after resume");
    read_registers(16'h0002, 1, status, data);
    // A lane whose header match runs across a slip step may still fail an
    // attempt after resume; the model says how many did.
    if (int'(data[0][15:8]) != failures_before + model.failed_attempts - predicted_before) begin
      fail($sformatf("lock failures went from %0d to %0d after resume, %0d attempts expected to fail",
                     failures_before, data[0][15:8], model.failed_attempts - predicted_before));
    end
    wait_rx(200);

    power_aborts();
    rail_loss_reads();
    scan_mode_power_up();
  endtask

  // ATTEMPT STARTS
  // A rise of ad_train that comes exactly the retry gap after its fall
  // repeats a failed attempt and is no start.
  localparam int RETRY_GAP = 16;
  int start_at [$];
  int retries = 0;
  int train_fall_at = -1000;
  int train_rise_at = -1000;
  logic train_level = 1'b0;

  // The wake request of a power-up is no attempt: its rise is no start, and
  // the first attempt that follows its fall is no retry.
  always @(model.sampled) begin
    if (ad_train === 1'b1 && train_level !== 1'b1 && !(model.waking && model.wake_rise == model.k)) begin
      train_rise_at = rx_cycle;
      if (rx_cycle - train_fall_at == RETRY_GAP) begin
        retries++;
      end else begin
        start_at.push_back(rx_cycle);
      end
    end
    if (ad_train !== 1'b1 && train_level === 1'b1 && !(model.wake_gap && model.wake_fall == model.k)) begin
      train_fall_at = rx_cycle;
    end
    train_level <= ad_train;
  end

  // SKEW RANGE WATCH
  // The skews count from the window's opening to the delay load, 12 cycles
  // after it closes, with the attempt's lead and length as the model took
  // them at the rise.
  int skew_reported_at = -1;

  always @(posedge rx_clk) begin
    int earliest;
    int latest;
    int offset;
    longint span;
    offset = rx_cycle - train_rise_at;
    if (ad_train === 1'b1 && !skew_past_range && offset >= model.attempt_lead &&
        offset <= model.attempt_lead + model.attempt_length + 12 && skew_reported_at != train_rise_at) begin
      span = skew_span(-1, earliest, latest);
      if (span > SKEW_RANGE) begin
        fail($sformatf("bench: lane %0d lies %0.3f UI behind lane %0d in an attempt, past the skew range", latest,
                       real'(span) / real'(UNIT), earliest));
        skew_reported_at = train_rise_at;
      end
    end
  end

  task automatic wait_starts(int count, int limit, string what);
    int waited;
    waited = 0;
    while (start_at.size() < count && waited < limit) begin
      @(posedge rx_clk);
      waited++;
    end
    note_wait(waited, limit, what);
    if (start_at.size() < count) begin
      fail($sformatf("%s: %0d of %0d attempt starts within %0d cycles", what, start_at.size(), count, limit));
    end
  endtask

  // Periodic starts lie exactly one period apart, or a whole number of
  // periods where an expiry fell inside a retried attempt. A period above
  // 16 bits then takes over at the next start and holds the next one off.
  task automatic periodic_spacing();
    int period;
    int long_period;
    int spacing;
    int retries_before;
    period = 560 + random_below(200);
    long_period = 32'h0001_0000 + 16 + random_below(64);
    write_checked(16'h0003, period, "short period");
    write_checked(16'h0001, 32'h5, "periodic windows on");
    start_at.delete();
    retries_before = retries;
    wait_starts(3, 6 * period, "short period");
    for (int n = 1; n < start_at.size(); n++) begin
      spacing = start_at[n] - start_at[n - 1];
      if (spacing != period && (retries == retries_before || spacing % period != 0)) begin
        fail($sformatf("periodic attempts %0d cycles apart, period %0d", spacing, period));
      end
    end

    $display("BENCH: periodic starts at %p, period %0d, %0d retries", start_at, period, retries - retries_before);

    write_checked(16'h0003, long_period, "long period");
    start_at.delete();
    wait_starts(1, 2 * period, "start that loads the long period");
    wait_rx(1500);
    if (start_at.size() != 1) begin
      fail($sformatf("%0d attempt starts in the 1500 cycles after a start with a period of %0d", start_at.size() - 1,
                     long_period));
    end
    write_checked(16'h0001, 32'h1, "periodic windows off");
    write_checked(16'h0003, 32'h0, "no period");
  endtask

  task automatic test_window_edges();
    logic [31:0] status;
    logic [31:0] data [16];
    logic [31:0] value;
    int lead;
    start_and_lock();
    read_registers(lane_address(20, 3), 2, status, data);
    expect_done(status, "arrival");

    // periodic windows across traffic at the widest skew
    write_checked(16'h0003, 32'd700, "period");
    write_checked(16'h0001, 32'h5, "periodic windows on");
    for (int n = 0; n < 3; n++) begin
      wait_train(1'b1, 1400, "periodic attempt");
      wait_train(1'b0, 1000, "periodic attempt end");
    end
    write_checked(16'h0001, 32'h1, "periodic windows off");

    // no skew at all
    write_checked(16'h0001, 32'h101, "retrain for the narrow skew");
    wait_train(1'b1, 300, "retrain");
    set_skews(0);
    wait_valid(1500, "lock with no skew");
    write_checked(16'h0001, 32'h5, "periodic windows on");
    for (int n = 0; n < 2; n++) begin
      wait_train(1'b1, 1400, "periodic attempt");
      wait_train(1'b0, 1000, "periodic attempt end");
    end
    write_checked(16'h0001, 32'h1, "periodic windows off");
    wait_rx(100);

    // window opened in the middle of the arrivals: early lanes miss it
    write_checked(16'h0001, 32'h101, "retrain for the wide skew");
    wait_train(1'b1, 300, "retrain");
    set_skews(8);
    wait_valid(1500, "lock with the wide skew");
    lead = 128 + 14;
    write_checked(16'h0005, lead, "late window");
    write_checked(16'h0001, 32'h101, "retrain with a late window");
    wait_train(1'b1, 300, "late window attempt");
    wait_train(1'b0, 600, "late window attempt end");
    for (int lane = 0; lane < 9; lane++) begin
      read_registers(lane_address(lane, 3), 2, status, data);
    end
    wait_train(1'b1, 100, "repeat of the late window");
    wait_rx(lead + 20);
    write_checked(16'h0005, 32'h80, "lead back");
    wait_valid(1500, "lock with the lead back");
    wait_rx(300);

    periodic_spacing();
    wait_valid(1500, "lock after the periodic attempts");
    wait_rx(200);
  endtask

  // LANE REGISTER PATTERNS
  localparam logic [3:0] REVISION = 4'd4;
  localparam logic [31:0] CTRL_FIELDS = 32'h000F_7FFF;
  localparam logic [31:0] CHECK_OFF = CTRL_RESET & ~32'h2;
  localparam logic [31:0] LANE_OFF = CTRL_RESET & ~32'h1;
  localparam logic [31:0] FAST_INTEGRAL = (CTRL_RESET & ~32'h0007_0000) | 32'h0007_0000 | 32'h0008_0000;

  task automatic write_lane_registers(int lane, logic [31:0] ctrl, logic [31:0] seed_value, logic [31:0] header);
    logic [31:0] words [16];
    logic [31:0] status;
    words[0] = ctrl;
    words[1] = seed_value;
    words[2] = header;
    write_registers(lane_address(lane, 0), 3, words, status);
    expect_status(status, ST_DONE, 3, $sformatf("lane %0d CTRL, SEED and HEADER write", lane));
  endtask

  task automatic expect_lane_registers(int lane, logic [31:0] ctrl, logic [31:0] seed_value, logic [31:0] header);
    logic [31:0] status;
    logic [31:0] data [16];
    read_registers(lane_address(lane, 0), 3, status, data);
    expect_status(status, ST_DONE, 3, $sformatf("lane %0d CTRL, SEED and HEADER read", lane));
    if (data[0] != (ctrl & CTRL_FIELDS) || data[1] != {1'b0, seed_value[30:0]} || data[2] != header) begin
      fail($sformatf("lane %0d reads CTRL %08h SEED %08h HEADER %08h after writing %08h %08h %08h", lane, data[0],
                     data[1], data[2], ctrl, seed_value, header));
    end
  endtask

  task automatic write_lane_one(int lane, int register, logic [31:0] value, string what);
    write_checked(lane_address(lane, register), value, $sformatf("lane %0d %s", lane, what));
  endtask

  task automatic read_counters(int lane, string what, output logic [31:0] bits);
    logic [31:0] status;
    logic [31:0] data [16];
    read_registers(lane_address(lane, 5), 2, status, data);
    expect_status(status, ST_DONE, 2, $sformatf("lane %0d %s", lane, what));
    bits = data[0];
  endtask

  // STATUS, ARRIVAL and both counters, judged by the model.
  task automatic read_lane_state(int lane, string what, output logic [31:0] state);
    logic [31:0] status;
    logic [31:0] data [16];
    read_registers(lane_address(lane, 3), 4, status, data);
    expect_status(status, ST_DONE, 4, $sformatf("lane %0d %s", lane, what));
    state = data[0];
  endtask

  // A training header must match the far end's filler, header and payload
  // at exactly one bit offset, the true one.
  function automatic bit header_unique(logic [31:0] header, logic [30:0] seed_value);
    logic [16*8-1:0] words;
    logic [30:0] state;
    int match_total;
    state = seed_value;
    words = '0;
    for (int n = 0; n < 3; n++) begin
      words[16*n +: 16] = 16'hAAAA;
    end
    words[48 +: 32] = header;
    for (int n = 5; n < 8; n++) begin
      words[16*n +: 16] = prbs_word(state);
      state = prbs_advance(state);
    end
    match_total = 0;
    for (int bit_index = 0; bit_index + 32 <= 16 * 8; bit_index++) begin
      if (32'(words >> bit_index) == header) begin
        match_total++;
        if (bit_index != 48) begin
          return 1'b0;
        end
      end
    end
    return match_total == 1;
  endfunction

  // Several flipped bits in one far-end word, which the aligned stream keeps
  // as one word, so that one word error carries them all.
  task automatic inject_word_errors(int lane, longint word, int bits);
    int position;
    logic [15:0] used;
    used = '0;
    for (int n = 0; n < bits; n++) begin
      do begin
        position = random_below(16);
      end while (used[position]);
      used[position] = 1'b1;
      add_flip(lane, 16 * word + longint'(position));
    end
  endtask

  task automatic inject_lane_errors(int first_lane, int last_lane);
    longint word;
    word = stream_words + 24;
    for (int lane = first_lane; lane <= last_lane; lane++) begin
      inject_word_errors(lane, word + longint'(lane % 5), 2 + (lane % 5));
      inject_word_errors(lane, word + 30 + longint'(lane % 7), 1 + random_below(6));
    end
  endtask

  task automatic wait_rise(int limit, string what);
    wait_train(1'b0, limit, what);
    wait_train(1'b1, limit, what);
  endtask

  // Overridden lanes are checked here against the stream moved by the bits
  // that the overrides add, with the common offset that the model found.
  // Sampled at the falling edge, so the model's sample count is one behind.
  // A lane is judged only until it wraps, counted from its CTRL write.
  task automatic check_overrides(int lanes [$], int shift [$], int wraps [$], int cycles);
    int checked_words;
    longint position;
    logic [15:0] expected;
    logic [15:0] word;
    checked_words = 0;
    repeat (cycles) begin
      @(negedge rx_clk);
      if (ad_valid !== 1'b1 || !model.offset_known) begin
        continue;
      end
      position = 16 * (longint'(model.k) + 1 + WORD_OFFSET) + model.stream_offset;
      for (int n = 0; n < lanes.size(); n++) begin
        if (model.wrap_up_count[lanes[n]] + model.wrap_down_count[lanes[n]] != wraps[n]) begin
          continue;
        end
        word = lane_slice(ad_data, lanes[n]);
        expected = stream_bits(lanes[n], position + longint'(shift[n]))[15:0];
        checked_words++;
        if (word != expected) begin
          fail($sformatf("lane %0d with overrides: ad_data %04h, stream %04h %0d bits on", lanes[n], word, expected,
                         shift[n]));
        end
      end
    end
    for (int n = 0; n < lanes.size(); n++) begin
      if (model.wrap_up_count[lanes[n]] + model.wrap_down_count[lanes[n]] != wraps[n]) begin
        $display("BENCH: lane %0d wrapped under its overrides, data not judged after the wrap", lanes[n]);
      end
    end
    if (checked_words < cycles * lanes.size() / 2) begin
      fail($sformatf("only %0d overridden words judged", checked_words));
    end
  endtask

  // Loaded delays of the earliest and latest lanes, their arrivals, and the
  // target, so that a wrong target cannot pass as a common shift of the data.
  task automatic read_target(string what);
    logic [31:0] status;
    logic [31:0] data [16];
    for (int lane = 0; lane < 2; lane++) begin
      read_registers(lane_address(lane, 3), 2, status, data);
      expect_status(status, ST_DONE, 2, $sformatf("lane %0d STATUS and ARRIVAL after the %s", lane, what));
    end
    read_checked(16'h0008, data[0], $sformatf("DESKEW after the %s", what));
  endtask

  // The fields that CTRL may take on every lane while the lane keeps
  // working: integral path on with a small gain, override values unused.
  function automatic logic [31:0] working_ctrl();
    logic [31:0] value;
    value = CTRL_RESET & ~32'h0007_0FF0;
    value |= 32'(next_random()) & 32'h0000_0FF0;
    value |= 32'(random_below(4)) << 16;
    return value | 32'h0008_0000;
  endfunction

  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] data [16];
    logic [31:0] words [16];
    logic [31:0] header_b;
    logic [31:0] status_code;
    logic [31:0] status_before;
    logic [31:0] status_after;

    // Headers with one half equal to the filler, so that a checker that
    // compared only the other half would arm early.
    far_seed = 31'h2E5A_C3D1;
    far_header = 32'h3C5A_AAAA;
    header_b = 32'hAAAA_96E1;
    if (!header_unique(far_header, far_seed) || !header_unique(header_b, far_seed)) begin
      fail("a training header of this test also matches the filler or the payload");
    end

    // reset values, then the run's own values, on every lane before the
    // first attempt
    set_latest_lane(1);
    release_resets();
    write_checked(16'h0001, 32'h3, "pause");
    wait (pwr_rx_good === 1'b1);
    wait_rx(150);

    // revision and lanes a tile, writes to STATUS and TILES, and no found
    // flags before the first window
    read_checked(16'h0002, status_before, "STATUS while paused");
    if (status_before[31:28] != REVISION) begin
      fail($sformatf("STATUS %08h, revision expected %0d", status_before, REVISION));
    end
    write_checked(16'h0002, 32'hFFFF_FFFF, "STATUS write of ones");
    write_checked(16'h0002, 32'h0000_0000, "STATUS write of zeros");
    read_checked(16'h0002, status_after, "STATUS after the writes");
    if (status_after != status_before) begin
      fail($sformatf("STATUS %08h after writes to it, %08h before", status_after, status_before));
    end
    read_checked(16'h0009, status_before, "TILES while paused");
    if (status_before[31:24] != 8'(LANES_PER_TILE)) begin
      fail($sformatf("TILES %08h, %0d lanes a tile expected", status_before, LANES_PER_TILE));
    end
    write_checked(16'h0009, 32'hFFFF_FFFF, "TILES write of ones");
    write_checked(16'h0009, 32'h0000_0000, "TILES write of zeros");
    read_checked(16'h0009, status_after, "TILES after the writes");
    if (status_after != status_before) begin
      fail($sformatf("TILES %08h after writes to it, %08h before", status_after, status_before));
    end
    expect_found(8'h00, 8'hFF, "the pause after the rx reset");
    $display("BENCH: reset values, then seed %08h and header %08h on every lane", far_seed, far_header);
    for (int lane = 0; lane < N_LANES; lane++) begin
      read_registers(lane_address(lane, 0), 4, status, data);
      expect_status(status, ST_DONE, 4, $sformatf("lane %0d reset values", lane));

      // The lane has run since its reset, so STATUS shows the code and swap
      // flag that the model holds for it. The rest is still at reset.
      if (model.status_code[lane] < 0 || model.status_swap[lane] == 2) begin
        fail($sformatf("lane %0d: the model does not know the code and swap flag after power-up", lane));
      end
      status_code = {24'h0, model.status_swap[lane] == 1, 7'(model.status_code[lane])};
      if (data[0] != CTRL_RESET || data[1] != {1'b0, SEED_RESET[30:0]} || data[2] != HEADER_RESET ||
          data[3] != status_code) begin
        fail($sformatf("lane %0d resets to CTRL %08h SEED %08h HEADER %08h STATUS %08h, STATUS expected %08h", lane,
                       data[0], data[1], data[2], data[3], status_code));
      end
      write_lane_registers(lane, working_ctrl(), {random_below(2) == 1, far_seed}, far_header);
    end
    write_checked(16'h0001, 32'h201, "resume");
    wait_valid(RESUME_LOCK_LIMIT, "lock with the first header");
    wait_rx(200);
    read_target("first header");
    payload_inverted(1'b1);

    // multi-bit errors on every lane, counted exactly, and the integrals
    $display("BENCH: injected errors on every lane");
    inject_lane_errors(0, N_LANES - 1);
    wait_rx(250);
    for (int lane = 0; lane < N_LANES; lane++) begin
      read_registers(lane_address(lane, 5), 3, status, data);
      expect_status(status, ST_DONE, 3, $sformatf("lane %0d counters and integral", lane));
    end

    // Writes to the read-only registers change nothing. The second header
    // then goes to every lane, and a retrain uses every lane's seed,
    // header and control again.
    $display("BENCH: read-only writes, then header %08h on every lane", header_b);
    for (int lane = 0; lane < N_LANES; lane++) begin
      words[0] = 32'h5A5A_0F0F ^ 32'(lane);
      words[1] = 32'hFFFF_FFFF;
      write_registers(lane_address(lane, 3), 2, words, status);
      expect_status(status, ST_DONE, 2, $sformatf("lane %0d STATUS and ARRIVAL write", lane));
      write_lane_one(lane, 7, 32'hA5A5_A5A5, "INTEGRAL write");
      write_lane_one(lane, 2, header_b, "HEADER");
    end
    far_header = header_b;
    write_checked(16'h0005, 32'h7E, "a shorter lead, for later arrivals");
    payload_inverted(1'b0);
    write_checked(16'h0001, 32'h101, "retrain with the second header");
    wait_train(1'b1, 300, "retrain with the second header");
    set_latest_lane(LANES_PER_TILE + 2);
    wait_valid(2500, "lock with the second header");
    wait_rx(200);
    read_target("second header");
    payload_inverted(1'b1);
    errored_from = rx_cycle;

    // Every word stays errored until the high half of every WORD_ERRORS
    // counter has counted up.
    $display("BENCH: inverted payload until every lane has counted %0d errored words", ERRORED_WORDS);
    read_registers(lane_address(37, 0), 3, status, data);
    expect_done(status, "lane 37 registers before the mgmt resets");
    mgmt_reset_sweeps(data[0], data[1], data[2], 32'h7E);
    for (int lane = 0; lane < N_LANES; lane++) begin
      while (model.word_errors[lane] < ERRORED_WORDS && rx_cycle < errored_from + ERRORED_WORDS + ERRORED_MARGIN) begin
        wait_rx(1000);
      end
    end
    inject_lane_errors(0, N_LANES - 1);
    wait_rx(250);
    for (int lane = 0; lane < N_LANES; lane++) begin
      read_registers(lane_address(lane, 5), 2, status, data);
      expect_status(status, ST_DONE, 2, $sformatf("lane %0d counters after the second header", lane));
      if (data[0] <= 32'h0000_FFFF || data[1] <= 32'h0000_FFFF) begin
        fail($sformatf("lane %0d BIT_ERRORS %0d and WORD_ERRORS %0d, the errored words should carry both past 65535",
                       lane, data[0], data[1]));
      end
    end
    wait_rx(100);
  endtask

  // Every lane's payload from the next words on is sent inverted, or no
  // longer inverted, so that the checkers count every word as errored.
  localparam int ERRORED_WORDS = 65536 + 1000;
  localparam int ERRORED_MARGIN = 1000;
  int errored_from = 0;
  localparam longint INVERTED_FOREVER = 64'h0100_0000_0000;

  task automatic payload_inverted(bit on);
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (on) begin
        set_inverted_run(lane, 16 * (stream_words + 2), INVERTED_FOREVER);
      end else begin
        set_inverted_run(lane, invert_from[lane], 16 * (stream_words + 2));
      end
    end
  endtask

  // INJECTED ERRORS
  // Lanes of the first tile, armed on a correct stream. Lanes 2 to 9 drop
  // check_en in the write that injects, so that the injected word stays in
  // the compare stages while the compare clock is stopped. The even lanes'
  // clock starts again with check_en and the odd lanes' with the next
  // attempt. Neither may count the word, since the checker is disarmed by
  // then.
  localparam logic [31:0] INJECT = 32'h0010_0000;
  localparam int COUNT_SETTLE = 100;
  localparam int BIT0_WORDS = 160;
  logic [31:0] bits_before [LANES_PER_TILE];
  logic [31:0] words_before [LANES_PER_TILE];

  task automatic read_error_counts(int lane, string what, output logic [31:0] bits, output logic [31:0] words);
    logic [31:0] status;
    logic [31:0] data [16];
    read_registers(lane_address(lane, 5), 2, status, data);
    expect_status(status, ST_DONE, 2, $sformatf("lane %0d %s", lane, what));
    bits = data[0];
    words = data[1];
  endtask

  task automatic expect_error_counts(int lane, logic [31:0] bits, logic [31:0] words, string what);
    logic [31:0] read_bits;
    logic [31:0] read_words;
    read_error_counts(lane, what, read_bits, read_words);
    if (read_bits != bits || read_words != words) begin
      fail($sformatf("lane %0d %s: BIT_ERRORS %0d and WORD_ERRORS %0d, expected %0d and %0d", lane, what,
                     read_bits, read_words, bits, words));
    end
  endtask

  task automatic expect_ctrl(int lane, logic [31:0] ctrl, string what);
    logic [31:0] value;
    read_checked(lane_address(lane, 0), value, $sformatf("lane %0d %s", lane, what));
    if (value != ctrl) begin
      fail($sformatf("lane %0d %s: CTRL reads %08h, expected %08h", lane, what, value, ctrl));
    end
  endtask

  // Bit 0 of each of the lane's next output words sent wrong, and no other.
  task automatic bit0_errors(int lane, int words);
    longint first;
    longint offset;
    offset = ((model.stream_offset % 16) + 16) % 16;
    first = stream_words + 2;
    for (longint word = first; word < first + longint'(words); word++) begin
      add_flip(lane, 16 * word + offset);
    end
  endtask

  task automatic inject_checks();
    $display("BENCH: injected errors on the first tile");
    for (int lane = 0; lane < LANES_PER_TILE; lane++) begin
      read_error_counts(lane, "counters before the injected errors", bits_before[lane], words_before[lane]);
    end

    // a correct word counts one bit and one word; bit 20 is not stored
    write_lane_one(0, 0, CTRL_RESET | INJECT, "CTRL with an injected error");
    expect_ctrl(0, CTRL_RESET, "CTRL after an injected error");
    wait_rx(COUNT_SETTLE);
    expect_error_counts(0, bits_before[0] + 1, words_before[0] + 1, "counters after an error on a correct word");

    // a word whose only error is bit 0 then compares as correct
    bit0_errors(1, BIT0_WORDS);
    wait_rx(60);
    write_lane_one(1, 0, CTRL_RESET | INJECT, "CTRL with an injected error");
    wait_rx(BIT0_WORDS + COUNT_SETTLE);
    expect_error_counts(1, bits_before[1] + BIT0_WORDS - 1, words_before[1] + BIT0_WORDS - 1,
                        "counters after an error on words with bit 0 wrong");

    // check_en falling in the same write, then a write with check_en low
    for (int lane = 2; lane < LANES_PER_TILE; lane += 2) begin
      write_lane_one(lane, 0, CHECK_OFF | INJECT, "CTRL with check_en falling and an injected error");
      write_lane_one(lane, 0, CHECK_OFF | INJECT, "CTRL with check_en low and an injected error");
      expect_ctrl(lane, CHECK_OFF, "CTRL after injected errors with check_en low");
      write_lane_one(lane, 0, CTRL_RESET, "CTRL with check_en back");
    end
    wait_rx(COUNT_SETTLE);
    for (int lane = 2; lane < LANES_PER_TILE; lane += 2) begin
      expect_error_counts(lane, bits_before[lane], words_before[lane], "counters after an error injected as check_en fell");
    end
  endtask

  task automatic inject_before_attempts();
    for (int lane = 3; lane < LANES_PER_TILE; lane += 2) begin
      read_error_counts(lane, "counters before an injected error", bits_before[lane], words_before[lane]);
      write_lane_one(lane, 0, CHECK_OFF | INJECT, "CTRL with check_en falling and an injected error");
    end
  endtask

  // The odd lanes' compare clock has run again in the attempts since.
  task automatic inject_after_attempts();
    for (int lane = 3; lane < LANES_PER_TILE; lane += 2) begin
      expect_error_counts(lane, bits_before[lane], words_before[lane],
                          "counters after an error injected as check_en fell and attempts since");
      write_lane_one(lane, 0, CTRL_RESET, "CTRL with check_en back");
    end
  endtask

  // CHECK_EN LOW THROUGH THE HEADER
  // One lane of every tile enters an attempt with check_en low. The attempt
  // arms its checker on the header all the same, and check_en rises again
  // before the attempt ends, so the checker stays armed. A long window and
  // tail leave room for the writes.
  localparam int ARM_LANE = LANES_PER_TILE - 5;
  localparam int ARM_WINDOW = 160;
  localparam int ARM_TAIL = 255;

  task automatic check_raised_in_attempt();
    logic [31:0] state;
    int lane;
    $display("BENCH: check_en low through the header and raised within the attempt");
    for (int t = 0; t < N_TILES; t++) begin
      write_lane_one(t * LANES_PER_TILE + ARM_LANE, 0, CHECK_OFF, "CTRL with check_en low for an attempt");
    end
    write_checked(16'h0004, ARM_WINDOW, "long window");
    write_checked(16'h0006, ARM_TAIL, "long tail");
    write_checked(16'h0001, 32'h101, "retrain with check_en low");
    wait_train(1'b1, 300, "retrain with check_en low");
    for (int t = 0; t < N_TILES; t++) begin
      lane = t * LANES_PER_TILE + ARM_LANE;
      while (!model.matched[lane] && ad_train === 1'b1) begin
        wait_rx(1);
      end
    end
    wait_rx(8);
    for (int t = 0; t < N_TILES; t++) begin
      write_lane_one(t * LANES_PER_TILE + ARM_LANE, 0, CTRL_RESET, "CTRL with check_en back within the attempt");
    end
    if (ad_train !== 1'b1) begin
      fail("check_en did not rise again within the attempt");
    end
    wait_valid(2500, "lock after the attempt with check_en low");
    for (int t = 0; t < N_TILES; t++) begin
      lane = t * LANES_PER_TILE + ARM_LANE;
      read_checked(lane_address(lane, 3), state, "STATUS after an attempt with check_en low at its header");
      if (!state[19]) begin
        fail($sformatf("lane %0d STATUS %08h, the checker armed in the attempt should stay armed", lane, state));
      end
    end
    write_checked(16'h0004, CHECKER_LENGTH, "window back");
    write_checked(16'h0006, 32'h10, "tail back");
  endtask

  // FOUND FLAGS OF THE LAST ATTEMPT
  // TILES reads timed from the rise of ad_train, so that the top takes the
  // register in a chosen phase. A one-word read on an idle bridge is taken
  // about READ_TAKEN cycles after its call, from one cycle sooner to four
  // later with the mgmt clock's phase. The bridge needs BRIDGE_QUIET cycles
  // after the last response to be idle, since its handshake returns to zero
  // first.
  localparam int READ_TAKEN = 12;
  localparam int BRIDGE_QUIET = 30;
  localparam int CHECKER_LEAD = 32'h7D;
  localparam int CHECKER_LENGTH = 32'h60;
  localparam int WINDOW_AT = CHECKER_LEAD;
  localparam int GATHER_AT = CHECKER_LEAD + CHECKER_LENGTH;
  localparam int CHECK_AT = GATHER_AT + 12;
  localparam int GAP_AT = CHECK_AT + 7;

  task automatic expect_found(logic [7:0] expected, logic [7:0] judged, string phase);
    logic [31:0] value;
    read_checked(16'h0009, value, $sformatf("TILES in %s", phase));
    if ((value[23:16] & judged) != (expected & judged)) begin
      fail($sformatf("TILES %08h in %s, found flags expected %02h (bits %02h)", value, phase, expected, judged));
    end
  endtask

  int packet_end = 0;

  task automatic expect_found_at(int rise, int offset, logic [7:0] expected, logic [7:0] judged, string phase);
    int at;
    at = rise + offset - READ_TAKEN;
    if (at < rx_cycle || at < packet_end + BRIDGE_QUIET) begin
      fail($sformatf("TILES read in %s cannot start in time", phase));
    end
    wait_rx(at - rx_cycle);
    expect_found(expected, judged, phase);
  endtask

  // FOUND FLAGS IN A LOOP OF FAILING ATTEMPTS
  // The first tile's lanes wait for a header that the far end never sends.
  // One lane of every other tile arrives nine or ten words before the latest
  // lane, so that those tiles find the header and fail the lock. Skews move
  // by whole words, so that the lanes keep their sampling phase. With a short
  // lead, window and filler the attempts repeat every FAIL_LOOP cycles, and
  // one read of TILES is aimed at each cycle of the loop in turn, FAIL_STEP
  // cycles apart, which FAIL_LOOP does not divide. The flags must show what
  // the last gather saw in every phase: 0 for the first tile, 1 for the
  // others.
  localparam int FAIL_LEAD = 16;
  localparam int FAIL_WINDOW = 48;
  localparam int FAIL_FILLER = 16;
  localparam int FAIL_GATHER_AT = FAIL_LEAD + FAIL_WINDOW;
  localparam int FAIL_LOOP = FAIL_GATHER_AT + 12 + 7 + 16;
  localparam int FAIL_STEP = 76;
  localparam int FAIL_LATE_LANE = 5 * LANES_PER_TILE + 1;
  localparam int FAIL_EARLY_LANE = 3;

  function automatic string loop_phase(int offset);
    if (offset < FAIL_LEAD) begin
      return "LEAD";
    end
    if (offset < FAIL_GATHER_AT) begin
      return "WINDOW";
    end
    if (offset < FAIL_GATHER_AT + 12) begin
      return "GATHER";
    end
    if (offset < FAIL_GATHER_AT + 19) begin
      return "CHECK";
    end
    return "GAP";
  endfunction

  task automatic failing_loop(logic [31:0] wrong_header);
    logic [31:0] state;
    longint late_skew;
    longint early_skew [N_TILES];
    int rise;
    int retries_before;
    int starts_before;
    int offset;
    int lane;
    int at;
    $display("BENCH: failing attempts, the first tile without its header and the others out of range");
    for (lane = 0; lane < LANES_PER_TILE; lane++) begin
      write_lane_one(lane, 2, wrong_header, "HEADER that the far end never sends");
    end
    write_checked(16'h0005, FAIL_LEAD, "short lead");
    write_checked(16'h0004, FAIL_WINDOW, "short window");
    filler_words = FAIL_FILLER;
    expect_found(8'hFF, 8'hFF, "IDLE before the failing attempts");
    write_checked(16'h0001, 32'h101, "retrain into the failing attempts");
    wait_train(1'b1, 300, "retrain into the failing attempts");
    wait_rx(1);
    rise = train_rise_at;
    skew_past_range = 1'b1;
    late_skew = lane_skew[FAIL_LATE_LANE];
    lane_skew[FAIL_LATE_LANE] = lane_skew[0] + longint'(16 * 10) * UNIT;
    for (int t = 1; t < N_TILES; t++) begin
      lane = t * LANES_PER_TILE + FAIL_EARLY_LANE;
      early_skew[t] = lane_skew[lane];
      lane_skew[lane] -= (lane_skew[lane] - lane_skew[0]) / (16 * UNIT) * (16 * UNIT);
    end

    // The first failing attempt shows the passing one before it up to the
    // end of its gather. The retrain write leaves room for one read only.
    expect_found_at(rise, FAIL_GATHER_AT + 8, 8'hFF, 8'hFF, "GATHER of the first failing attempt");

    // Without its header a lane is neither locked nor armed, also after the
    // delay load, where a lane that loaded would show its lock.
    for (lane = 0; lane < LANES_PER_TILE; lane++) begin
      at = rise + (lane + 2) * FAIL_LOOP + FAIL_GATHER_AT + 16 - READ_TAKEN;
      if (at < rx_cycle || at < packet_end + BRIDGE_QUIET) begin
        fail("STATUS read after the delay load cannot start in time");
      end
      wait_rx(at - rx_cycle);
      read_checked(lane_address(lane, 3), state, "STATUS after the delay load of a failing attempt");
      if (state[18] || state[19]) begin
        fail($sformatf("lane %0d STATUS %08h, without its header the lane is neither locked nor armed", lane, state));
      end
    end

    // one read aimed at every cycle of the loop
    wait_rise(2 * FAIL_LOOP, "repeated failing attempt");
    wait_rx(1);
    rise = train_rise_at + 2 * FAIL_LOOP;
    retries_before = retries;
    starts_before = start_at.size();
    for (int n = 0; n < FAIL_LOOP; n++) begin
      offset = (n * FAIL_STEP) % FAIL_LOOP;
      expect_found_at(rise + n * FAIL_STEP - offset, offset, 8'hFE, 8'hFF,
                      $sformatf("%s, cycle %0d of the loop", loop_phase(offset), offset));
    end
    if (start_at.size() != starts_before || retries - retries_before < FAIL_LOOP * FAIL_STEP / FAIL_LOOP - 1) begin
      fail($sformatf("%0d repeated attempts and %0d starts while TILES was read at every cycle of the loop",
                     retries - retries_before, start_at.size() - starts_before));
    end
    $display("BENCH: TILES read at each of the %0d cycles of the loop, over %0d repeated attempts", FAIL_LOOP,
             retries - retries_before);

    // headers and skews back, then a passing attempt
    for (int lane = 0; lane < LANES_PER_TILE; lane++) begin
      write_lane_one(lane, 2, far_header, "HEADER back");
    end
    wait_rise(2 * FAIL_LOOP, "failing attempt with the headers back");
    wait_rx(1);
    lane_skew[FAIL_LATE_LANE] = late_skew;
    for (int t = 1; t < N_TILES; t++) begin
      lane_skew[t * LANES_PER_TILE + FAIL_EARLY_LANE] = early_skew[t];
    end
    skew_past_range = 1'b0;

    // the passing attempt shows its own flags from the end of its gather
    expect_found_at(train_rise_at, FAIL_GATHER_AT + 14, 8'hFF, 8'hFF, "CHECK of the passing attempt");
    wait_valid(2500, "lock after the failing attempts");
    write_checked(16'h0005, CHECKER_LEAD, "lead back");
    write_checked(16'h0004, CHECKER_LENGTH, "window back");
    filler_words = FILLER_WORDS;
    expect_found(8'hFF, 8'hFF, "IDLE after a passing attempt");
  endtask

  // DELAY LOAD BELOW ZERO
  // Every lane takes one skew and LOW_LANE two words more, so that it
  // arrives two words after all others. It is disabled once it has found
  // its header and enabled again after the target is taken but before its
  // delay load, so that the target leaves it out and its load comes to -1.
  // The lane then stays unlocked and the attempt is repeated. The window is
  // lengthened to leave room for both writes. A write on an idle bridge is
  // taken about WRITE_TAKEN cycles after its call. The enable must act
  // after the target has taken the arrivals and no later than the load. Writes taken from 7 to 1 cycles before CHECK gave the load of -1
  // in a sweep of the aim (+low_enable_offset), one taken 9 before gave a
  // normal load, and the mgmt clock moved writes by -2 to +1 from their
  // aim, so three attempts aim at 4, 3 and 2 cycles before CHECK.
  localparam int LOW_LANE = 6 * LANES_PER_TILE + 7;
  localparam int LOW_LENGTH = 192;
  localparam int WRITE_TAKEN = 16;
  int low_enable_offset = -4;

  task automatic write_at(int rise, int offset, logic [15:0] address, logic [31:0] value, string what);
    int at;
    at = rise + offset - WRITE_TAKEN;
    if (at < rx_cycle || at < packet_end + BRIDGE_QUIET) begin
      fail($sformatf("%s cannot start in time", what));
    end
    wait_rx(at - rx_cycle);
    write_checked(address, value, what);
  endtask

  task automatic delay_load_below_zero();
    longint common;
    int rise;
    int retries_before;
    void'($value$plusargs("low_enable_offset=%d", low_enable_offset));
    $display("BENCH: delay load of -1 on lane %0d", LOW_LANE);
    write_checked(16'h0004, LOW_LENGTH, "long window");
    write_checked(16'h0001, 32'h101, "retrain with one skew and a late lane");
    wait_train(1'b1, 300, "retrain with one skew and a late lane");
    common = lane_skew[0];
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_skew[lane] = common;
      lane_drift[lane] = 0;
    end
    lane_skew[LOW_LANE] = common + 32 * UNIT;
    wait_valid(2500, "lock with one skew and a late lane");
    wait_rx(100);

    for (int aim = low_enable_offset; aim < low_enable_offset + 3; aim++) begin
      retries_before = retries;
      write_checked(16'h0001, 32'h101, "retrain for the load below zero");
      wait_train(1'b1, 300, "retrain for the load below zero");
      wait_rx(1);
      rise = train_rise_at;
      while (!model.matched[LOW_LANE] && rx_cycle < rise + CHECKER_LEAD + LOW_LENGTH) begin
        wait_rx(1);
      end
      wait_rx(BRIDGE_QUIET);
      write_checked(lane_address(LOW_LANE, 0), LANE_OFF, "late lane off after its header");
      write_at(rise, CHECKER_LEAD + LOW_LENGTH + 12 + aim, lane_address(LOW_LANE, 0), CTRL_RESET,
               "late lane on before its load");
      wait_valid(2500, "lock after the load below zero");
      if (retries == retries_before) begin
        fail($sformatf("the attempt locked with a delay load of -1 on lane %0d (aim %0d)", LOW_LANE, aim));
      end
    end
    write_checked(16'h0004, CHECKER_LENGTH, "window length back");
    wait_rx(100);
  endtask

  // Words of the zero run: the wait and one CTRL write for each lane of the
  // tile, at up to WRITE_CYCLES each, with margin.
  localparam int WRITE_CYCLES = 50;
  localparam int ZERO_RUN_WORDS = 100 + LANES_PER_TILE * WRITE_CYCLES;

  // STEPS UNDER A SLIP OVERRIDE
  // Two lanes of every tile drift under their overrides until each code has
  // stepped once, one down and one up. The aligner must neither step nor
  // carry then, so STATUS keeps the slip of the override's write. The drift
  // stays within what the proportional path follows, and the lanes keep the
  // skew they drifted to, so they start far enough inside the skew range to
  // take the longest drift.
  localparam int DRIFT_DOWN_LANE = LANES_PER_TILE - 4;
  localparam int DRIFT_UP_LANE = LANES_PER_TILE - 3;
  localparam longint OVERRIDE_DRIFT = 100;
  localparam int OVERRIDE_STEP_LIMIT = 3000;

  function automatic int drift_direction(int lane);
    if (lane % LANES_PER_TILE == DRIFT_DOWN_LANE) begin
      return -1;
    end
    return (lane % LANES_PER_TILE == DRIFT_UP_LANE) ? 1 : 0;
  endfunction

  function automatic int steps_made(int lane);
    return (drift_direction(lane) < 0) ? model.wrap_down_count[lane] : model.wrap_up_count[lane];
  endfunction

  task automatic steps_under_override(int lanes [$], int steps [$]);
    int waited;
    int stepped;
    waited = 0;
    stepped = 0;
    while (stepped < lanes.size() && waited < OVERRIDE_STEP_LIMIT) begin
      wait_rx(10);
      waited += 10;
      stepped = 0;
      foreach (lanes[n]) begin
        if (steps_made(lanes[n]) > steps[n]) begin
          stepped++;
        end
      end
    end
    note_wait(waited, OVERRIDE_STEP_LIMIT, "slip steps under the overrides");
    foreach (lanes[n]) begin
      lane_drift[lanes[n]] = 0;
      if (steps_made(lanes[n]) == steps[n]) begin
        fail($sformatf("lane %0d made no step %s under its slip override within %0d cycles", lanes[n],
                       (drift_direction(lanes[n]) < 0) ? "down" : "up", OVERRIDE_STEP_LIMIT));
      end
    end
    $display("BENCH: %0d of %0d drifting lanes stepped under their slip overrides within %0d cycles", stepped,
             lanes.size(), waited);
  endtask

  task automatic test_checker();
    localparam int TILE_LANES = LANES_PER_TILE;
    logic [31:0] ctrl [N_LANES];
    logic [31:0] seeds [N_LANES];
    logic [31:0] headers [N_LANES];
    logic [31:0] state;
    logic [31:0] value;
    int lanes [$];
    int shift [$];
    int wraps [$];
    int slip_override;
    int delay_override;
    int rise;
    int drift_lanes [$];
    int drift_slips [$];
    int drift_steps [$];

    // every field of the first tile's lanes both ways, written while paused
    set_latest_lane(5 * LANES_PER_TILE + 1);
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (drift_direction(lane) != 0) begin
        place_in_range(lane, OVERRIDE_DRIFT * OVERRIDE_STEP_LIMIT * longint'(drift_direction(lane)));
      end
    end
    release_resets();
    write_checked(16'h0001, 32'h3, "pause");
    wait (pwr_rx_good === 1'b1);
    wait_rx(150);
    $display("BENCH: lane register patterns");
    for (int lane = 0; lane < TILE_LANES; lane++) begin
      ctrl[lane] = 32'(next_random()) & CTRL_FIELDS;
      seeds[lane] = 32'(next_random());
      headers[lane] = 32'(next_random());
      write_lane_registers(lane, ctrl[lane], seeds[lane], headers[lane]);
      expect_lane_registers(lane, ctrl[lane], seeds[lane], headers[lane]);
      write_lane_registers(lane, ~ctrl[lane] & CTRL_FIELDS, ~seeds[lane], ~headers[lane]);
      expect_lane_registers(lane, ~ctrl[lane] & CTRL_FIELDS, ~seeds[lane], ~headers[lane]);
      write_lane_registers(lane, CTRL_RESET, SEED_RESET, HEADER_RESET);
    end
    write_checked(16'h0001, 32'h201, "resume");
    wait_valid(RESUME_LOCK_LIMIT, "first lock");
    wait_rx(200);

    // A slip override on every lane and a delay override on every other,
    // with check_en low, so that the checkers are disarmed and count
    // nothing. The data of each lane moves by the bits that its overrides add.
    $display("BENCH: slip and delay overrides with check_en low");
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (!model.checked[lane] || !model.loaded[lane] || model.delay_unknown[lane]) begin
        write_lane_one(lane, 0, CHECK_OFF, "CTRL with check_en low");
        continue;
      end
      slip_override = (model.slip[lane] + 1 + random_below(15)) % 16;
      delay_override = random_below(16);
      value = CHECK_OFF | (32'(slip_override) << 4) | (32'(delay_override) << 8) | 32'h4;
      if (lane % 2 == 0) begin
        value |= 32'h8;
      end
      if (drift_direction(lane) != 0) begin
        drift_lanes.push_back(lane);
        drift_slips.push_back(model.slip[lane]);
        drift_steps.push_back(steps_made(lane));
        write_lane_one(lane, 0, value, "CTRL with overrides");
        continue;
      end
      lanes.push_back(lane);
      shift.push_back((value[2] ? slip_override - model.slip[lane] : 0) -
                      (value[3] ? 16 * ((delay_override > MAX_DELAY ? MAX_DELAY : delay_override) - model.delay[lane]) : 0));
      wraps.push_back(model.wrap_up_count[lane] + model.wrap_down_count[lane]);
      write_lane_one(lane, 0, value, "CTRL with overrides");
    end
    if (lanes.size() < N_LANES / 2) begin
      fail($sformatf("only %0d lanes locked for the override check", lanes.size()));
    end
    wait_rx(20);
    foreach (drift_lanes[n]) begin
      lane_drift[drift_lanes[n]] = OVERRIDE_DRIFT * longint'(drift_direction(drift_lanes[n]));
    end
    inject_lane_errors(0, TILE_LANES - 1);
    check_overrides(lanes, shift, wraps, 200);
    steps_under_override(drift_lanes, drift_steps);
    for (int lane = 0; lane < N_LANES; lane++) begin
      read_checked(lane_address(lane, 3), state, "STATUS with check_en low");
      if (state[19]) begin
        fail($sformatf("lane %0d armed with check_en low", lane));
      end
      foreach (drift_lanes[n]) begin
        if (drift_lanes[n] == lane && int'(state[11:8]) != drift_slips[n]) begin
          fail($sformatf("lane %0d STATUS %08h, slip %0d moved from %0d under its slip override", lane, state,
                         state[11:8], drift_slips[n]));
        end
      end
      write_lane_one(lane, 0, CTRL_RESET, "CTRL back");
    end
    inject_lane_errors(0, TILE_LANES - 1);
    wait_rx(250);
    for (int lane = 0; lane < TILE_LANES; lane++) begin
      read_lane_state(lane, "counters with check_en back before an attempt", state);
    end
    write_checked(16'h0005, 32'h7D, "a shorter lead, for later arrivals");
    write_checked(16'h0001, 32'h101, "retrain after the overrides");
    wait_train(1'b1, 300, "retrain after the overrides");
    wait_valid(2500, "lock after the overrides");
    wait_rx(100);
    read_target("overrides");

    // lanes off and on again: the checker stays disarmed until an attempt
    $display("BENCH: lanes off and on");
    for (int lane = 0; lane < TILE_LANES; lane++) begin
      write_lane_one(lane, 0, LANE_OFF, "CTRL lane off");
    end
    for (int lane = 0; lane < TILE_LANES; lane++) begin
      read_checked(lane_address(lane, 3), state, "STATUS of a disabled lane");
    end
    for (int lane = 0; lane < TILE_LANES; lane++) begin
      write_lane_one(lane, 0, CTRL_RESET, "CTRL lane on");
    end
    for (int lane = 0; lane < TILE_LANES; lane++) begin
      read_checked(lane_address(lane, 3), state, "STATUS of a lane enabled again");
    end

    failing_loop(32'h6B0F_D2C4);
    wait_rx(100);
    inject_checks();
    inject_before_attempts();

    // A lane disabled through an attempt has no header, and enabling it
    // afterwards changes its tile's flag only at the next window. The
    // attempt also starts the odd lanes' compare clocks again.
    write_lane_one(LANES_PER_TILE + 1, 0, LANE_OFF, "CTRL lane off for an attempt");
    write_checked(16'h0001, 32'h101, "retrain for the found flags in TAIL");
    wait_train(1'b1, 300, "retrain for the found flags in TAIL");
    wait_rx(1);
    expect_found_at(train_rise_at, GAP_AT + 6, 8'hFF, 8'hFF, "TAIL");
    wait_valid(2500, "lock after the retrain for TAIL");
    write_lane_one(LANES_PER_TILE + 1, 0, CTRL_RESET, "CTRL lane on after an attempt");
    expect_found(8'hFF, 8'hFF, "IDLE after a lane without header was enabled");
    inject_after_attempts();
    check_raised_in_attempt();

    // power cycle with pause: 0 until the next window
    $display("BENCH: found flags over a power cycle");
    write_checked(16'h0001, 32'h2, "power off with pause");
    wait (pwr_rx_on === 1'b0);
    wait_rx(20);
    write_checked(16'h0001, 32'h3, "power on with pause");
    wait (pwr_rx_good === 1'b1);
    wait_rx(200);
    expect_found(8'h00, 8'hFF, "the pause after a power cycle");
    write_checked(16'h0001, 32'h203, "resume after the power cycle");
    wait_attempt(RESUME_LOCK_LIMIT, "attempt after the power cycle");
    wait_rx(1);
    expect_found_at(train_rise_at, 80, 8'h00, 8'hFF, "LEAD after the power cycle");
    wait_valid(2500, "lock after the power cycle");
    wait_rx(100);
    expect_found(8'hFF, 8'hFF, "IDLE after the power cycle");

    // integral path with the largest gain on the first tile; the lanes see
    // no transitions while the gain changes, so the integrals stay exact
    $display("BENCH: integral path with the largest gain");
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < TILE_LANES; lane++) begin
        set_zero_run(lane, 16 * (stream_words + 2), 16 * (stream_words + 2 + ZERO_RUN_WORDS));
      end
      wait_rx(40);
      for (int lane = 0; lane < TILE_LANES; lane++) begin
        write_lane_one(lane, 0, (round == 0) ? FAST_INTEGRAL : CTRL_RESET, "CTRL integral gain");
      end
      wait_rx(700);
      for (int lane = 0; lane < TILE_LANES; lane++) begin
        read_checked(lane_address(lane, 7), value, "INTEGRAL");
      end
    end
    write_checked(16'h0001, 32'h101, "retrain after the integral gain");
    wait_train(1'b1, 300, "retrain after the integral gain");
    wait_valid(3000, "lock after the integral gain");
    wait_rx(200);
    delay_load_below_zero();
  endtask

  // SKEWS WITHIN A SPAN
  // Lane 0 at a random skew, lane 1 reach unit intervals behind it and every
  // other lane in between, each at a random fraction.
  task automatic set_skews_within(int reach);
    longint base;
    base = (64'd16 + longint'(random_below(16))) * UNIT + longint'(random_below(65536));
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (lane == 0) begin
        lane_skew[lane] = base;
      end else if (lane == 1) begin
        lane_skew[lane] = base + longint'(reach) * UNIT;
      end else begin
        lane_skew[lane] = base + longint'(random_below(reach)) * UNIT + longint'(random_below(65536));
      end
      lane_drift[lane] = 0;
    end
  endtask

  // A skew moved by whole unit intervals from the lane's own, so that the
  // lane keeps its sampling phase and need not slew through an attempt.
  function automatic longint keep_phase(int lane, longint skew);
    return skew - skew % UNIT + lane_skew[lane] % UNIT;
  endfunction

  task automatic wait_valid_low();
    while (ad_valid === 1'b1) begin
      @(posedge rx_clk);
    end
  endtask

  // CARRY UP AT DELAY 0
  // The latest lane locks at delay 1 with its slip at 15 and then drifts
  // later, which its kp of 5 and its integral follow. Its first step up
  // carries to delay 0, and the carry of the step after slip 15 again would
  // take the delay below 0, so the delay holds. The lane raises its error as
  // that step's code leaves the code register, and ad_valid must fall
  // before the first word sampled at that code. The attempt that the error
  // starts rises with the capture of that word, which the model sees
  // HOLD_RISE_LAG samples after it takes the carry at the capture.
  localparam int HOLD_SKEW = 60;
  localparam int HOLD_LANE = 1;
  localparam logic [31:0] HOLD_CTRL = (CTRL_RESET & ~32'h0007_7000) | 32'h0005_5000 | 32'h0008_0000;
  localparam longint HOLD_DRIFT = 600;
  localparam int HOLD_LIMIT = 4500;
  localparam int HOLD_RISE_LAG = 1;

  // The lane's integral is known to the model only if its CTRL is written
  // before its votes start, so the run starts with a paused power-up.
  task automatic carry_hold();
    logic [31:0] state;
    int carries;
    int errors;
    int start;
    int rise;
    $display("BENCH: lane %0d drifts through a carry up to delay 0 and the next one", HOLD_LANE);
    set_skews_within(HOLD_SKEW);
    release_resets();
    write_checked(16'h0001, 32'h3, "pause");
    wait (pwr_rx_good === 1'b1);
    wait_rx(150);
    write_lane_one(HOLD_LANE, 0, HOLD_CTRL, "CTRL that follows a drift");
    write_checked(16'h0001, 32'h201, "resume");
    wait_valid(RESUME_LOCK_LIMIT, "first lock");
    write_checked(16'h0001, 32'h101, "retrain for the carry at delay 0");
    wait_train(1'b1, 300, "retrain for the carry at delay 0");
    wait_valid_low();
    lane_skew[HOLD_LANE] += longint'((31 - model.slip[HOLD_LANE]) % 16) * UNIT;
    wait_valid(1500, "lock before the carries at delay 0");
    $display("BENCH: lane %0d locked at delay %0d and slip %0d", HOLD_LANE, model.delay[HOLD_LANE],
             model.slip[HOLD_LANE]);

    // drift until the second carry
    carries = model.carry_count[HOLD_LANE];
    errors = model.lane_errors_seen;
    start = rx_cycle;
    while (model.carry_count[HOLD_LANE] < carries + 2 && rx_cycle - start < HOLD_LIMIT) begin
      @(posedge rx_clk);
      lane_drift[HOLD_LANE] = HOLD_DRIFT * longint'(min_int(rx_cycle - start, 200)) / 200;
    end
    note_wait(rx_cycle - start, HOLD_LIMIT, "two carries up of the drifting lane");
    if (model.carry_count[HOLD_LANE] < carries + 2 || model.lane_errors_seen != errors + 1 ||
        model.delay[HOLD_LANE] != 0) begin
      fail($sformatf("lane %0d made %0d carries and %0d lane errors in %0d cycles, delay %0d; two, one and 0 expected",
                     HOLD_LANE, model.carry_count[HOLD_LANE] - carries, model.lane_errors_seen - errors,
                     HOLD_LIMIT, model.delay[HOLD_LANE]));
    end
    wait_train(1'b1, 100, "attempt after the carry below delay 0");
    wait_rx(2);
    rise = model.rise_at;
    $display("BENCH: lane %0d error ahead at sample %0d, carry at %0d, ad_train rose at %0d", HOLD_LANE,
             model.error_ahead_at[HOLD_LANE], model.last_carry_up[HOLD_LANE], rise);
    if (!model.loose_timing && rise - model.last_carry_up[HOLD_LANE] != HOLD_RISE_LAG) begin
      fail($sformatf("ad_train rose at %0d for the carry below delay 0 at %0d, expected %0d after it", rise,
                     model.last_carry_up[HOLD_LANE], HOLD_RISE_LAG));
    end

    // the error and the held delay in the lead of that attempt
    read_checked(lane_address(HOLD_LANE, 3), state, "STATUS after the carry below delay 0");
    if (!state[17] || state[18] || state[15:12] != 4'd0) begin
      fail($sformatf("lane %0d STATUS %08h after the carry below delay 0, lane error at delay 0 expected", HOLD_LANE,
                     state));
    end
    for (int step = 1; step <= 300; step++) begin
      @(posedge rx_clk);
      lane_drift[HOLD_LANE] = HOLD_DRIFT * longint'(300 - step) / 300;
    end
    wait_valid(2500, "lock after the carry below delay 0");
    write_lane_one(HOLD_LANE, 0, CTRL_RESET, "CTRL back");
    wait_rx(100);
  endtask

  // ARRIVAL AT THE FIRST CYCLE OF THE WINDOW
  // Two lanes of every tile arrive earliest, within four bits of each
  // other, and the other lanes one to three words later. A first attempt
  // shows where the headers fall, and the far end's filler and every skew
  // then move them so that the earliest headers are compared in the first
  // cycle of a long window, at arrival 0 and offsets 0 to 3. From there the
  // early lanes' streams move earlier, which their kp of 6 follows, so that
  // a lane whose slip steps down from 0 before the target load carries to
  // an arrival of -1. It must load T + 1, read its arrival as 0 and keep
  // its words in line. A kp of 7 would make a lane whose code sits between
  // the swap bounds of 88 and 112 swing across both, step up and down
  // over and over, and drop header matches.
  localparam int EDGE_LEAD = 32;
  localparam int EDGE_WINDOW = 255;
  localparam int EDGE_TAIL = 4;
  localparam int EDGE_FILLER = 40;
  localparam longint EDGE_DRIFT = 320;
  localparam logic [31:0] EDGE_CTRL = (CTRL_RESET & ~32'h0000_7000) | 32'h0000_6000;
  localparam int EDGE_DATA = 400;

  function automatic bit edge_lane(int lane);
    return lane % LANES_PER_TILE == 2 || lane % LANES_PER_TILE == 3;
  endfunction

  // Bit of the window at which the lane's next header would start, from
  // its slip and delay now, so that steps since its lock count.
  function automatic int header_bit(int lane);
    return 16 * (model.deskew_target + model.arrival_offset - model.delay[lane]) + model.slip[lane];
  endfunction

  // Skew change that brings the lane's own code to 0, where its sampler
  // swap is set and 39 codes from either bound, so that the code's
  // dither makes no step while the headers are judged. The drift then
  // steps it down first after 40 codes.
  function automatic int code_zero_shift(int lane);
    int shift;
    shift = -(model.p_low[lane] & 32'hFFFF);
    return (shift < -32768) ? shift + 65536 : shift;
  endfunction

  task automatic write_attempt_times(int length, int lead, int tail, string what);
    logic [31:0] words [16];
    logic [31:0] status;
    words[0] = length;
    words[1] = lead;
    words[2] = tail;
    write_registers(16'h0004, 3, words, status);
    expect_status(status, ST_DONE, 3, what);
  endtask

  task automatic arrival_ends();
    logic [31:0] state;
    logic [31:0] status;
    logic [31:0] data [16];
    longint base;
    int earliest;
    int shift;
    int rise;
    int offset;
    int carried;
    int carried_lane;
    $display("BENCH: headers at the first cycle of the window, then carries down before the delay load");
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (edge_lane(lane)) begin
        write_lane_one(lane, 0, EDGE_CTRL, "CTRL with kp 6");
      end
    end
    write_attempt_times(EDGE_WINDOW, EDGE_LEAD, EDGE_TAIL, "long window, short lead and tail");
    filler_words = EDGE_FILLER;

    // where the headers fall
    base = (64'd16 + longint'(random_below(16))) * UNIT;
    write_checked(16'h0001, 32'h101, "retrain that finds the earliest headers");
    wait_train(1'b1, 300, "retrain that finds the earliest headers");
    wait_valid_low();
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (edge_lane(lane)) begin
        offset = (2 * (lane / LANES_PER_TILE) + lane % LANES_PER_TILE) % 4;
        lane_skew[lane] = keep_phase(lane, base + longint'(offset) * UNIT) + longint'(code_zero_shift(lane));
      end else begin
        lane_skew[lane] = keep_phase(lane, base + longint'(16 + random_below(32)) * UNIT);
      end
      lane_drift[lane] = 0;
    end
    wait_valid(1500, "lock that finds the earliest headers");
    read_registers(lane_address(0, 3), 2, status, data);
    expect_done(status, "lane 0 STATUS and ARRIVAL");
    earliest = header_bit(2);
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (edge_lane(lane) && header_bit(lane) < earliest) begin
        earliest = header_bit(lane);
      end
    end
    shift = earliest;
    filler_words = EDGE_FILLER - shift / 16;
    $display("BENCH: earliest header %0d bits into the window, filler %0d words and skews %0d bits less", earliest,
             filler_words, shift % 16);

    // headers at the first cycle, then the early lanes' drift to the load
    write_checked(16'h0001, 32'h101, "retrain with the headers at the first cycle");
    wait_train(1'b1, 300, "retrain with the headers at the first cycle");
    rise = train_rise_at;
    wait_valid_low();
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_skew[lane] -= longint'(shift % 16) * UNIT;
    end
    wait_rx(rise + EDGE_LEAD - rx_cycle);
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (edge_lane(lane)) begin
        lane_drift[lane] = -EDGE_DRIFT;
      end
    end
    wait_rx(rise + EDGE_LEAD + EDGE_WINDOW + 12 - rx_cycle);
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_drift[lane] = 0;
    end
    wait_valid(1500, "lock with carries down from arrival 0");
    carried = 0;
    carried_lane = -1;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (model.arrival[lane] + model.arrival_offset < 0) begin
        carried++;
        carried_lane = lane;
      end
    end
    $display("BENCH: %0d lanes carried down from arrival 0 before their delay load", carried);
    if (carried == 0) begin
      fail("no lane carried down from arrival 0 before its delay load");
    end
    wait_rx(EDGE_DATA);
    if (carried_lane >= 0) begin
      read_registers(lane_address(carried_lane, 3), 2, status, data);
      expect_done(status, "STATUS and ARRIVAL of a lane at arrival -1");
      if (data[1] != 0) begin
        fail($sformatf("lane %0d ARRIVAL %08h at an arrival of -1, 0 expected", carried_lane, data[1]));
      end
    end
    read_checked(16'h0008, state, "DESKEW after the carries down");
    write_attempt_times(32'h60, 32'h80, 32'h10, "window, lead and tail back");
    filler_words = FILLER_WORDS;
  endtask

  // LANE OFF THROUGH A WINDOW
  // The latest lane, 70 to 110 UI behind every other one, is switched off,
  // and an attempt passes without it, so the target falls. The lane is not
  // locked while off nor once switched on again, and ad_valid stays low from
  // its enable until the next attempt passes.
  localparam int OFF_SKEW = 30;
  localparam int OFF_LANE = 2 * LANES_PER_TILE + 5;
  localparam int OFF_WATCH = 300;

  task automatic lane_off_window();
    logic [31:0] state;
    logic [31:0] with_lane;
    logic [31:0] without_lane;
    logic [31:0] status;
    logic [31:0] data [16];
    logic [15:0] held;
    logic [15:0] first_word;
    logic [15:0] first_stream;
    longint position;
    int moved_at;
    int first_at;
    int high;
    $display("BENCH: lane %0d, the latest, off through an attempt and on again", OFF_LANE);
    write_checked(16'h0001, 32'h101, "retrain with one lane far behind");
    wait_train(1'b1, 300, "retrain with one lane far behind");
    wait_valid_low();
    for (int lane = 1; lane < N_LANES; lane++) begin
      lane_skew[lane] = keep_phase(lane, lane_skew[0] + longint'(random_below(OFF_SKEW)) * UNIT);
    end
    lane_skew[OFF_LANE] = keep_phase(OFF_LANE, lane_skew[0] + longint'(70 + random_below(41)) * UNIT);
    wait_valid(1500, "lock with one lane far behind");
    read_registers(lane_address(OFF_LANE, 3), 2, status, data);
    expect_done(status, "STATUS and ARRIVAL of the latest lane");
    read_checked(16'h0008, with_lane, "DESKEW with the latest lane");

    // the attempt without it
    write_lane_one(OFF_LANE, 0, LANE_OFF, "CTRL of the latest lane off");
    write_checked(16'h0001, 32'h101, "retrain without the latest lane");
    wait_train(1'b1, 300, "retrain without the latest lane");
    wait_valid(1500, "lock without the latest lane");
    read_checked(16'h0008, without_lane, "DESKEW without the latest lane");
    read_checked(lane_address(OFF_LANE, 3), state, "STATUS of the lane off");
    $display("BENCH: DESKEW %08h with lane %0d and %08h without it, its STATUS %08h while off", with_lane, OFF_LANE,
             without_lane, state);
    if (without_lane[7:0] >= with_lane[7:0]) begin
      fail($sformatf("DESKEW %08h without lane %0d, %08h with it: the target should fall", without_lane, OFF_LANE,
                     with_lane));
    end
    if (state[18]) begin
      fail($sformatf("lane %0d STATUS %08h off through an attempt, not locked expected", OFF_LANE, state));
    end

    // On again, the lane's words move as soon as its datapath runs, and none
    // of them may come with ad_valid high until an attempt passes. Sampled at
    // the falling edge, so the model's sample count is one behind.
    held = lane_slice(ad_data, OFF_LANE);
    moved_at = -1;
    first_at = -1;
    first_word = '0;
    first_stream = '0;
    high = 0;
    fork
      write_lane_one(OFF_LANE, 0, CTRL_RESET, "CTRL of the latest lane on");
      repeat (OFF_WATCH) begin
        @(negedge rx_clk);
        if (moved_at < 0 && lane_slice(ad_data, OFF_LANE) != held) begin
          moved_at = rx_cycle;
        end
        if (moved_at >= 0 && ad_valid === 1'b1) begin
          if (high == 0) begin
            first_at = rx_cycle;
            first_word = lane_slice(ad_data, OFF_LANE);
            position = 16 * (longint'(model.k) + 1 + WORD_OFFSET) + model.stream_offset;
            first_stream = stream_bits(OFF_LANE, position)[15:0];
          end
          high++;
        end
      end
    join
    read_checked(lane_address(OFF_LANE, 3), state, "STATUS of the lane on again");
    if (high != 0 || state[18]) begin
      fail($sformatf("lane %0d on again: its words move from rx cycle %0d, %0d of them with ad_valid high", OFF_LANE,
                     moved_at, high));
      fail($sformatf("lane %0d on again: first valid word at %0d, ad_data %04h, stream word %04h, STATUS %08h",
                     OFF_LANE, first_at, first_word, first_stream, state));
    end
    write_checked(16'h0001, 32'h101, "retrain with the lane on again");
    wait_train(1'b1, 300, "retrain with the lane on again");
    wait_valid(1500, "lock with the lane on again");
    wait_rx(200);
    read_checked(lane_address(OFF_LANE, 3), state, "STATUS of the lane after the attempt");
  endtask

  // FIRST ATTEMPT AFTER POWER-UP
  // Both resets for FIRST_RESET cycles, and the block powers up by itself
  // at the largest frequency error with little jitter, where a lane's
  // proportional path alone cannot follow the common phase. Here the far
  // end sends its payload from the time the tiles are on (first_attempt_idle
  // takes one that is idle until asked), and the ILO code must be within
  // LOOP_CODE_SPAN of its target when the first attempt's ad_train rises.
  // A retrain written in the wait starts nothing, which the model's time of
  // the first attempt shows. The last power-up takes the slowest gain shift in use,
  // the largest jitter and a shorter filler, and draws its skews and jitter
  // from a seed of its own: with that draw a lane of release 3.1, which
  // tried at once, locked one bit off under ad_valid.
  localparam longint FIRST_JITTER = 200;
  localparam int FIRST_SKEW = 100;
  localparam int FIRST_RESET = 80;
  localparam int FIRST_DATA = 600;
  localparam int FIRST_FILLER = 119;
  localparam int FIRST_DRAW = 19;

  task automatic both_resets_for(int cycles);
    fork
      rx_reset_pulse(cycles);
      begin
        #(0.05 + 0.5 * real'(random_below(100)) / 100.0);
        mgmt_rst_n = 1'b0;
        repeat (cycles) @(posedge rx_clk);
        #(0.1);
        mgmt_rst_n = 1'b1;
      end
    join
  endtask

  task automatic first_attempt_powerup(longint error, longint jitter, int gain, bit retrain_early, int draw,
                                       bit far_idle = 1'b0, bit rx_only = 1'b0);
    int centre;
    int code;
    int rise;
    string what;
    frequency_error = error;
    jitter_peak = jitter;
    centre = 128 + int'(error / ilo_step);
    what = $sformatf("first attempt at a frequency error of %0d", error);
    idle_payload = 1'b0;
    if (rx_only) begin
      rx_reset_pulse(FIRST_RESET);
    end else begin
      both_resets_for(FIRST_RESET);
    end
    if (gain >= 0) begin
      write_checked(16'h0007, gain, "ILO gain of the first attempt");
    end
    wait_tiles_on(POWER_UP_LIMIT, "tiles on before the first attempt");
    if (draw >= 0) begin
      pin_draw(draw);
    end
    idle_payload = !far_idle;
    if (retrain_early && !model.loose_timing) begin
      wait_rx(FIRST_ATTEMPT_WAIT / 4);
      write_checked(16'h0001, 32'h101, "retrain before the first attempt");
    end
    wait_attempt(POWER_UP_LIMIT, what);
    rise = rx_cycle;
    code = int'(fe_ilo_code);
    wait_valid(1500, $sformatf("lock in the %s", what));
    $display("BENCH: frequency error %0d, jitter %0d, gain shift %0d: ILO code %0d at the first attempt (target %0d)",
             error, jitter, (gain >= 0) ? gain : int'(ILO_GAIN_RESET), code, centre);
    $display("BENCH: lock %0d cycles after the first attempt's rise", rx_cycle - rise);
    if ((!model.loose_timing || far_idle) && (code < centre - LOOP_CODE_SPAN || code > centre + LOOP_CODE_SPAN)) begin
      fail($sformatf("ILO code %0d at the first attempt at a frequency error of %0d, expected within %0d of %0d", code,
                     error, LOOP_CODE_SPAN, centre));
    end
    wait_rx(FIRST_DATA);
    idle_payload = 1'b1;
  endtask

  // PINNED POWER-UP
  // The draw restarts once the tiles are on, with the lanes still at their
  // reset codes and the far end silent, and the jitter takes a draw of its
  // own, so that the power-up is the same in every run and after any
  // earlier test. The run's own draw is given back afterward.
  task automatic pin_draw(int draw);
    seed_random(draw);
    set_skews_within(FIRST_SKEW);
    jitter_state = next_random();
    jitter_pinned = 1'b1;
    fe_phase = phase_start;
    far_end.prbs_state = far_seed;
  endtask

  task automatic first_attempt_pinned(longint error);
    longint unsigned run_state;
    int draw;
    draw = FIRST_DRAW;
    void'($value$plusargs("first_draw=%d", draw));
    run_state = random_state;
    filler_words = FIRST_FILLER;
    $display("BENCH: power-up of draw %0d, filler %0d words", draw, FIRST_FILLER);
    first_attempt_powerup(error, LOOP_JITTER, 0, 1'b0, draw);
    jitter_pinned = 1'b0;
    filler_words = FILLER_WORDS;
    random_state = run_state;
  endtask

  task automatic first_attempt();
    longint pinned_error;
    $display("BENCH: first attempts after power-up at frequency errors of %0d and %0d", LOOP_FREQUENCY_ERROR,
             -LOOP_FREQUENCY_ERROR);
    pinned_error = LOOP_FREQUENCY_ERROR;
    void'($value$plusargs("first_error=%d", pinned_error));
    if (!$test$plusargs("first_pinned_only")) begin
      set_skews_within(FIRST_SKEW);
      first_attempt_powerup(LOOP_FREQUENCY_ERROR, FIRST_JITTER, -1, 1'b1, -1);
      first_attempt_powerup(-LOOP_FREQUENCY_ERROR, FIRST_JITTER, -1, 1'b0, -1);
    end
    first_attempt_pinned(pinned_error);
  endtask

  // FIRST ATTEMPT WITH A FAR END IDLE UNTIL ASKED
  // The power-ups of first_attempt, with a far end that holds its lines at a
  // constant level until the first rise of ad_train, as one that sends only
  // when asked does. The wake request asks it at the first edge in ON, so
  // the common loop settles in the wait all the same, the ILO code must be
  // within LOOP_CODE_SPAN of its target at the first attempt's rise, and
  // every valid word must be right. Each power-up draws its skews and
  // jitter from a seed of its own (IDLE_DRAWS); with these draws release
  // 3.2, which counted the wait from the entry to ON without asking the far
  // end, locked lanes one bit off under ad_valid.
  localparam int IDLE_CASES = 3;
  localparam longint IDLE_ERRORS [IDLE_CASES] = '{200, -200, 200};
  localparam longint IDLE_JITTERS [IDLE_CASES] = '{FIRST_JITTER, FIRST_JITTER, LOOP_JITTER};
  localparam int IDLE_GAINS [IDLE_CASES] = '{-1, -1, 0};
  localparam int IDLE_DRAWS [IDLE_CASES] = '{1, 2, 3};

  task automatic first_attempt_idle();
    longint unsigned run_state;
    int first;
    int last;
    int draw;
    first = 0;
    last = IDLE_CASES - 1;
    if ($value$plusargs("idle_case=%d", first)) begin
      last = first;
    end
    run_state = random_state;
    for (int n = first; n <= last; n++) begin
      longint error;
      longint jitter;
      int gain;
      draw = IDLE_DRAWS[n];
      error = IDLE_ERRORS[n];
      jitter = IDLE_JITTERS[n];
      gain = IDLE_GAINS[n];
      void'($value$plusargs("idle_draw=%d", draw));
      void'($value$plusargs("idle_error=%d", error));
      void'($value$plusargs("idle_jitter=%d", jitter));
      void'($value$plusargs("idle_gain=%d", gain));
      $display("BENCH: power-up with the far end idle until asked, draw %0d", draw);
      first_attempt_powerup(error, jitter, gain, 1'b0, draw, 1'b1);
      jitter_pinned = 1'b0;
      $display("BENCH: power-up after an rx reset with the far end idle until asked");
      first_attempt_powerup(error, jitter, gain, 1'b0, -1, 1'b1, 1'b1);
    end
    random_state = run_state;
  endtask

  task automatic test_arrival_ends();
    start_and_lock();
    arrival_ends();
  endtask

  task automatic test_lane_off_window();
    start_and_lock();
    lane_off_window();
  endtask

  // The five in one run.
  task automatic test_repairs();
    carry_hold();
    arrival_ends();
    lane_off_window();
    first_attempt();
    first_attempt_idle();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "rx_reset": test_rx_reset();
      "mgmt_reset": test_mgmt_reset();
      "both_resets": test_both_resets();
      "mgmt_packets": test_mgmt_packets();
      "lane_toggle": test_lane_toggle();
      "wraps": test_wraps();
      "skew9": test_skew9();
      "power_header": test_power_header();
      "window_edges": test_window_edges();
      "registers": test_registers();
      "checker": test_checker();
      "loop": test_loop();
      "first_attempt": first_attempt();
      "first_attempt_idle": first_attempt_idle();
      "carry_hold": carry_hold();
      "arrival_ends": test_arrival_ends();
      "lane_off_window": test_lane_off_window();
      "repairs": test_repairs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // TRACE
  bit trace_on = 1'b0;
  logic trace_train = 1'b0;

  always @(posedge rx_clk) begin
    if (trace_on && ad_train !== trace_train) begin
      $display("TRACE %0d ad_train %0d ad_valid %0d", rx_cycle, ad_train, ad_valid);
    end
    trace_train <= ad_train;
    if (trace_on && rx_cycle % 100 == 0) begin
      $display("TRACE %0d ilo %0d phase %0d codes %0d %0d %0d", rx_cycle, fe_ilo_code, fe_phase, fe_pi_code[6:0],
               fe_pi_code[7*(N_LANES/2) +: 7], fe_pi_code[7*(N_LANES-1) +: 7]);
    end
  end

  // WATCHDOG
  // One and a half times the most rx cycles that each run took over seeds 1
  // to 5 with 128 lanes, rounded up to a thousand.
  int watchdog_cycles = 60000;

  function automatic int watchdog_for(string name);
    case (name)
      "workload": return 12000;
      "rx_reset": return 26000;
      "both_resets": return 7000;
      "mgmt_packets": return 13000;
      "lane_toggle": return 20000;
      "wraps": return 70000;
      "skew9": return 22000;
      "power_header": return 37000;
      "window_edges": return 21000;
      "registers": return 182000;
      "checker": return 103000;
      "first_attempt": return 10000;
      "first_attempt_idle": return 20000;
      "carry_hold": return 7000;
      "arrival_ends": return 7000;
      "lane_off_window": return 6000;
      "repairs": return 43000;
      default: return 60000;
    endcase
  endfunction

  initial begin
    wait (rx_cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d rx cycles", test_name, watchdog_cycles));
    finish_run();
  end

  task automatic finish_run();
    $display("MODEL: %0d checks, %0d attempts (%0d failed), %0d packets, %0d rx cycles", check_count,
             model.attempts, model.failed_attempts, model.packets_done, rx_cycle);
    $display("BENCH: nearest wait %0d of %0d cycles (%s), run %0d of %0d watchdog cycles", nearest_waited,
             nearest_limit, nearest_what, rx_cycle, watchdog_cycles);
    if (error_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed_random(seed);
    watchdog_cycles = watchdog_for(test_name);
    trace_on = $test$plusargs("trace");
    set_skews(8);
    run_test();
    wait_rx(20);
    finish_run();
  end

endmodule
