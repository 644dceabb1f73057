// Step facts of a lane's loop filter, checked at the filter and assumed where its launches are cut.
module step_history #(
  parameter bit CHECK = 1'b1           // 0 assumes the facts
) (
  input  logic clk,                    // the loop filter's clock
  input  logic rst_n,
  input  logic launch_up,
  input  logic launch_down,
  input  logic mark                    // a run of counted cycles starts in this cycle
);

  localparam int SPACING = 10;         // cycles between two launches in one direction
  localparam int RUN_MAX = 300;        // cycles, longer than a match to its delay load
  localparam int NET_MAX = 13;         // launches of one direction beyond the other within RUN_MAX

  // HISTORY
  // A run counts the launches from the cycle of its mark on. A reset edge
  // ends it, as does its length passing RUN_MAX.
  logic              rst_last = 1'b0;
  logic [3:0]        up_age = '1;      // edges since the last up launch, less one
  logic [3:0]        down_age = '1;
  logic              run_valid = 1'b0;
  logic [8:0]        run_cycles = '0;
  logic signed [7:0] run_net = '0;     // up launches less down launches

  always_ff @(posedge clk) begin
    rst_last <= rst_n;
    up_age <= launch_up ? '0 : up_age + 4'(up_age != '1);
    down_age <= launch_down ? '0 : down_age + 4'(down_age != '1);

    if (mark) begin
      run_valid <= rst_last;
      run_cycles <= 9'd1;
      run_net <= 8'(launch_up) - 8'(launch_down);
    end else begin
      run_valid <= run_valid && rst_last && run_cycles <= 9'(RUN_MAX);
      run_cycles <= run_cycles + 9'(run_cycles != '1);
      run_net <= run_net + 8'(launch_up) - 8'(launch_down);
    end
  end

  // FACTS
  // No up and down launch at once, two launches in one direction at least
  // SPACING cycles apart, none after the first cycle of a reset, and within
  // RUN_MAX cycles of a mark at most NET_MAX launches of one direction
  // beyond those of the other.
  logic apart;
  logic spaced;
  logic bounded;
  logic reset_quiet;

  assign apart = !(launch_up && launch_down);
  assign reset_quiet = rst_last || !(launch_up || launch_down);
  assign spaced = !(launch_up && up_age < 4'(SPACING - 1)) && !(launch_down && down_age < 4'(SPACING - 1));
  assign bounded = !(run_valid && run_cycles <= 9'(RUN_MAX))
                   || (run_net <= $signed(8'(NET_MAX)) && run_net >= -$signed(8'(NET_MAX)));

  always_comb begin
    if (CHECK) begin
      assert (apart);
      assert (spaced);
      assert (reset_quiet);
      assert (bounded);
    end else begin
      assume (apart);
      assume (spaced);
      assume (reset_quiet);
      assume (bounded);
    end
  end

endmodule
