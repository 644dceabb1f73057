// Analog front end as rxpt_top sees it, for 80 lanes (8 tiles of 10).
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
