// Training header search over three raw words, with the arrival that it records.
module rxpt_header_search
  import rxpt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WORD_W-1:0]    newest_word,    // edge 1
  input  logic [WORD_W-1:0]    middle_word,    // edge 2
  input  logic [WORD_W-1:0]    oldest_word,    // edge 3
  input  logic                 newest_step,    // the newest word carries a slip step
  input  logic                 middle_step,
  input  logic [31:0]          header,
  input  logic                 lane_en,
  input  logic                 active,
  input  logic                 window,
  input  logic                 window_start,
  input  logic [ARRIVAL_W-1:0] window_count,
  input  logic                 target_load,
  input  logic                 carry_up,       // one word less delay
  input  logic                 carry_down,     // one word more delay
  output logic                 slip_load,
  output logic [3:0]           slip_value,
  output logic                 found,
  output logic                 pending,        // found and the delay not yet loaded
  output logic signed [ARRIVAL_W+1:0] arrival_exact,  // corrected for carries, -1 to 256
  output logic [ARRIVAL_W-1:0] arrival         // the same within 0 to 255
);

  logic [3*WORD_W-1:0]  span;
  logic [15:0]          hit;
  logic [15:0]          usable;
  logic [15:0]          match;
  logic [ARRIVAL_W-1:0] match_count;

  // COMPARE
  assign span = {newest_word, middle_word, oldest_word};

  always_comb begin
    for (int offset = 0; offset < 16; offset++) begin
      hit[offset] = (span[offset +: 32] == header);
    end
  end

  // A slip step leaves a missing or repeated bit at the start of its raw
  // word, so a match that runs across that start is not the header in
  // stream order and is dropped. Offset 0 ends with the middle word.
  assign usable = {{15{~newest_step}}, 1'b1} & {16{~middle_step}};

  // The window flag and its count are reset in the tile, so these clear
  // within the reset without one of their own.
  always_ff @(posedge clk) begin
    match <= hit & usable & {16{window & lane_en}};
    match_count <= window_count;
  end

  // FIRST MATCH
  // The lowest offset is the earliest header in time. The attempt flag
  // qualifies the load, because this clock may stop with a match still held
  // if an attempt ends right after the window.
  assign slip_load = (|match) & ~found & active;

  always_comb begin
    slip_value = '0;
    for (int offset = 15; offset >= 0; offset--) begin
      if (match[offset]) begin
        slip_value = 4'(offset);
      end
    end
  end

  // ARRIVAL
  // Until the delay is loaded a carry moves the arrival, so that the delay
  // loaded from it keeps the header at the target. It is kept without
  // saturation, two bits wider than the count: the carries between a match
  // and the load alternate in direction, since 16 steps one way take far
  // longer than an attempt, so it stays within one of the count. A lane
  // disabled after its match drops the pending load, since its datapath
  // stops while the stream goes on, and it is not locked in that attempt.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
      pending <= 1'b0;
      arrival_exact <= '0;
    end else if (window_start) begin
      found <= 1'b0;
      pending <= 1'b0;
    end else if (!lane_en) begin
      pending <= 1'b0;
    end else if (slip_load) begin
      found <= 1'b1;
      pending <= 1'b1;
      arrival_exact <= (ARRIVAL_W+2)'(match_count);
    end else if (pending && target_load) begin
      pending <= 1'b0;
    end else if (pending && carry_up) begin
      arrival_exact <= arrival_exact + 1'b1;
    end else if (pending && carry_down) begin
      arrival_exact <= arrival_exact - 1'b1;
    end
  end

  // The latest arrival of the tile and STATUS take it within 0 to 255. An
  // arrival of -1 then counts as 0, which leaves the target at least one
  // above every lane's arrival, and one of 256 as 255, whose lane then
  // cannot load a delay and is not locked.
  always_comb begin
    if (arrival_exact < 0) begin
      arrival = '0;
    end else if (arrival_exact > $signed((ARRIVAL_W+2)'(255))) begin
      arrival = '1;
    end else begin
      arrival = arrival_exact[ARRIVAL_W-1:0];
    end
  end

endmodule
