`timescale 1ns/1ps

package rxpt_tb_pkg;
  import rxpt_pkg::*;

  // TIME BASE
  // Phases are fixed point with 16 fraction bits of a unit interval. Far-end
  // word w is sent in the interval [16w, 16w+16) and rx cycle c samples near
  // word c + WORD_OFFSET, so that early bit indices never go negative.
  localparam int FRACTION_BITS = 16;
  localparam longint UNIT = 64'd65536;
  localparam longint WORD_OFFSET = 64;
  localparam longint LOOKAHEAD = 6;             // words generated ahead of time
  localparam longint FLIGHT = 8;                // cycles from ad_train to the far end
  localparam longint RING_WORDS = 2048;         // stream history, a power of two
  localparam int FILLER_WORDS = 130;
  localparam longint CAPTURE_RING = 256;

  // RUN STATUS
  longint fe_phase = 0;
  int fe_cycle = 0;
  int error_count = 0;
  int check_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL: rx cycle %0d: %s", fe_cycle, message);
    end
  endfunction

  // POWER-UP
  // Edges from the rail good rise to the entry into ON (synchronizer,
  // SETTLE, TILE_RESET, FLUSH, RELEASE and the state changes), and the ON
  // cycles before the first attempt, in which the common loop settles. The
  // wait begins with the wake request: ad_train rises at the first edge in
  // ON, stays high for WAKE_HIGH cycles and is low for WAKE_GAP before the
  // first attempt's rise, FIRST_ATTEMPT_WAIT edges after the wake's.
  localparam int ON_EDGES = SETTLE_CYCLES + TILE_RESET_CYCLES + FLUSH_CYCLES + 5;
  localparam int FIRST_ATTEMPT_WAIT = 1024;
  localparam int WAKE_GAP = 16;
  localparam int WAKE_HIGH = FIRST_ATTEMPT_WAIT - WAKE_GAP;

  // SKEW RANGE
  // Enabled lanes lock only within 8 words less one unit interval of each
  // other, because a lane's sampler swap can add one unit interval to the
  // distance between two lanes' headers.
  localparam longint SKEW_RANGE = (16 * 8 - 1) * UNIT;

  // FRONT-END SETTINGS
  longint lane_skew [N_LANES];              // whole words, bits and fraction
  longint lane_drift [N_LANES];             // skew change each cycle
  longint jitter_peak = 64'd2600;           // about 0.04 UI
  longint ilo_step = 64'd2;                 // phase step per ILO code and cycle
  longint frequency_error = 64'd40;         // ILO at 148 cancels it
  longint phase_start = 64'd20000;

  // FAR END
  // Between responses the far end sends zeros, or its PRBS31 payload while
  // idle_payload is set.
  int filler_words = FILLER_WORDS;
  bit idle_payload = 1'b0;
  logic [31:0] far_header = HEADER_RESET;
  logic [30:0] far_seed = SEED_RESET[30:0];
  logic [15:0] stream_ring [RING_WORDS];
  longint stream_words = 0;                 // next word index to generate
  longint response_start = -1;              // word index of the last filler start
  longint header_start = -1;                // word index of the last header
  longint payload_start = -1;               // word index of PRBS word 0
  int responses = 0;

  // PER-LANE STREAM EXCEPTIONS
  bit lane_exception [N_LANES];
  longint zero_from [N_LANES];              // bit range sent as zeros
  longint zero_to [N_LANES];
  longint invert_from [N_LANES];            // bit range sent inverted
  longint invert_to [N_LANES];
  logic [15:0] flip_mask [longint];         // by word index times 128 plus lane
  int flip_count = 0;
  longint flip_last [N_LANES];              // last word of a lane with a flip

  // CAPTURE RECORD
  // First stream bit of every data word that the front end delivered, by
  // lane and capture cycle.
  longint capture_first_bit [N_LANES][CAPTURE_RING];


  // RANDOM NUMBERS
  // Own generator, so that a run repeats from its seed whatever the
  // simulator does with $urandom.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    longint unsigned value;
    value = next_random();
    return int'(value % longint'(limit));
  endfunction

  // A pinned power-up draws its jitter apart from the management driver,
  // whose draws follow mgmt_clk and so fall between the rx edges
  // differently in every run.
  bit jitter_pinned = 1'b0;
  longint unsigned jitter_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned next_jitter();
    if (!jitter_pinned) begin
      return next_random();
    end
    jitter_state = jitter_state ^ (jitter_state << 13);
    jitter_state = jitter_state ^ (jitter_state >> 7);
    jitter_state = jitter_state ^ (jitter_state << 17);
    return jitter_state;
  endfunction

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h1000_0000_01B3);
    if (random_state == 0) begin
      random_state = 1;
    end
    repeat (8) void'(next_random());
  endfunction

  // STREAM ACCESS
  // Returns 32 bits of a lane's transmitted stream from bit_index on, bit 0
  // first, with the lane's zero run and flipped bits applied.
  function automatic logic [31:0] stream_bits(int lane, longint bit_index);
    longint word;
    int offset;
    logic [47:0] span;
    logic [31:0] bits;
    if (bit_index < 0) begin
      return 32'h0;
    end
    word = bit_index >>> 4;
    offset = int'(bit_index & 15);
    if (word + 2 >= stream_words) begin
      fail($sformatf("lane %0d samples stream word %0d before it is sent", lane, word + 2));
      return 32'h0;
    end
    if (word < stream_words - RING_WORDS + 4) begin
      fail($sformatf("lane %0d samples stream word %0d after it left the history", lane, word));
      return 32'h0;
    end
    span = {stream_ring[int'((word + 2) & (RING_WORDS - 1))],
            stream_ring[int'((word + 1) & (RING_WORDS - 1))],
            stream_ring[int'(word & (RING_WORDS - 1))]};
    bits = 32'(span >> offset);
    if (lane_exception[lane]) begin
      bits &= ~range_mask(bit_index, zero_from[lane], zero_to[lane]);
      bits ^= range_mask(bit_index, invert_from[lane], invert_to[lane]);
      if (word <= flip_last[lane]) begin
        span = {flip_word(lane, word + 2), flip_word(lane, word + 1), flip_word(lane, word)};
        bits = bits ^ 32'(span >> offset);
      end
    end
    return bits;
  endfunction

  // Bits of the 32 from bit_index on that lie in [from_bit, to_bit).
  function automatic logic [31:0] range_mask(longint bit_index, longint from_bit, longint to_bit);
    longint low;
    longint high;
    low = (from_bit > bit_index) ? from_bit - bit_index : 0;
    high = (to_bit < bit_index + 32) ? to_bit - bit_index : 32;
    if (low >= high) begin
      return 32'h0;
    end
    return 32'(((64'd1 << high) - 64'd1) & ~((64'd1 << low) - 64'd1));
  endfunction

  function automatic logic [15:0] flip_word(int lane, longint word);
    longint key;
    key = word * 128 + longint'(lane);
    return flip_mask.exists(key) ? flip_mask[key] : 16'h0000;
  endfunction

  function automatic void add_flip(int lane, longint bit_index);
    longint key;
    key = (bit_index >>> 4) * 128 + longint'(lane);
    flip_mask[key] = flip_word(lane, bit_index >>> 4) ^ (16'h0001 << (bit_index & 15));
    flip_count++;
    if ((bit_index >>> 4) > flip_last[lane]) begin
      flip_last[lane] = bit_index >>> 4;
    end
    lane_exception[lane] = 1'b1;
  endfunction

  function automatic void set_zero_run(int lane, longint from_bit, longint to_bit);
    zero_from[lane] = from_bit;
    zero_to[lane] = to_bit;
    lane_exception[lane] = 1'b1;
  endfunction

  function automatic void set_inverted_run(int lane, longint from_bit, longint to_bit);
    invert_from[lane] = from_bit;
    invert_to[lane] = to_bit;
    lane_exception[lane] = 1'b1;
  endfunction

  // PRBS31
  // s(n) = s(n-31) xor s(n-28), with s(0) to s(30) the seed bits. The state
  // holds the next 31 bits of the sequence, the next one in bit 0.
  function automatic logic [15:0] prbs_word(logic [30:0] state);
    return state[15:0];
  endfunction

  function automatic logic [30:0] prbs_advance(logic [30:0] state);
    logic [30:0] next;
    next = state;
    for (int k = 0; k < 16; k++) begin
      next = {next[0] ^ next[3], next[30:1]};
    end
    return next;
  endfunction

  // HEADER SEARCH
  // Offset 0 to 15 of the first match of header in a 48-bit span, or -1.
  function automatic int header_offset(logic [47:0] span, logic [31:0] header);
    for (int offset = 0; offset < 16; offset++) begin
      if (32'(span >> offset) == header) begin
        return offset;
      end
    end
    return -1;
  endfunction

  // LANE WORD OF THE FRONT END
  function automatic logic [15:0] lane_slice(input logic [N_LANES*WORD_W-1:0] bus, int lane);
    return bus[lane*WORD_W +: WORD_W];
  endfunction

endpackage
