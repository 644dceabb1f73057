// Attempt timing at a tile's retraining ports, checked at the top and assumed at the tile.
module attempt_history #(
  parameter bit CHECK = 1'b1           // 0 assumes the timing
) (
  input  logic rx_clk,
  input  logic tile_rst_n,
  input  logic rt_active,
  input  logic rt_window,
  input  logic rt_target_load
);

  localparam int WINDOW_MAX = 255;     // cycles, from the 8-bit WINDOW_LENGTH
  localparam int LOAD_AFTER = 13;      // cycles from the last window cycle to the load: 12 of GATHER, then CHECK
  localparam int RESET_AFTER = 9;      // cycles from a cut to the tile reset, up to 8 of them bus wait

  // HISTORY
  // An attempt runs from its window to its target load. It is cut when
  // rt_active falls before the load, which happens when the tiles go off
  // or the top is reset.
  logic [8:0] window_cycles = '0;      // rt_window high in a row
  logic       in_attempt = 1'b0;
  logic [4:0] after_window = '0;       // cycles since the last window cycle, less one
  logic       cut = 1'b0;
  logic [4:0] cut_cycles = '0;

  always_ff @(posedge rx_clk) begin
    window_cycles <= rt_window ? window_cycles + 9'(window_cycles != '1) : '0;

    if (!tile_rst_n || rt_target_load) begin
      in_attempt <= 1'b0;
    end else if (rt_window) begin
      in_attempt <= 1'b1;
    end
    if (rt_window) begin
      after_window <= '0;
    end else if (after_window != '1) begin
      after_window <= after_window + 1'b1;
    end

    if (!tile_rst_n) begin
      cut <= 1'b0;
    end else if (in_attempt && !rt_active && !rt_target_load) begin
      cut <= 1'b1;
    end
    if (!cut) begin
      cut_cycles <= '0;
    end else if (cut_cycles != '1) begin
      cut_cycles <= cut_cycles + 1'b1;
    end
  end

  // TIMING
  logic window_fits;
  logic window_active;
  logic load_active;
  logic load_only;
  logic load_in_time;
  logic reset_in_time;

  assign window_fits = !(rt_window && window_cycles == 9'(WINDOW_MAX));
  assign window_active = !rt_window || rt_active;
  assign load_active = !rt_target_load || rt_active;
  assign load_only = !rt_target_load || (in_attempt && !rt_window && after_window == 5'(LOAD_AFTER - 1));
  assign load_in_time = !(in_attempt && !cut && rt_active && !rt_window
                          && after_window == 5'(LOAD_AFTER - 1)) || rt_target_load;
  assign reset_in_time = !(cut && cut_cycles == 5'(RESET_AFTER)) || !tile_rst_n;

  always_comb begin
    if (CHECK) begin
      assert (window_fits && window_active && load_active && load_only && load_in_time && reset_in_time);
    end else begin
      assume (window_fits && window_active && load_active && load_only && load_in_time && reset_in_time);
    end
  end

endmodule
