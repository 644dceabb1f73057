// Bit slip and word delay that turn the raw words into the lane's aligned output.
module rxpt_deskew
  import rxpt_pkg::*;
(
  input  logic                 clk,
  input  logic                 line_clk,        // stopped by a carry up
  input  logic                 free_clk,        // runs while the lane is disabled
  input  logic                 rst_n,
  input  logic                 lane_en,

  // RAW WORDS
  input  logic [WORD_W-1:0]    raw_word,        // edge 1
  input  logic                 raw_step_up,     // the raw word starts one bit later in the stream
  input  logic                 raw_step_down,   // one bit earlier, with an unsampled bit before it
  input  logic                 launch_up,       // a step leaves with the code at the next edge
  input  logic                 launch_down,
  input  logic [FE_CODE_DELAY:0] up_flight,     // steps between the code and the input register
  input  logic [FE_CODE_DELAY:0] down_flight,
  output logic [WORD_W-1:0]    middle_word,     // edge 2
  output logic                 middle_step,
  output logic [WORD_W-1:0]    oldest_word,     // edge 3

  // CONTROL
  input  logic                 slip_override_en,
  input  logic [3:0]           slip_override,
  input  logic                 delay_override_en,
  input  logic [3:0]           delay_override,
  input  logic                 slip_load,
  input  logic [3:0]           slip_value,
  input  logic                 window_start,
  input  logic                 target_load,
  input  logic [ARRIVAL_W-1:0] target,
  input  logic                 pending,
  input  logic signed [ARRIVAL_W+1:0] arrival,

  // ALIGNED WORDS
  output logic [WORD_W-1:0]    out_data,
  output logic [1:0]           new_words,       // words added to the delay line in the last cycle
  output logic [WORD_W-1:0]    newest_aligned,
  output logic [WORD_W-1:0]    previous_aligned,

  // STATE
  output logic                 carry_up,
  output logic                 carry_down,
  output logic [3:0]           slip,
  output logic [3:0]           delay,
  output logic                 locked,
  output logic                 lane_error
);

  localparam int LINE = MAX_DELAY + 1;

  logic [WORD_W-1:0]     aligner_word;
  logic [2:0]            up_pipe;
  logic [2:0]            down_pipe;
  logic                  aligner_up;
  logic                  aligner_down;
  logic                  override;
  logic                  carry_up_next;
  logic                  carry_down_next;
  logic [WORD_W-1:0]     held;
  logic                  shift_up;
  logic                  shift_down;
  logic [3:0]            slip_used;
  logic [2*WORD_W-2:0]   window_bits;
  logic [WORD_W-1:0]     first_word;
  logic [WORD_W-1:0]     second_word;
  logic [3:0]            slip_next;
  logic [WORD_W-1:0]     held_next;
  logic [WORD_W-1:0]     line [LINE];
  logic signed [ARRIVAL_W+1:0] load_delay;
  logic                  load_in_range;
  logic                  load_now;
  logic                  carry_allowed;
  logic                  delay_at_top;
  logic                  delay_at_bottom;
  logic                  delay_error;
  logic                  up_ahead;
  logic                  down_ahead;
  logic                  error_ahead;
  logic [3:0]            delay_next;
  logic [3:0]            delay_used;
  logic [WORD_W-1:0]     tap_word;

  // RAW PIPELINE
  // The aligner works three words behind the input register, so that a
  // header match is known before the aligner reaches the header.
  always_ff @(posedge clk) begin
    middle_word <= raw_word;
    oldest_word <= middle_word;
    aligner_word <= oldest_word;
  end

  // The step pipes and the carries below take zeros from the loop filter's
  // steps within the reset, which lasts far longer than they are deep.
  always_ff @(posedge clk) begin
    up_pipe <= {up_pipe[1:0], raw_step_up};
    down_pipe <= {down_pipe[1:0], raw_step_down};
  end

  assign middle_step = up_pipe[0] | down_pipe[0];
  assign aligner_up = up_pipe[2];
  assign aligner_down = down_pipe[2];

  // ALIGNER
  // The held word keeps the bits from slip to 15 that the last output word
  // did not take. After a step up the first bit of the new word repeats the
  // last bit of the held word and is dropped. After a step down the bit
  // before the new word was never sampled and a copy of its first bit
  // stands in for it. The slip override enable is taken a cycle late, in
  // step with the registered carries.
  assign shift_up = aligner_up & ~override;
  assign shift_down = aligner_down & ~override;
  assign slip_used = override ? slip_override : slip;

  always_comb begin
    if (shift_up) begin
      window_bits = {aligner_word[WORD_W-1:1], held};
    end else if (shift_down) begin
      window_bits = {aligner_word[WORD_W-3:0], aligner_word[0], held};
    end else begin
      window_bits = {aligner_word[WORD_W-2:0], held};
    end
  end

  assign first_word = WORD_W'(window_bits >> slip_used);
  assign second_word = {aligner_word[WORD_W-2:0], aligner_word[0]};

  // SLIP CARRIES
  // A step up from slip 15 leaves no complete word this cycle, and a step
  // down from slip 0 completes two. The delay line absorbs the difference.
  // Both carries are registered a cycle ahead from the next slip, because
  // they steer every entry of the delay line. A header match reloads the
  // slip and the held word, but the words of its own cycle still follow the
  // old slip.
  always_comb begin
    if (slip_load) begin
      slip_next = slip_value;
    end else if (shift_up) begin
      slip_next = slip + 4'd1;
    end else if (shift_down) begin
      slip_next = slip - 4'd1;
    end else begin
      slip_next = slip;
    end
  end

  assign held_next = (carry_up && !slip_load) ? {aligner_word[WORD_W-1:1], held[WORD_W-1]}
                                               : aligner_word;

  assign carry_up_next = up_pipe[1] & ~slip_override_en & (slip_next == 4'd15);
  assign carry_down_next = down_pipe[1] & ~slip_override_en & (slip_next == 4'd0);

  always_ff @(posedge clk) begin
    override <= slip_override_en;
    carry_up <= carry_up_next;
    carry_down <= carry_down_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slip <= '0;
      new_words <= '0;
    end else begin
      slip <= slip_next;
      new_words <= {carry_down, ~carry_up & ~carry_down};
    end
  end

  always_ff @(posedge clk) begin
    held <= held_next;
  end

  // DELAY LINE
  // A carry up holds every entry, which the line's clock gate does. Each
  // entry then moves by one word, or by two after a carry down.
  always_ff @(posedge line_clk) begin
    line[0] <= carry_down ? second_word : first_word;
    line[1] <= carry_down ? first_word : line[0];
    for (int i = 2; i < LINE; i++) begin
      line[i] <= carry_down ? line[i-2] : line[i-1];
    end
  end

  assign newest_aligned = line[0];
  assign previous_aligned = line[1];

  // DELAY
  // The load takes the carry of its own cycle, which no longer moves the
  // arrival. A carry outside the range holds the delay at its end and, on a
  // locked lane, sets the lane error.
  assign load_delay = (ARRIVAL_W+2)'(target) - arrival
                    + (ARRIVAL_W+2)'(carry_down) - (ARRIVAL_W+2)'(carry_up);
  assign load_in_range = (load_delay >= 0) && (load_delay < (ARRIVAL_W+2)'(MAX_DELAY));
  assign load_now = target_load & pending;
  assign carry_allowed = ~pending & ~delay_override_en;
  assign delay_at_top = (delay == 4'(MAX_DELAY));
  assign delay_at_bottom = (delay == 4'd0);
  assign delay_error = carry_allowed & ((carry_up & delay_at_bottom) | (carry_down & delay_at_top));

  always_comb begin
    delay_next = delay;
    if (load_now) begin
      if (load_in_range) begin
        delay_next = 4'(load_delay);
      end
    end else if (carry_allowed && carry_up && !delay_at_bottom) begin
      delay_next = delay - 4'd1;
    end else if (carry_allowed && carry_down && !delay_at_top) begin
      delay_next = delay + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= '0;
    end else begin
      delay <= delay_next;
    end
  end

  // LOCK AND LANE ERROR
  // A step whose carry the delay cannot take is known when its code leaves
  // the code register, FE_CODE_DELAY + 4 edges before the carry: the slip
  // and delay then are those that the step meets, since two steps in one
  // direction lie at least 10 cycles apart, and a step the other way still
  // on its way rules the carry out. The lane error is raised then, so that
  // the valid flag falls before the first word sampled at that code. A
  // carry outside the range that was not foreseen, where an override was
  // cleared while the step was on its way, still raises it. Both flags run
  // on the free clock, so that the window start clears them on a disabled
  // lane, and a disabled lane is not locked, since its datapath stops while
  // the stream goes on.
  assign up_ahead = launch_up & (slip == 4'd15) & delay_at_bottom & ~(|down_flight) & ~(|down_pipe);
  assign down_ahead = launch_down & (slip == 4'd0) & delay_at_top & ~(|up_flight) & ~(|up_pipe);
  assign error_ahead = ~slip_override_en & ~delay_override_en & (up_ahead | down_ahead);

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lane_error <= 1'b0;
    end else if (window_start) begin
      locked <= 1'b0;
      lane_error <= 1'b0;
    end else if (!lane_en) begin
      locked <= 1'b0;
    end else if (load_now) begin
      locked <= load_in_range;
    end else if ((error_ahead || delay_error) && locked) begin
      locked <= 1'b0;
      lane_error <= 1'b1;
    end
  end

  // OUTPUT REGISTER
  // An override above MAX_DELAY reads the last word of the line.
  assign delay_used = !delay_override_en ? delay
                    : (delay_override > 4'(MAX_DELAY)) ? 4'(MAX_DELAY)
                    : delay_override;

  always_comb begin
    tap_word = '0;
    for (int i = 0; i < LINE; i++) begin
      tap_word = tap_word | (line[i] & {WORD_W{delay_used == 4'(i)}});
    end
  end

  always_ff @(posedge clk) begin
    out_data <= tap_word;
  end

endmodule
