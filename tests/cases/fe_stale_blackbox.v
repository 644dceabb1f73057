// Bad case for the FE view check: the black box at 10 lanes a tile, narrower than the configured block.
(* blackbox *)
module rxpt_fe (
  // CLOCK
  output wire          rx_clk,        // forwarded clock, 1.5 GHz

  // SAMPLES, 16 A LANE
  output wire [1279:0] fe_data,
  output wire [1279:0] fe_edge,

  // CODES
  input  wire [559:0]  fe_pi_code,    // 7 bits a lane
  input  wire [7:0]    fe_ilo_code
);

endmodule
