`timescale 1ns/1ps

module rxpt_scan_tb #(
  parameter string LEVEL = "tile",   // tile or top
  parameter int    CHAINS = 4,
  parameter int    FLOPS = 1         // flops on the chains, tiles included
);
  import rxpt_pkg::*;

  localparam realtime HALF = 1.0;
  localparam int SHOWN_ERRORS = 4;   // mismatches printed a chain
  localparam int LANES = LEVEL == "top" ? N_LANES : LANES_PER_TILE;

  // DESIGN
  logic              clk = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               pwr_rx_on;

  // FUNCTIONAL INPUTS
  // Held inactive for the shift, then drawn anew for every capture.
  logic                      rst_n = 1'b1;             // rx_rst_n or tile_rst_n
  logic                      mgmt_rst_n = 1'b1;
  logic                      pwr_rx_good = 1'b1;
  logic [LANES*WORD_W-1:0]   fe_data = '0;
  logic [LANES*WORD_W-1:0]   fe_edge = '0;
  logic                      mg_req_valid = 1'b0;
  logic [31:0]               mg_req_data = '0;
  logic                      mg_rsp_ready = 1'b0;
  logic                      rt_active = 1'b0;
  logic                      rt_window = 1'b0;
  logic [ARRIVAL_W-1:0]      rt_target = '0;
  logic                      rt_target_load = 1'b0;
  logic                      rb_sel = 1'b0;
  logic                      rb_write = 1'b0;
  logic [LANE_ADDR_W+3:0]    rb_addr = '0;
  logic [31:0]               rb_wdata = '0;

  // The reference copy has its own clock and scan enable, and its chains are never shifted.
  logic              reference_clk = 1'b0;
  logic              reference_scan_en = 1'b1;

  // Both top clocks run from the scan clock. At the top the tile reset comes from a scan flop and
  // toggles during the shift, which the tiles must ignore while SE is high.
  if (LEVEL == "top") begin : g_top
    rxpt_top dut (
      .rx_clk       (clk),
      .rx_rst_n     (rst_n),
      .mgmt_clk     (clk),
      .mgmt_rst_n   (mgmt_rst_n),
      .pwr_rx_good  (pwr_rx_good),
      .pwr_rx_on    (pwr_rx_on),
      .fe_data      (fe_data),
      .fe_edge      (fe_edge),
      .fe_pi_code   (),
      .fe_ilo_code  (),
      .ad_data      (),
      .ad_valid     (),
      .ad_train     (),
      .mg_req_valid (mg_req_valid),
      .mg_req_data  (mg_req_data),
      .mg_req_ready (),
      .mg_rsp_valid (),
      .mg_rsp_data  (),
      .mg_rsp_ready (mg_rsp_ready),
      .scan_mode    (scan_mode),
      .scan_en      (scan_en),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );

    rxpt_top_reference reference (
      .rx_clk       (reference_clk),
      .rx_rst_n     (rst_n),
      .mgmt_clk     (reference_clk),
      .mgmt_rst_n   (mgmt_rst_n),
      .pwr_rx_good  (pwr_rx_good),
      .pwr_rx_on    (),
      .fe_data      (fe_data),
      .fe_edge      (fe_edge),
      .fe_pi_code   (),
      .fe_ilo_code  (),
      .ad_data      (),
      .ad_valid     (),
      .ad_train     (),
      .mg_req_valid (mg_req_valid),
      .mg_req_data  (mg_req_data),
      .mg_req_ready (),
      .mg_rsp_valid (),
      .mg_rsp_data  (),
      .mg_rsp_ready (mg_rsp_ready),
      .scan_mode    (scan_mode),
      .scan_en      (reference_scan_en),
      .scan_in      ('0),
      .scan_out     ()
    );
  end else begin : g_tile
    rxpt_tile dut (
      .rx_clk         (clk),
      .tile_rst_n     (rst_n),
      .fe_data        (fe_data),
      .fe_edge        (fe_edge),
      .fe_pi_code     (),
      .ad_data        (),
      .tile_err       (),
      .rt_active      (rt_active),
      .rt_window      (rt_window),
      .rt_target      (rt_target),
      .rt_target_load (rt_target_load),
      .rt_arrival_max (),
      .rt_found_all   (),
      .rt_locked_all  (),
      .rt_lane_error  (),
      .rb_sel         (rb_sel),
      .rb_write       (rb_write),
      .rb_addr        (rb_addr),
      .rb_wdata       (rb_wdata),
      .rb_ack         (),
      .rb_rdata       (),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
    assign pwr_rx_on = 1'b1;

    rxpt_tile_reference reference (
      .rx_clk         (reference_clk),
      .tile_rst_n     (rst_n),
      .fe_data        (fe_data),
      .fe_edge        (fe_edge),
      .fe_pi_code     (),
      .ad_data        (),
      .tile_err       (),
      .rt_active      (rt_active),
      .rt_window      (rt_window),
      .rt_target      (rt_target),
      .rt_target_load (rt_target_load),
      .rt_arrival_max (),
      .rt_found_all   (),
      .rt_locked_all  (),
      .rt_lane_error  (),
      .rb_sel         (rb_sel),
      .rb_write       (rb_write),
      .rb_addr        (rb_addr),
      .rb_wdata       (rb_wdata),
      .rb_ack         (),
      .rb_rdata       (),
      .scan_en        (reference_scan_en),
      .scan_in        ('0),
      .scan_out       ()
    );
  end

  // CHAIN SETTINGS
  int unsigned seed = 1;
  int          lengths[CHAINS];
  int          inversions[CHAINS];
  int          pattern_bits = -1;
  int          patterns = 8;
  string       capture_map = "";
  int          longest = 0;
  bit          settings_ok = 1'b1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("capture_map=%s", capture_map));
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
    if (patterns < 1) begin
      $display("SETTING MISSING patterns");
      settings_ok = 1'b0;
    end
  end

  // POWER CONTROL
  // pwr_rx_on must stay high, with no glitch, for as long as scan_mode is high.
  bit checking_power;
  int power_drops;
  int power_edges;

  always @(pwr_rx_on) begin
    if (checking_power && scan_mode && pwr_rx_on !== 1'b1) begin
      power_drops++;
      $display("PWR_RX_ON %b at %0t", pwr_rx_on, $time);
    end
  end

  task automatic check_power();
    power_edges++;
    if (pwr_rx_on !== 1'b1) begin
      power_drops++;
    end
  endtask

  task automatic clock_cycle();
    #(HALF / 2);
    clk = 1'b1;
    #(HALF);
    clk = 1'b0;
    #(HALF / 2);
    check_power();
  endtask

  // CAPTURE MAP
  // One line a flop, by chain and by its distance from scan_out, with the parity of the inversions
  // between its state and scan_out. The tasks of the included file set flop n of the reference copy
  // from deposit_bits[n] and read its state into next_state[n].
  logic  deposit_bits[FLOPS];
  logic  next_state[FLOPS];
  bit    out_parity[FLOPS];
  string flop_names[FLOPS];
  int    chain_flops[CHAINS][$];

  `include `CAPTURE_TASKS

  task automatic read_capture_map();
    int    file;
    int    chain;
    int    distance;
    int    parity;
    string name;
    int    count;

    file = $fopen(capture_map, "r");
    if (file == 0) begin
      $display("SETTING MISSING capture map '%s'", capture_map);
      settings_ok = 1'b0;
      return;
    end
    while ($fscanf(file, "%d %d %d %s", chain, distance, parity, name) == 4) begin
      if (count >= FLOPS || chain < 0 || chain >= CHAINS || distance != chain_flops[chain].size()) begin
        $display("SETTING BAD capture map line %0d", count + 1);
        settings_ok = 1'b0;
        break;
      end
      chain_flops[chain].push_back(count);
      out_parity[count] = 1'(parity);
      flop_names[count] = name;
      count++;
    end
    $fclose(file);
    if (count != FLOPS) begin
      $display("SETTING BAD capture map: %0d flops, not %0d", count, FLOPS);
      settings_ok = 1'b0;
    end
    for (int index = 0; index < CHAINS; index++) begin
      if (chain_flops[index].size() != lengths[index]) begin
        $display("SETTING BAD capture map: chain %0d has %0d flops, not %0d", index,
                 chain_flops[index].size(), lengths[index]);
        settings_ok = 1'b0;
      end
    end
  endtask

  task automatic draw_inputs();
    rst_n = 1'($urandom());
    mgmt_rst_n = 1'($urandom());
    pwr_rx_good = 1'($urandom());
    for (int bit_index = 0; bit_index < LANES * WORD_W; bit_index++) begin
      fe_data[bit_index] = 1'($urandom());
      fe_edge[bit_index] = 1'($urandom());
    end
    mg_req_valid = 1'($urandom());
    mg_req_data = $urandom();
    mg_rsp_ready = 1'($urandom());
    rt_active = 1'($urandom());
    rt_window = 1'($urandom());
    rt_target = $urandom();
    rt_target_load = 1'($urandom());
    rb_sel = 1'($urandom());
    rb_write = 1'($urandom());
    rb_addr = $urandom();
    rb_wdata = $urandom();
  endtask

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

  // CAPTURE
  // Every pattern is shifted in while the one before is shifted out. The reference copy takes the
  // same state through its cut SI pins in one clock, and both copies then capture with scan_en low
  // and the same random inputs. The chains must unload the reference's next state.
  int                capture_compared[CHAINS];
  int                capture_errors[CHAINS];
  int                unknowns;
  int                changed;                     // captured bits unlike the loaded ones
  int                distance;
  int                flop;
  bit                capture_failed;

  initial begin
    #(HALF / 2);
    read_capture_map();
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
      clock_cycle();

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

    // Window of the longest chain. Before edge e of a window (from 0), scan_out shows the flop at
    // distance e of the pattern captured last, and the bit put on scan_in reaches the flop at
    // distance L - window + e from scan_out.
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      if (pattern < patterns) begin
        foreach (deposit_bits[index]) begin
          deposit_bits[index] = 1'($urandom());
        end
      end
      for (int edge_index = 0; edge_index < longest; edge_index++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (pattern > 0 && edge_index < lengths[chain]) begin
            flop = chain_flops[chain][edge_index];
            capture_compared[chain]++;
            if (next_state[flop] !== 1'b0 && next_state[flop] !== 1'b1) begin
              unknowns++;
              capture_errors[chain]++;
            end else if (scan_out[chain] !== (next_state[flop] ^ out_parity[flop])) begin
              capture_errors[chain]++;
              if (capture_errors[chain] <= SHOWN_ERRORS) begin
                $display("CAPTURE MISMATCH pattern %0d chain %0d flop %s expected %b got %b", pattern,
                         chain, flop_names[flop], next_state[flop] ^ out_parity[flop], scan_out[chain]);
              end
            end
          end
          distance = lengths[chain] - longest + edge_index;
          if (pattern < patterns && distance >= 0) begin
            flop = chain_flops[chain][distance];
            scan_in[chain] = deposit_bits[flop] ^ out_parity[flop] ^ 1'(inversions[chain]);
          end else begin
            scan_in[chain] = 1'($urandom());
          end
        end
        clock_cycle();
      end
      if (pattern == patterns) begin
        break;
      end

      // Reference load, with the chains of the copy under test at rest
      set_reference();
      #(HALF / 2);
      reference_clk = 1'b1;
      #(HALF);
      reference_clk = 1'b0;
      #(HALF / 2);

      // Capture edge
      scan_en = 1'b0;
      reference_scan_en = 1'b0;
      draw_inputs();
      #(HALF / 2);
      clk = 1'b1;
      reference_clk = 1'b1;
      #(HALF);
      clk = 1'b0;
      reference_clk = 1'b0;
      #(HALF / 2);
      check_power();
      read_reference();
      foreach (next_state[index]) begin
        changed += next_state[index] !== deposit_bits[index];
      end
      scan_en = 1'b1;
      reference_scan_en = 1'b1;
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
    capture_failed = unknowns != 0 || changed == 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CAPTURE chain %0d patterns %0d compared %0d errors %0d", chain, patterns,
               capture_compared[chain], capture_errors[chain]);
      if (capture_errors[chain] != 0 || capture_compared[chain] != patterns * lengths[chain]) begin
        capture_failed = 1'b1;
      end
    end
    $display("CAPTURE flops %0d patterns %0d unknowns %0d changed %0d", FLOPS, patterns, unknowns, changed);
    if (LEVEL == "top") begin
      $display("PWR_RX_ON checked %0d edges, drops %0d", power_edges, power_drops);
    end
    $display("SEED %0d CYCLES %0d", seed, power_edges);
    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    if (capture_failed) begin
      $display("SCAN CAPTURE FAIL");
    end else begin
      $display("SCAN CAPTURE PASS");
    end
    if (failed || capture_failed) begin
      $error("scan test failed");
    end
    $finish;
  end

endmodule
