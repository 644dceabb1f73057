// Latest header arrival and lock state over the enabled lanes.
module rxpt_skew_max
  import rxpt_pkg::*;
#(
  parameter int LANES = LANES_PER_TILE
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [LANES-1:0]              lane_en,
  input  logic [LANES-1:0]              found,
  input  logic [LANES-1:0]              locked,
  input  logic [LANES-1:0]              lane_error,
  input  logic [LANES*ARRIVAL_W-1:0]    arrival,
  output logic [ARRIVAL_W-1:0]          arrival_max,
  output logic                          found_all,
  output logic                          locked_all,
  output logic                          error_any
);

  localparam int GROUPS = 4;

  logic [ARRIVAL_W-1:0] candidate [LANES];
  logic [ARRIVAL_W-1:0] group_max [GROUPS];
  logic [GROUPS-1:0]    group_found;
  logic [GROUPS-1:0]    group_locked;
  logic [GROUPS-1:0]    final_wins;
  logic [ARRIVAL_W-1:0] final_max;

  // CANDIDATES
  // A lane that is disabled or has not found the header offers 0, which
  // never beats a real arrival.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      candidate[i] = arrival[i*ARRIVAL_W +: ARRIVAL_W] & {ARRIVAL_W{lane_en[i] & found[i]}};
    end
  end

  // FIRST STAGE
  // Every pair of a group is compared at once and the winner is picked with
  // an AND-OR, which keeps the stage to one comparator deep. Ties go to the
  // lower lane, so that exactly one candidate wins.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * LANES / GROUPS;
    localparam int COUNT = (g + 1) * LANES / GROUPS - FIRST;

    logic [COUNT-1:0]     wins;
    logic [ARRIVAL_W-1:0] pick;

    always_comb begin
      for (int a = 0; a < COUNT; a++) begin
        wins[a] = 1'b1;
        for (int b = 0; b < COUNT; b++) begin
          if (b < a) begin
            wins[a] = wins[a] & (candidate[FIRST + a] > candidate[FIRST + b]);
          end else if (b > a) begin
            wins[a] = wins[a] & (candidate[FIRST + a] >= candidate[FIRST + b]);
          end
        end
      end
    end

    always_comb begin
      pick = '0;
      for (int a = 0; a < COUNT; a++) begin
        pick = pick | (candidate[FIRST + a] & {ARRIVAL_W{wins[a]}});
      end
    end

    // No reset: the lanes' reset state gives the reset values here.
    always_ff @(posedge clk) begin
      group_max[g] <= pick;
      group_found[g] <= &(found[FIRST +: COUNT] | ~lane_en[FIRST +: COUNT]);
      group_locked[g] <= &(locked[FIRST +: COUNT] | ~lane_en[FIRST +: COUNT]);
    end
  end

  // SECOND STAGE
  always_comb begin
    for (int a = 0; a < GROUPS; a++) begin
      final_wins[a] = 1'b1;
      for (int b = 0; b < GROUPS; b++) begin
        if (b < a) begin
          final_wins[a] = final_wins[a] & (group_max[a] > group_max[b]);
        end else if (b > a) begin
          final_wins[a] = final_wins[a] & (group_max[a] >= group_max[b]);
        end
      end
    end
  end

  always_comb begin
    final_max = '0;
    for (int a = 0; a < GROUPS; a++) begin
      final_max = final_max | (group_max[a] & {ARRIVAL_W{final_wins[a]}});
    end
  end

  // OUTPUTS
  // The lane error takes one stage where the lock takes two, so that the
  // top's valid flag falls before the first word that a held delay breaks
  // reaches the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_max <= '0;
      found_all <= 1'b0;
      locked_all <= 1'b0;
      error_any <= 1'b0;
    end else begin
      arrival_max <= final_max;
      found_all <= &group_found;
      locked_all <= &group_locked;
      error_any <= |(lane_error & lane_en);
    end
  end

endmodule
