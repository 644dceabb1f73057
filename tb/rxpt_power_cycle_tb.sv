`timescale 1ns/1ps

module rxpt_power_cycle_tb;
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

  // RUN LENGTHS
  localparam int CYCLE_LIMIT = 20000;       // the whole run, in rx_clk cycles
  localparam int DATA_WORDS = 1500;         // payload words checked on each side of the power cycle
  localparam int OFF_CYCLES = 300;          // rail down before power_on is set again
  localparam int MIN_RX_RESET = 64;
  localparam int MIN_MGMT_RESET = 16;
  localparam int SKEW_WORDS = 8;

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
  logic mg_rsp_ready = 1'b1;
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

  // RUN STATE
  int rx_cycle = 0;
  string phase = "reset";
  int failures = 0;
  int other_failures = 0;

  always @(posedge rx_clk) begin
    rx_cycle <= rx_cycle + 1;
  end

  function automatic void report_failure(string message);
    failures++;
    other_failures++;
    if (other_failures <= 20) begin
      $display("FAIL cycle %0d (%s): %s", rx_cycle, phase, message);
    end
  endfunction

  // REGULATOR
  // VDD_RX is good RAIL_RISE cycles after the request and drops RAIL_FALL
  // cycles after it is withdrawn.
  localparam int RAIL_RISE = 24;
  localparam int RAIL_FALL = 6;
  int on_cycles = 0;
  int off_cycles = 0;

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
    if (on_cycles >= RAIL_RISE) begin
      pwr_rx_good <= 1'b1;
    end else if (off_cycles >= RAIL_FALL) begin
      pwr_rx_good <= 1'b0;
    end
  end

  // SIGNAL LISTS
  // The include is generated from the design's scopes. Its rail_down and
  // rail_up force and release every variable of the eight tiles, and
  // check_top_known tests every signal of the always-on top outside the tile
  // side of the clamps.
  int unknown_hits = 0;

  function automatic void note_unknown(string name);
    unknown_hits++;
    failures++;
    if (unknown_hits <= 20) begin
      $display("FAIL cycle %0d (%s): %s is unknown", rx_cycle, phase, name);
    end
  endfunction

  `include "rxpt_power_cycle_nets.svh"

  // STEP DOWNS
  // A sampler swap that falls with the lane code at 64 or more moves the
  // sampling point one unit interval later. One stream bit is then never
  // sampled, and the lane puts a copy of the next bit in its place, which is
  // not counted as an error. Such a fall raises the front end's code by about
  // 64 from below 64 in one cycle, and the first word sampled at the new code
  // is captured three edges after the code register changes. A swap rise near
  // code 0 looks the same but loses no bit, so the bit noted for it is never
  // wrong.
  logic [CODE_W-1:0] code_last [N_LANES];
  int step_capture [N_LANES];
  longint unsampled [N_LANES][$];
  int code_rises = 0;
  int step_down_bits = 0;
  int step_down_bits_lane [N_LANES];

  always @(negedge rx_clk) begin
    logic [CODE_W-1:0] code;
    longint first_bit;
    for (int lane = 0; lane < N_LANES; lane++) begin
      code = fe_pi_code[lane*CODE_W +: CODE_W];
      if (step_capture[lane] != 0 && fe_cycle + 1 == step_capture[lane]) begin
        first_bit = capture_first_bit[lane][int'(longint'(step_capture[lane]) % CAPTURE_RING)];
        unsampled[lane].push_back(first_bit - 1);
        if (unsampled[lane].size() > 8) begin
          void'(unsampled[lane].pop_front());
        end
        step_capture[lane] = 0;
        code_rises++;
      end
      if (!$isunknown(code) && !$isunknown(code_last[lane]) && code_last[lane] < 64 && code >= 64
          && code - code_last[lane] >= 56 && code - code_last[lane] <= 72) begin
        step_capture[lane] = fe_cycle + 3;
      end
      code_last[lane] = code;
    end
  end

  // The one wrong bit of a word that the lane never sampled, carrying a copy
  // of the bit after it.
  function automatic bit step_down_bit(int lane, logic [15:0] word, longint index);
    logic [15:0] difference;
    longint position;
    logic [31:0] next_bits;
    difference = word ^ stream_word(index);
    if ($countones(difference) != 1) begin
      return 1'b0;
    end
    position = 16 * index + longint'($clog2(difference));
    for (int n = 0; n < unsampled[lane].size(); n++) begin
      if (unsampled[lane][n] == position) begin
        next_bits = stream_bits(lane, position + 1);
        return word[int'(position - 16 * index)] == next_bits[0];
      end
    end
    return 1'b0;
  endfunction

  // SWITCHED RAIL
  // While the rail is down every tile variable, the output ports included,
  // is held at X. Released variables keep X until the tile reset or fresh
  // samples overwrite them, as the flops of a tile do after power-up.
  int rail_drops = 0;
  int rail_rises = 0;
  int rail_down_cycle = 0;
  int rail_up_cycle = 0;

  initial begin
    rail_down();
    forever begin
      wait (pwr_rx_good === 1'b1);
      rail_up();
      foreach (step_down_bits_lane[lane]) begin
        step_down_bits_lane[lane] = 0;
      end
      rail_rises++;
      rail_up_cycle = rx_cycle;
      wait (pwr_rx_good !== 1'b1);
      rail_down();
      rail_drops++;
      rail_down_cycle = rx_cycle;
    end
  end

  // UNKNOWN CHECK
  // Every rx cycle from the end of reset, at the falling edge, when both
  // clock domains are settled.
  bit unknown_check_on = 1'b0;
  int unknown_samples = 0;
  int unknown_samples_rail_off = 0;

  always @(negedge rx_clk) begin
    if (unknown_check_on) begin
      check_top_known();
      unknown_samples++;
      if (pwr_rx_good !== 1'b1) begin
        unknown_samples_rail_off++;
      end
    end
  end

  // PAYLOAD CHECK
  // Lane 0 finds the place in the far end's payload: at the first valid
  // cycle of a run every matching stream word is a candidate, and each word
  // after that keeps only the candidates that it continues. Once one is left,
  // every lane is compared with the stream word there, and the place moves on
  // one word a cycle whatever the lanes carry.
  longint candidates [$];
  bit tracking = 1'b0;
  int words_checked = 0;
  int data_errors = 0;
  int data_errors_after = 0;
  int error_bits = 0;
  int lane_errors [N_LANES];
  int first_error_after_cycle = 0;
  int first_error_after_lane = -1;
  bit power_cycled = 1'b0;

  function automatic logic [15:0] stream_word(longint index);
    return stream_ring[int'(index & longint'(RING_WORDS - 1))];
  endfunction

  function automatic void data_error(int lane, logic [15:0] word, logic [15:0] expected);
    data_errors++;
    lane_errors[lane]++;
    error_bits += $countones(word ^ expected);
    if (power_cycled) begin
      data_errors_after++;
      if (first_error_after_lane < 0) begin
        first_error_after_cycle = rx_cycle;
        first_error_after_lane = lane;
        $display("FAIL cycle %0d (%s): lane %0d word %04h, stream word %04h, the first after the power cycle", rx_cycle,
                 phase, lane, word, expected);
      end
    end
    failures++;
    if (data_errors <= 12) begin
      $display("FAIL cycle %0d (%s): lane %0d word %04h, stream word %04h", rx_cycle, phase, lane, word, expected);
    end
  endfunction

  always @(negedge rx_clk) begin
    logic [15:0] first;
    logic [15:0] expected;
    longint oldest;
    longint kept [$];
    kept.delete();
    if (ad_valid !== 1'b1) begin
      tracking = 1'b0;
    end else begin
      first = ad_data[0 +: WORD_W];
      if (!tracking) begin
        candidates.delete();
        oldest = stream_words - longint'(RING_WORDS) + 8;
        if (payload_start > oldest) begin
          oldest = payload_start;
        end
        for (longint index = oldest; index < stream_words; index++) begin
          if (stream_word(index) === first) begin
            candidates.push_back(index);
          end
        end
        tracking = 1'b1;
      end else if (candidates.size() == 1) begin
        candidates[0] = candidates[0] + 1;
      end else begin
        foreach (candidates[n]) begin
          if (stream_word(candidates[n] + 1) === first) begin
            kept.push_back(candidates[n] + 1);
          end
        end
        candidates = kept;
      end

      if (candidates.size() == 0) begin
        report_failure($sformatf("lane 0 word %04h continues no place of the far end's payload", first));
        tracking = 1'b0;
      end else begin
        expected = (candidates.size() == 1) ? stream_word(candidates[0]) : first;
        for (int lane = 0; lane < N_LANES; lane++) begin
          if (ad_data[lane*WORD_W +: WORD_W] === expected) begin
            continue;
          end
          if (candidates.size() == 1 && !$isunknown(ad_data[lane*WORD_W +: WORD_W])
              && step_down_bit(lane, ad_data[lane*WORD_W +: WORD_W], candidates[0])) begin
            step_down_bits++;
            step_down_bits_lane[lane]++;
            $display("NOTE cycle %0d (%s): lane %0d word %04h, stream word %04h, one bit never sampled after a step down",
                     rx_cycle, phase, lane, ad_data[lane*WORD_W +: WORD_W], expected);
            continue;
          end
          data_error(lane, ad_data[lane*WORD_W +: WORD_W], expected);
        end
        words_checked++;
      end
    end
  end

  // MANAGEMENT PORT
  logic [31:0] response [$];

  always @(posedge mgmt_clk) begin
    if (mg_rsp_valid === 1'b1 && mg_rsp_ready === 1'b1) begin
      response.push_back(mg_rsp_data);
    end
  end

  task automatic send_word(logic [31:0] word);
    int waited;
    @(posedge mgmt_clk);
    mg_req_valid <= 1'b1;
    mg_req_data <= word;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (mg_req_ready !== 1'b1 && waited < 2000);
    mg_req_valid <= 1'b0;
    mg_req_data <= '0;
    if (waited >= 2000) begin
      report_failure($sformatf("request word %08h not taken in 2000 mgmt cycles", word));
    end
  endtask

  // One packet. The response words land in data, with the status word last.
  task automatic packet(logic [1:0] operation, logic [15:0] address, int count, logic [31:0] write_data,
                        output logic [31:0] status, output logic [31:0] data [16]);
    int words;
    int waited;
    response.delete();
    foreach (data[n]) begin
      data[n] = '0;
    end
    send_word({REQ_SIGNATURE, operation, 4'(count - 1), 2'b00, address});
    if (operation == 2'd1) begin
      for (int n = 0; n < count; n++) begin
        send_word(write_data);
      end
    end
    words = (operation == 2'd0) ? count + 1 : 1;
    waited = 0;
    while (response.size() < words && waited < 2000) begin
      @(posedge mgmt_clk);
      waited++;
    end
    if (response.size() < words) begin
      report_failure($sformatf("packet to %04h: %0d of %0d response words", address, response.size(), words));
      status = '0;
      return;
    end
    for (int n = 0; n < words - 1; n++) begin
      data[n] = response[n];
    end
    status = response[words - 1];
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] status;
    logic [31:0] data [16];
    packet(2'd1, address, 1, value, status, data);
    if (status[31:24] != RSP_SIGNATURE || status[3:0] != ST_DONE) begin
      report_failure($sformatf("%s: write status %08h", what, status));
    end
  endtask

  function automatic logic [15:0] lane_address(int lane, int register);
    return {1'b1, 3'(lane / LANES_PER_TILE), 5'(lane % LANES_PER_TILE), 3'b000, 4'(register)};
  endfunction

  // WAITS
  task automatic wait_rx(int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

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
    if (steady < 8) begin
      report_failure($sformatf("%s: ad_valid not high within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_words(int words, string what);
    int target;
    int waited;
    target = words_checked + words;
    waited = 0;
    while (words_checked < target && waited < 2 * words) begin
      @(posedge rx_clk);
      waited++;
    end
    if (words_checked < target) begin
      report_failure($sformatf("%s: %0d of %0d payload words in %0d cycles", what, words_checked + words - target,
                               words, waited));
    end
  endtask

  // LANE COUNTERS
  // One lane a tile: locked, checker armed, no bit or word errors.
  task automatic check_counters(string what);
    logic [31:0] status;
    logic [31:0] data [16];
    int lane;
    int failures_before;
    failures_before = other_failures;
    for (int tile = 0; tile < N_TILES; tile++) begin
      lane = tile * LANES_PER_TILE + (3 * tile) % LANES_PER_TILE;
      packet(2'd0, lane_address(lane, 3), 4, '0, status, data);
      if (status[3:0] != ST_DONE) begin
        report_failure($sformatf("%s: lane %0d counters read with status %08h", what, lane, status));
      end else if (!data[0][18] || !data[0][19] || data[2] != step_down_bits_lane[lane]
                   || data[3] != step_down_bits_lane[lane]) begin
        report_failure($sformatf("%s: lane %0d STATUS %08h, BIT_ERRORS %0d, WORD_ERRORS %0d", what, lane, data[0],
                                 data[2], data[3]));
      end
    end
    $display("CHECK %s: %0d of %0d lane counter reads failed", what, other_failures - failures_before, N_TILES);
  endtask

  // WHILE THE RAIL IS DOWN
  // The top answers from its own registers, and a tile access is answered
  // unavailable with zero data.
  task automatic check_off_state();
    logic [31:0] status;
    logic [31:0] data [16];
    packet(2'd0, 16'h0002, 1, '0, status, data);
    if (status[3:0] != ST_DONE || data[0][3:0] != 4'd0 || data[0][16] || data[0][5] || data[0][4]) begin
      report_failure($sformatf("STATUS %08h with status %08h while the rail is down", data[0], status));
    end
    packet(2'd0, lane_address(N_LANES - 1, 3), 2, '0, status, data);
    if (status[3:0] != ST_UNAVAILABLE || data[0] != 0 || data[1] != 0) begin
      report_failure($sformatf("lane read while the rail is down: status %08h, data %08h %08h", status, data[0],
                               data[1]));
    end
    if (ad_valid !== 1'b0 || ad_train !== 1'b0 || pwr_rx_on !== 1'b0) begin
      report_failure($sformatf("ad_valid %b, ad_train %b, pwr_rx_on %b while the rail is down", ad_valid, ad_train,
                               pwr_rx_on));
    end
  endtask

  // FRONT-END SKEW
  // Lane skews spread over SKEW_WORDS words above one word of base skew,
  // with lane 1 at the far end of the spread. The spread ends one unit
  // interval short, at the edge of the skew range.
  task automatic set_skews();
    longint base;
    longint reach;
    reach = longint'(16 * SKEW_WORDS) * UNIT;
    if (reach > SKEW_RANGE) begin
      reach = SKEW_RANGE;
    end
    base = longint'(16 + random_below(16)) * UNIT + longint'(random_below(65536));
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_skew[lane] = base + longint'(random_below(int'(reach / UNIT))) * UNIT + longint'(random_below(65536));
      lane_drift[lane] = 0;
    end
    lane_skew[1] = base + reach;
  endtask

  // BAD INPUT
  // With +flip_bit one bit of the stream to one lane is inverted during the
  // data after the power cycle, which the payload and counter checks must
  // report. The lane is one whose counters are read.
  localparam int FLIP_LANE = LANES_PER_TILE + 3;

  task automatic flip_one_bit();
    add_flip(FLIP_LANE, 16 * stream_words + 5);
    $display("NOTE cycle %0d: stream bit %0d to lane %0d inverted", rx_cycle, 16 * stream_words + 5, FLIP_LANE);
  endtask

  // CYCLE LIMIT
  int cycle_limit = CYCLE_LIMIT;

  initial begin
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    wait (rx_cycle >= cycle_limit);
    report_failure($sformatf("run not finished within %0d rx cycles", cycle_limit));
    finish_run();
  end

  // SUMMARY
  int first_valid_cycle = 0;
  int power_down_cycle = 0;
  int power_up_cycle = 0;
  int second_valid_cycle = 0;
  int words_before = 0;

  task automatic finish_run();
    int lanes_in_error;
    lanes_in_error = 0;
    foreach (lane_errors[lane]) begin
      if (lane_errors[lane] > 0) begin
        lanes_in_error++;
      end
    end
    if (error_count > 0) begin
      report_failure($sformatf("%0d failures from the bench package", error_count));
    end
    $display("CYCLES power-up valid %0d, power-down write %0d, rail down %0d, power_on write %0d, rail good %0d, valid again %0d, end %0d",
             first_valid_cycle, power_down_cycle, rail_down_cycle, power_up_cycle, rail_up_cycle, second_valid_cycle,
             rx_cycle);
    $display("UNKNOWN CHECK %0d top signals in %0d cycles (%0d with the rail down), %0d tile variables forced, %0d unknowns",
             TOP_CHECKED, unknown_samples, unknown_samples_rail_off, RAIL_FORCED, unknown_hits);
    $display("PAYLOAD CHECK %0d rises of a lane code by half a unit interval, %0d words with the one bit that a step down never sampled",
             code_rises, step_down_bits);
    $display("PAYLOAD CHECK %0d words on all %0d lanes (%0d before the power cycle), %0d lane words in error (%0d after the power cycle, first at cycle %0d on lane %0d), %0d bits, %0d lanes",
             words_checked, N_LANES, words_before, data_errors, data_errors_after, first_error_after_cycle,
             first_error_after_lane, error_bits, lanes_in_error);
    if (failures == 0 && rail_drops == 1 && rail_rises == 2 && words_before >= DATA_WORDS && words_checked - words_before >= DATA_WORDS
        && unknown_samples_rail_off >= OFF_CYCLES) begin
      $display("POWER CYCLE PASS");
      $finish;
    end
    $display("POWER CYCLE FAIL: %0d unknowns, %0d payload words in error (%0d after the power cycle), %0d other failures",
             unknown_hits, data_errors, data_errors_after, other_failures);
    $error("power cycle failed");
    $finish;
  endtask

  // MAIN
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    set_skews();

    // resets, then power-up with the reset value of CONTROL.power_on
    fork
      begin
        wait_rx(MIN_RX_RESET);
        #(0.2);
        rx_rst_n = 1'b1;
      end
      begin
        repeat (MIN_MGMT_RESET) @(posedge mgmt_clk);
        #(0.3);
        mgmt_rst_n = 1'b1;
      end
    join
    unknown_check_on = 1'b1;
    phase = "power-up";
    wait_valid(3000, "first lock");
    first_valid_cycle = rx_cycle;

    phase = "data";
    wait_words(DATA_WORDS, "data before the power cycle");
    words_before = words_checked;
    check_counters("before the power cycle");

    // power-down by CONTROL, then the rail drops
    phase = "power-down";
    power_down_cycle = rx_cycle;
    write_register(16'h0001, 32'h0, "power_on cleared");
    fork
      begin
        wait (pwr_rx_good === 1'b0);
      end
      begin
        wait_rx(200);
      end
    join_any
    disable fork;
    if (pwr_rx_good !== 1'b0) begin
      report_failure("rail still good 200 cycles after power_on was cleared");
    end

    phase = "rail down";
    wait_rx(20);
    check_off_state();
    wait (rx_cycle >= rail_down_cycle + OFF_CYCLES);

    // power-up through retraining
    phase = "power-up again";
    power_up_cycle = rx_cycle;
    write_register(16'h0001, 32'h1, "power_on set");
    wait_valid(3000, "lock after the power cycle");
    second_valid_cycle = rx_cycle;

    phase = "data after the power cycle";
    power_cycled = 1'b1;
    if ($test$plusargs("flip_bit")) begin
      wait_rx(100);
      flip_one_bit();
    end
    wait_words(DATA_WORDS, "data after the power cycle");
    check_counters("after the power cycle");
    finish_run();
  end

endmodule
