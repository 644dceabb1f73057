// Analog front end as rxpt_top sees it, for 128 lanes (8 tiles of 16).
(* blackbox *)
module rxpt_fe (
  // CLOCK
  output wire          rx_clk,        // forwarded clock, 1.5 GHz

  // SAMPLES, 16 A LANE
  output wire [2047:0] fe_data,
  output wire [2047:0] fe_edge,

  // CODES
  input  wire [895:0]  fe_pi_code,    // 7 bits a lane
  input  wire [7:0]    fe_ilo_code
);

endmodule
