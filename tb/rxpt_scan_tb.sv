`timescale 1ns/1ps

module rxpt_scan_tb #(
  parameter string LEVEL = "tile",   // tile or top
  parameter int    CHAINS = 4
);

  localparam realtime HALF = 1.0;
  localparam int SHOWN_ERRORS = 4;   // mismatches printed a chain

  // DESIGN
  logic              clk = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               pwr_rx_on;

  // Both top clocks run from the scan clock, and the resets and data inputs are held inactive.
  // At the top the tile reset comes from a scan flop and toggles during the shift, which the
  // tiles must ignore while SE is high.
  if (LEVEL == "top") begin : g_top
    rxpt_top dut (
      .rx_clk       (clk),
      .rx_rst_n     (1'b1),
      .mgmt_clk     (clk),
      .mgmt_rst_n   (1'b1),
      .pwr_rx_good  (1'b1),
      .pwr_rx_on    (pwr_rx_on),
      .fe_data      ('0),
      .fe_edge      ('0),
      .fe_pi_code   (),
      .fe_ilo_code  (),
      .ad_data      (),
      .ad_valid     (),
      .ad_train     (),
      .mg_req_valid (1'b0),
      .mg_req_data  ('0),
      .mg_req_ready (),
      .mg_rsp_valid (),
      .mg_rsp_data  (),
      .mg_rsp_ready (1'b0),
      .scan_mode    (scan_mode),
      .scan_en      (scan_en),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end else begin : g_tile
    rxpt_tile dut (
      .rx_clk         (clk),
      .tile_rst_n     (1'b1),
      .fe_data        ('0),
      .fe_edge        ('0),
      .fe_pi_code     (),
      .ad_data        (),
      .tile_err       (),
      .rt_active      (1'b0),
      .rt_window      (1'b0),
      .rt_target      ('0),
      .rt_target_load (1'b0),
      .rt_arrival_max (),
      .rt_found_all   (),
      .rt_locked_all  (),
      .rt_lane_error  (),
      .rb_sel         (1'b0),
      .rb_write       (1'b0),
      .rb_addr        ('0),
      .rb_wdata       ('0),
      .rb_ack         (),
      .rb_rdata       (),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
    assign pwr_rx_on = 1'b1;
  end

  // CHAIN SETTINGS
  int unsigned seed = 1;
  int          lengths[CHAINS];
  int          inversions[CHAINS];
  int          pattern_bits = -1;
  int          longest = 0;
  bit          settings_ok = 1'b1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("SETTING MISSING length_%0d", chain);
        settings_ok = 1'b0;
      end
      if (!$value$plusargs($sformatf("inversions_%0d=%%d", chain), inversions[chain])) begin
        $display("SETTING MISSING inversions_%0d", chain);
        settings_ok = 1'b0;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    if (pattern_bits < 0) begin
      pattern_bits = longest;
    end
  end

  // POWER CONTROL
  // pwr_rx_on must stay high, with no glitch, for as long as scan_mode is high.
  bit checking_power;
  int power_drops;

  always @(pwr_rx_on) begin
    if (checking_power && scan_mode && pwr_rx_on !== 1'b1) begin
      power_drops++;
      $display("PWR_RX_ON %b at %0t", pwr_rx_on, $time);
    end
  end

  // SHIFT AND COMPARE
  // Each scan_in word is kept. A bit applied before edge k leaves a chain of L flops after edge
  // k + L - 1, inverted once for every flop and inverter on the way.
  logic [CHAINS-1:0] applied[];
  int                compared[CHAINS];
  int                errors[CHAINS];
  int                cycles;
  int                source;
  logic              expected;
  bit                failed;

  initial begin
    #(HALF / 2);
    if (!settings_ok) begin
      $error("chain settings missing");
      $finish;
    end
    void'($urandom(seed));
    cycles = longest + pattern_bits;
    applied = new[cycles];
    checking_power = 1'b1;
    if (pwr_rx_on !== 1'b1) begin
      power_drops++;
      $display("PWR_RX_ON %b at %0t", pwr_rx_on, $time);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[cycle][chain] = 1'($urandom());
      end
      scan_in = applied[cycle];
      #(HALF / 2);
      clk = 1'b1;
      #(HALF);
      clk = 1'b0;
      #(HALF / 2);

      if (pwr_rx_on !== 1'b1) begin
        power_drops++;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle + 1 - lengths[chain];
        if (source < 0) begin
          continue;
        end
        expected = applied[source][chain] ^ 1'(inversions[chain]);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= SHOWN_ERRORS) begin
            $display("MISMATCH chain %0d edge %0d bit %0d expected %b got %b", chain, cycle + 1, source,
                     expected, scan_out[chain]);
          end
        end
      end
    end
    checking_power = 1'b0;

    // RESULTS
    failed = power_drops != 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d compared %0d errors %0d", chain, lengths[chain], compared[chain],
               errors[chain]);
      if (errors[chain] != 0 || compared[chain] == 0) begin
        failed = 1'b1;
      end
    end
    if (LEVEL == "top") begin
      $display("PWR_RX_ON checked %0d edges, drops %0d", cycles, power_drops);
    end
    $display("SEED %0d CYCLES %0d", seed, cycles);
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
