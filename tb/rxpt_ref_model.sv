`timescale 1ns/1ps

module rxpt_ref_model
  import rxpt_pkg::*;
  import rxpt_tb_pkg::*;
(
  input  logic                          rx_clk,
  input  logic                          mgmt_clk,
  input  logic                          rx_rst_n,
  input  logic                          mgmt_rst_n,
  input  logic [N_LANES*WORD_W-1:0]     fe_data,
  input  logic [N_LANES*WORD_W-1:0]     fe_edge,
  input  logic [N_LANES*CODE_W-1:0]     fe_pi_code,
  input  logic [ILO_W-1:0]              fe_ilo_code,
  input  logic [N_LANES*WORD_W-1:0]     ad_data,
  input  logic                          ad_valid,
  input  logic                          ad_train,
  input  logic                          mg_req_valid,
  input  logic                          mg_req_ready,
  input  logic [31:0]                   mg_req_data,
  input  logic                          mg_rsp_valid,
  input  logic                          mg_rsp_ready,
  input  logic [31:0]                   mg_rsp_data,
  input  logic                          pwr_rx_on,
  input  logic                          pwr_rx_good
);

  // SIZES
  localparam int RING = 64;
  localparam int LANE_LAG = 12;             // captures processed this late
  localparam int ILO_LAG = 16;
  localparam int SWAP_LAG = 4 + FE_CODE_DELAY;  // capture to the first raw word that carries its swap
  localparam int A_RESET = 128 << 12;
  localparam int A_MAX = (1 << 20) - 1;
  localparam int FOREVER = 32'h7FFF_FFFF;
  localparam int MAX_ACCEPT = 96;
  localparam int ATTEMPT_GATHER = 20;       // window end to the fall of ad_train, plus one
  localparam int RETRY_GAP = 16;
  localparam int VALID_FALL = 7;            // ad_train rise to ad_valid fall
  localparam int VALID_RISE = 18;           // ad_train fall to ad_valid rise
  localparam logic [3:0] REVISION = 4'd4;   // STATUS[31:28]

  localparam int FIRST_ATTEMPT_SPAN = ON_EDGES + 1 + FIRST_ATTEMPT_WAIT;   // rail good rise to ad_train
  localparam int WAKE_SPAN = ON_EDGES + 1;                                 // rail good rise to the wake

  // SAMPLE COUNTER
  int k = 0;

  // HISTORY RINGS
  logic [15:0] data_ring [N_LANES][RING];   // front-end words by capture
  logic [15:0] edge_ring [N_LANES][RING];
  logic [6:0] code_ring [N_LANES][RING];
  logic [7:0] ilo_ring [RING];
  int reset_ring [RING];                    // rx reset: 0 none, 1 early, 2 settled
  int hold_ring [RING];                     // tiles held: 0 none, 1 early, 2 settled
  bit clamp_ring [RING];                    // a clamp may be set
  int total_low_ring [RING];
  int total_high_ring [RING];

  // LANE LOOP STATE
  logic [15:0] raw_1 [N_LANES];
  logic [15:0] raw_2 [N_LANES];
  int p_low [N_LANES];                      // phase accumulator interval
  int p_width [N_LANES];
  int i_low [N_LANES];                      // integral interval
  int i_high [N_LANES];
  int predicted_last [N_LANES];
  int held_low [N_LANES];                   // votes held behind the datapath gate
  int held_high [N_LANES];
  int recent_low [N_LANES][3];              // votes of the last three enabled captures
  int recent_high [N_LANES][3];
  int held_shift [N_LANES];                 // gain shifts of the held votes, -1 if several
  int recent_shift [N_LANES][3];
  int held_bits [N_LANES];                  // values that the held last data bit may take, as a mask
  int recent_bits [N_LANES][3];

  // SAMPLER SWAP
  // Swap values are 0, 1, or 2 where the model does not know the flag.
  int swap [N_LANES];
  bit fresh [N_LANES];                      // no loop update since the lane reset
  int swap_ring [N_LANES][RING];            // swap after each checked capture
  int word_swap_ring [N_LANES][RING];       // swap of each raw word, from the lookahead
  int status_swap [N_LANES];                // flag and code behind STATUS, code -1 if not known
  int status_code [N_LANES];
  int unknown_words [N_LANES];              // raw words of unknown selection in the search span
  bit slip_unknown [N_LANES];
  int swap_doubts = 0;
  int swap_rises = 0;
  int swap_falls = 0;

  // LANE REGISTERS
  logic [31:0] ctrl_old [N_LANES];
  logic [31:0] ctrl_new [N_LANES];
  int ctrl_from [N_LANES];                  // capture window of an open write
  int ctrl_to [N_LANES];
  logic [31:0] seed_reg [N_LANES];
  logic [31:0] header_reg [N_LANES];
  logic [31:0] header_next [N_LANES];       // header of an open write
  bit header_open [N_LANES];
  bit ctrl_unknown [N_LANES];
  bit override_open [N_LANES];              // open CTRL write that changes slip_ovr_en
  int override_settled [N_LANES];           // first capture after it that is sure of the aligner

  // DESKEW STATE
  int slip [N_LANES];
  int delay [N_LANES];
  int arrival [N_LANES];                    // relative to the nominal window start
  bit matched [N_LANES];
  bit found [N_LANES];
  bit loaded [N_LANES];
  bit locked [N_LANES];
  bit lane_error [N_LANES];
  bit error_unknown [N_LANES];
  bit delay_unknown [N_LANES];
  bit found_unknown [N_LANES];
  bit armed [N_LANES];
  bit checked [N_LANES];
  int pending_step [N_LANES][4];            // slip steps by capture, modulo 4
  bit step_1 [N_LANES];                     // raw_1 carries a slip step
  int last_wrap_down [N_LANES];
  int last_step_at [N_LANES];               // sample of the last slip step
  int last_carry_down [N_LANES];            // sample of the last carry down
  int wrap_down_count [N_LANES];
  int wrap_up_count [N_LANES];
  int carry_count [N_LANES];
  int allowance [N_LANES];
  int bit_errors [N_LANES];
  int word_errors [N_LANES];
  int error_slack [N_LANES];
  int bit_slack [N_LANES];                  // steps down since the clear that the model did not see
  int word_slack [N_LANES];
  int wrap_down_at [N_LANES][4];            // wrap downs whose words are still in flight
  int wraps_in_flight [N_LANES];
  bit bits_unknown [N_LANES];               // the checker may count words that the model does not see
  bit words_unknown [N_LANES];
  bit counting [N_LANES];                   // armed with check_en, so the checker counts
  int armed_zero_from [N_LANES];            // armed known low from this sample on
  int locked_zero_from [N_LANES];           // locked known low in an attempt from this sample on
  int lane_error_at = -1000;
  int carries_before_load = 0;
  int carried_locks = 0;                    // locking attempts with such a carry
  int carried_up_locks = 0;                 // the same by direction
  int carried_down_locks = 0;
  bit attempt_carry = 1'b0;
  bit attempt_carry_up = 1'b0;
  bit attempt_carry_down = 1'b0;
  int carries_after_load = 0;
  int lane_errors_seen = 0;
  bit carry_foreseen [N_LANES];             // lane error raised at the launch of the step that carries
  int error_ahead_at [N_LANES];             // sample of that raise
  bit pending_dropped [N_LANES];            // disabled after its match, so no delay load
  bit unaligned_ok [N_LANES];               // overrides or loop gains written since the lock
  int last_carry_up [N_LANES];              // sample of the last carry up
  int override_edge_to [N_LANES];           // a slip override may change up to this sample

  // ILO STATE
  int a_low = A_RESET;
  int a_high = A_RESET;
  logic [31:0] ilo_old = 32'(ILO_GAIN_RESET);
  logic [31:0] ilo_new = 32'(ILO_GAIN_RESET);
  int ilo_from = FOREVER;
  int ilo_to = FOREVER;

  // LATENCY LEARNING
  int lane_latency = 0;
  int ilo_latency = 0;
  int lane_miss [LANE_LAG+1];
  int ilo_miss [ILO_LAG+1];
  int lane_activity = 0;
  int ilo_activity = 0;
  int ilo_predicted_last = 128;
  int learn_timeout = 0;

  // TOP REGISTERS
  logic [31:0] control_reg = 32'h1;
  logic [31:0] period_reg = 32'h0;
  logic [31:0] length_reg = 32'h60;
  logic [31:0] lead_reg = 32'h80;
  logic [31:0] tail_reg = 32'h10;
  int failures = 0;
  int deskew_target = 0;
  int deskew_latest = 0;
  bit deskew_valid = 1'b0;
  bit top_unknown [16];
  int arrival_offset = 0;                   // learned: DUT arrival less model arrival
  bit arrival_offset_known = 1'b0;

  // FOUND FLAGS AT THE TOP
  bit tile_found [N_TILES];
  bit tile_found_known [N_TILES];

  // INJECTED ERRORS
  localparam int CLASS_RING = 256;
  localparam int INJECT_SETTLE = 40;
  int word_class [N_LANES][CLASS_RING];     // by sample: 0 correct, 1 only bit 0 wrong, 2 other, 3 not seen
  bit inject_open [N_LANES];
  int inject_from [N_LANES];
  int inject_to [N_LANES];
  bit inject_counts [N_LANES];              // the write's edge compares a word and the counters add
  bit inject_doubt [N_LANES];
  int injects_counted = 0;

  // ATTEMPT TRACKING
  int rise_at = -1;
  int fall_at = -1;
  int previous_rise = -1;
  int previous_fall = -1;
  bit attempt_active = 1'b0;
  int window_start = 0;
  int window_end = 0;
  int attempt_lead = 0;
  int attempt_tail = 0;
  int attempt_length = 0;
  int judged_rise = 0;
  int judged_span = 0;
  int judged_tail = 0;
  bit decided = 1'b1;
  bit predicted_ok = 1'b0;
  bit outcome_unknown = 1'b0;
  int judge_at = -1;
  bit last_failed = 1'b0;
  bit powerup_pending = 1'b1;
  bit powerup_paused = 1'b0;                // CONTROL.pause seen in this power-up
  // WAKE REQUEST
  // The first rise of ad_train in each power-up asks the far end for
  // transitions and starts no attempt. +no_wake runs the model against an
  // RTL without the wake request (releases before 3.3): every rise is then
  // an attempt's.
  bit no_wake = 1'b0;
  bit wake_pending = 1'b1;
  bit waking = 1'b0;                        // from the wake's rise to its fall
  bit wake_gap = 1'b0;                      // from the wake's fall to the first attempt
  int wake_rise = -1;
  int wake_fall = -1;
  int wakes = 0;
  int retrain_written = -1000;
  int attempts = 0;
  int successes = 0;
  int failed_attempts = 0;
  bit data_locked = 1'b0;
  int valid_expected_by = -1;
  int lead_seen = 0;

  // POWER TRACKING
  int reset_since = -1;
  int reset_release = -1;                   // last rx reset release, -1 before any
  int hold_since = -1;
  bit power_down_pending = 1'b0;
  int good_rise = -1;
  int powerup_span = -1;
  int on_fall = -1;
  int on_rise = -1;
  bit tiles_ready = 1'b0;
  bit attempt_seen = 1'b0;                  // an attempt since the tiles came on, so in ON
  bit pause_waiting = 1'b0;
  logic train_last = 1'b0;
  logic valid_last = 1'b0;
  logic on_last = 1'b0;
  logic good_last = 1'b0;

  // DATA CHECK
  bit offset_known = 1'b0;
  longint stream_offset = 0;
  int data_latency = 0;
  int valid_words = 0;
  int measure_cycles = 0;
  int measure_valid = 0;
  int first_valid_after_fall = -1;

  // DEBUG
  int watch_lane = -1;
  initial begin
    void'($value$plusargs("watch_lane=%d", watch_lane));
  end

  // LOOSE TIMING
  // Accepts the first attempt at any time after power-up and a lane error
  // raised only by the carry itself, so that a run against RTL without the
  // settling wait and the early lane error shows its data alone.
  bit loose_timing = 1'b0;
  initial begin
    loose_timing = $test$plusargs("loose_timing");
    no_wake = $test$plusargs("no_wake");
  end

  // MEASURED FIGURES
  int figure_lane_latency = 0;
  int figure_ilo_latency = 0;
  bit valid_history [RING];
  bit measure_on = 1'b0;
  int state_allowed = 0;                    // power states a STATUS read may show

  initial begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      reset_lane(lane);
      reset_lane_registers(lane);
      for (int r = 0; r < RING; r++) begin
        data_ring[lane][r] = '0;
        edge_ring[lane][r] = '0;
        code_ring[lane][r] = '0;
        swap_ring[lane][r] = 0;
        word_swap_ring[lane][r] = 0;
      end
      raw_1[lane] = '0;
      raw_2[lane] = '0;
      predicted_last[lane] = 0;
      clear_held(lane);
      swap[lane] = 0;
      fresh[lane] = 1'b1;
      status_swap[lane] = 0;
      status_code[lane] = 0;
    end
    for (int r = 0; r < RING; r++) begin
      ilo_ring[r] = 8'd128;
      reset_ring[r] = 2;
      hold_ring[r] = 2;
      clamp_ring[r] = 1'b1;
      total_low_ring[r] = 0;
      total_high_ring[r] = 0;
    end
    for (int n = 0; n <= LANE_LAG; n++) begin
      lane_miss[n] = 0;
    end
    for (int n = 0; n <= ILO_LAG; n++) begin
      ilo_miss[n] = 0;
    end
    for (int n = 0; n < 16; n++) begin
      top_unknown[n] = 1'b0;
    end
    for (int t = 0; t < N_TILES; t++) begin
      tile_found[t] = 1'b0;
      tile_found_known[t] = 1'b0;
    end
    for (int lane = 0; lane < N_LANES; lane++) begin
      inject_open[lane] = 1'b0;
      for (int n = 0; n < CLASS_RING; n++) begin
        word_class[lane][n] = 3;
      end
    end
  end

  // LANE RESET
  function automatic void reset_lane(int lane);
    p_low[lane] = 0;
    p_width[lane] = 0;
    i_low[lane] = 0;
    i_high[lane] = 0;
    slip[lane] = 0;
    delay[lane] = 0;
    arrival[lane] = 0;
    matched[lane] = 1'b0;
    found[lane] = 1'b0;
    loaded[lane] = 1'b0;
    locked[lane] = 1'b0;
    lane_error[lane] = 1'b0;
    error_unknown[lane] = 1'b0;
    delay_unknown[lane] = 1'b0;
    found_unknown[lane] = 1'b0;
    armed[lane] = 1'b0;
    checked[lane] = 1'b0;
    for (int n = 0; n < 4; n++) begin
      pending_step[lane][n] = 0;
    end
    step_1[lane] = 1'b0;
    last_wrap_down[lane] = -1000;
    last_step_at[lane] = -1000;
    last_carry_down[lane] = -1000;
    last_carry_up[lane] = -1000;
    override_edge_to[lane] = -1000;
    allowance[lane] = 0;
    bit_errors[lane] = 0;
    word_errors[lane] = 0;
    error_slack[lane] = 0;
    bit_slack[lane] = 0;
    word_slack[lane] = 0;
    wraps_in_flight[lane] = 0;
    bits_unknown[lane] = 1'b0;
    words_unknown[lane] = 1'b0;
    counting[lane] = 1'b0;
    armed_zero_from[lane] = k;
    locked_zero_from[lane] = FOREVER;
    unknown_words[lane] = 0;
    slip_unknown[lane] = 1'b0;
    carry_foreseen[lane] = 1'b0;
    error_ahead_at[lane] = -1000;
    pending_dropped[lane] = 1'b0;
    unaligned_ok[lane] = 1'b0;
  endfunction

  function automatic void reset_lane_registers(int lane);
    ctrl_old[lane] = CTRL_RESET;
    ctrl_new[lane] = CTRL_RESET;
    ctrl_from[lane] = FOREVER;
    ctrl_to[lane] = FOREVER;
    ctrl_unknown[lane] = 1'b0;
    override_open[lane] = 1'b0;
    override_settled[lane] = 0;
    seed_reg[lane] = {1'b0, SEED_RESET[30:0]};
    header_reg[lane] = HEADER_RESET;
    header_open[lane] = 1'b0;
  endfunction

  function automatic void reset_top_registers();
    control_reg = 32'h1;
    period_reg = 32'h0;
    length_reg = 32'h60;
    lead_reg = 32'h80;
    tail_reg = 32'h10;
    ilo_old = 32'(ILO_GAIN_RESET);
    ilo_new = 32'(ILO_GAIN_RESET);
    ilo_from = FOREVER;
    ilo_to = FOREVER;
    failures = 0;
    deskew_target = 0;
    deskew_latest = 0;
    deskew_valid = 1'b0;
    for (int n = 0; n < 16; n++) begin
      top_unknown[n] = 1'b0;
    end
  endfunction

  // HELPERS
  function automatic int sat16(int value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic int clamp_a(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > A_MAX) begin
      return A_MAX;
    end
    return value;
  endfunction

  function automatic int min2(int x, int y);
    return (x < y) ? x : y;
  endfunction

  function automatic int max2(int x, int y);
    return (x > y) ? x : y;
  endfunction

  function automatic bit clamp_possible(int index);
    for (int n = index - 2; n <= index + 6; n++) begin
      if (n <= k && n >= k - RING + 1 && clamp_ring[n & (RING - 1)]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit lane_enabled_certain(int lane);
    return ctrl_from[lane] == FOREVER && ctrl_old[lane][0] && !ctrl_unknown[lane];
  endfunction

  function automatic bit lane_disabled_certain(int lane);
    return ctrl_from[lane] == FOREVER && !ctrl_old[lane][0] && !ctrl_unknown[lane];
  endfunction

  function automatic logic [31:0] lane_ctrl_at(int lane, int capture, output bit both);
    both = 1'b0;
    if (capture < ctrl_from[lane]) begin
      return ctrl_old[lane];
    end
    if (capture <= ctrl_to[lane]) begin
      both = 1'b1;
      return ctrl_new[lane];
    end
    return ctrl_new[lane];
  endfunction

  // P INTERVAL AGAINST AN OBSERVED CODE
  // Keeps the part of [p_low, p_low + p_width] (modulo 2^16) whose top seven
  // bits equal the code. Returns 0 when nothing is left.
  function automatic bit narrow_phase(int lane, int code);
    int target;
    int distance;
    int low_1;
    int high_1;
    int low_2;
    int high_2;
    bit first;
    bit second;
    if (p_width[lane] >= 65536 - 1024) begin
      p_low[lane] = code << 9;
      p_width[lane] = 511;
      return 1'b1;
    end
    target = code << 9;
    distance = (target - p_low[lane]) & 32'hFFFF;
    low_1 = max2(0, distance);
    high_1 = min2(p_width[lane], distance + 511);
    low_2 = max2(0, distance - 65536);
    high_2 = min2(p_width[lane], distance - 65536 + 511);
    first = low_1 <= high_1;
    second = low_2 <= high_2;
    if (first && second) begin
      low_1 = low_2;
    end else if (second) begin
      low_1 = low_2;
      high_1 = high_2;
    end else if (!first) begin
      return 1'b0;
    end
    p_low[lane] = (p_low[lane] + low_1) & 32'hFFFF;
    p_width[lane] = high_1 - low_1;
    return 1'b1;
  endfunction

  // HELD VOTES
  // A disabled lane stops its datapath clock with the votes of its last raw
  // words still in the partial sum and gain registers, and adds them to P in
  // its first cycles after the enable. Those votes are tracked so that a
  // lane that saw no transitions before its disable stays exact.
  function automatic void clear_held(int lane);
    held_low[lane] = 0;
    held_high[lane] = 0;
    held_shift[lane] = -1;
    held_bits[lane] = 1;
    for (int n = 0; n < 3; n++) begin
      recent_low[lane][n] = 0;
      recent_high[lane][n] = 0;
      recent_shift[lane][n] = -1;
      recent_bits[lane][n] = 1;
    end
  endfunction

  // Values of the last data bit of a raw word over the swaps it may carry.
  function automatic int last_bits(int lane, int capture);
    int word_swap;
    int mask;
    word_swap = swap_ring[lane][(capture - SWAP_LAG) & (RING - 1)];
    mask = 0;
    if (word_swap != 1) begin
      mask |= 1 << data_ring[lane][capture & (RING - 1)][15];
    end
    if (word_swap != 0) begin
      mask |= 1 << edge_ring[lane][capture & (RING - 1)][15];
    end
    return mask;
  endfunction

  function automatic void track_held(int lane, bit all_enabled, bit any_enabled, int low, int high, int shift,
                                     int bits);
    if (all_enabled) begin
      for (int n = 2; n > 0; n--) begin
        recent_low[lane][n] = recent_low[lane][n - 1];
        recent_high[lane][n] = recent_high[lane][n - 1];
        recent_shift[lane][n] = recent_shift[lane][n - 1];
        recent_bits[lane][n] = recent_bits[lane][n - 1];
      end
      recent_low[lane][0] = low;
      recent_high[lane][0] = high;
      recent_shift[lane][0] = shift;
      recent_bits[lane][0] = bits;
      held_bits[lane] = bits | recent_bits[lane][1] | recent_bits[lane][2];
      held_low[lane] = min2(low, min2(recent_low[lane][1], recent_low[lane][2]));
      held_high[lane] = max2(high, max2(recent_high[lane][1], recent_high[lane][2]));
      held_shift[lane] = shift;
      if (recent_shift[lane][1] != shift || recent_shift[lane][2] != shift) begin
        held_shift[lane] = -1;
      end
    end else if (any_enabled) begin
      held_low[lane] = min2(held_low[lane], low);
      held_high[lane] = max2(held_high[lane], high);
      held_bits[lane] |= bits;
      if (shift != held_shift[lane]) begin
        held_shift[lane] = -1;
      end
    end
  endfunction

  // LANE LOOP STEP
  // One capture through the loop filter, with every control setting that an
  // open register write allows. The vote interval goes to the tile sum.
  task automatic lane_step(int lane, int capture, int vote_min, int vote_max, output int vote_low,
                           output int vote_high, output bit may_update);
    int settings;
    logic [31:0] setting [2];
    bit both;
    int new_i_low;
    int new_i_high;
    int step_low;
    int step_high;
    int low_v;
    int high_v;
    int kp;
    int ki;
    bit stale;
    bit held_zero;
    bit all_enabled;
    bit any_enabled;
    int shift;
    bit bit_doubt;
    setting[1] = lane_ctrl_at(lane, capture, both);
    setting[0] = both ? ctrl_old[lane] : setting[1];
    settings = both ? 2 : 1;
    stale = ctrl_old[lane][0] == 1'b0 && ctrl_new[lane][0] == 1'b1 && capture >= ctrl_from[lane] &&
            capture <= ctrl_to[lane] + 4;
    new_i_low = FOREVER;
    new_i_high = -FOREVER;
    step_low = FOREVER;
    step_high = -FOREVER;
    vote_low = FOREVER;
    vote_high = -FOREVER;
    may_update = ctrl_unknown[lane];
    held_zero = !ctrl_unknown[lane] && held_low[lane] == 0 && held_high[lane] == 0;
    bit_doubt = (held_bits[lane] & ~last_bits(lane, capture - 1)) != 0;
    if (ctrl_unknown[lane]) begin
      stale = 1'b1;
    end
    all_enabled = !ctrl_unknown[lane] && !stale;
    any_enabled = ctrl_unknown[lane];
    shift = ctrl_unknown[lane] ? -1 : -2;
    for (int n = 0; n < settings; n++) begin
      if (setting[n][0] == 1'b1) begin
        any_enabled = 1'b1;
        if (shift == -2) begin
          shift = int'(setting[n][18:12]);
        end else if (shift != int'(setting[n][18:12])) begin
          shift = -1;
        end
      end else begin
        all_enabled = 1'b0;
      end
    end
    track_held(lane, all_enabled, any_enabled, vote_min, vote_max, shift, last_bits(lane, capture));
    for (int n = 0; n < settings; n++) begin
      kp = int'(setting[n][14:12]);
      ki = int'(setting[n][18:16]);
      if (setting[n][0] == 1'b1) begin
        may_update = 1'b1;
      end
      if (setting[n][0] == 1'b0 && !ctrl_unknown[lane]) begin
        low_v = 0;
        high_v = 0;
        new_i_low = min2(new_i_low, i_low[lane]);
        new_i_high = max2(new_i_high, i_high[lane]);
        step_low = min2(step_low, 0);
        step_high = max2(step_high, 0);
      end else begin
        low_v = vote_min;
        high_v = vote_max;
        if (stale && !held_zero && held_shift[lane] == int'(setting[n][18:12]) && !ctrl_unknown[lane]) begin
          low_v = min2(low_v, held_low[lane]);
          high_v = max2(high_v, held_high[lane]);
        end else if (stale && !held_zero) begin
          low_v = -16;
          high_v = 16;
        end

        // The first word after the enable follows the held last bit.
        if (stale && bit_doubt) begin
          low_v = max2(low_v - 1, -16);
          high_v = min2(high_v + 1, 16);
        end
        if (stale) begin
          low_v = min2(low_v, 0);
          high_v = max2(high_v, 0);
        end
        if (setting[n][19] == 1'b0) begin
          new_i_low = min2(new_i_low, 0);
          new_i_high = max2(new_i_high, 0);
        end else begin
          new_i_low = min2(new_i_low, sat16(i_low[lane] + low_v * (1 << ki)));
          new_i_high = max2(new_i_high, sat16(i_high[lane] + high_v * (1 << ki)));
        end
        step_low = min2(step_low, low_v * (1 << kp) + (i_low[lane] >>> 6));
        step_high = max2(step_high, high_v * (1 << kp) + (i_high[lane] >>> 6));
        if (stale || ctrl_unknown[lane]) begin
          step_low = min2(step_low, 0);
          step_high = max2(step_high, 0);
          new_i_low = min2(new_i_low, i_low[lane]);
          new_i_high = max2(new_i_high, i_high[lane]);
        end
      end
      vote_low = min2(vote_low, low_v);
      vote_high = max2(vote_high, high_v);
    end
    i_low[lane] = new_i_low;
    i_high[lane] = new_i_high;
    p_low[lane] = (p_low[lane] + step_low) & 32'hFFFF;
    p_width[lane] = min2(p_width[lane] + step_high - step_low, 65536);
    if (capture > ctrl_to[lane] + 4 && ctrl_from[lane] != FOREVER) begin
      ctrl_old[lane] = ctrl_new[lane];
      ctrl_from[lane] = FOREVER;
      ctrl_to[lane] = FOREVER;
    end
  endtask

  // VOTE OF ONE RAW WORD
  // While swapped, the lane's data bits are the front end's edge samples and
  // its edge bit k is the front end's data sample k - 1. The bit before the
  // word is the last data bit of the word before, as that word selected it.
  function automatic int lane_vote(int lane, int capture, bit word_swap, bit previous_swap);
    logic [15:0] data_word;
    logic [15:0] edge_word;
    logic [15:0] data_before;
    logic [15:0] edge_before;
    logic [15:0] data;
    logic [15:0] edges;
    logic [15:0] previous;
    logic [15:0] transitions;
    logic [15:0] early;
    logic [15:0] late;
    data_word = data_ring[lane][capture & (RING - 1)];
    edge_word = edge_ring[lane][capture & (RING - 1)];
    data_before = data_ring[lane][(capture - 1) & (RING - 1)];
    edge_before = edge_ring[lane][(capture - 1) & (RING - 1)];
    data = word_swap ? edge_word : data_word;
    edges = word_swap ? {data_word[14:0], data_before[15]} : edge_word;
    previous = {data[14:0], previous_swap ? edge_before[15] : data_before[15]};
    transitions = data ^ previous;
    early = transitions & ~(edges ^ previous);
    late = transitions & ~(edges ^ data);
    return $countones(early) - $countones(late);
  endfunction

  // Vote range over the swaps of the word and of the word before that the
  // model does not know.
  task automatic vote_range(int lane, int capture, output int low, output int high);
    int word_swap;
    int previous_swap;
    int vote;
    word_swap = swap_ring[lane][(capture - SWAP_LAG) & (RING - 1)];
    previous_swap = swap_ring[lane][(capture - SWAP_LAG - 1) & (RING - 1)];
    low = FOREVER;
    high = -FOREVER;
    for (int s = 0; s < 2; s++) begin
      for (int t = 0; t < 2; t++) begin
        if ((word_swap == 2 || word_swap == s) && (previous_swap == 2 || previous_swap == t)) begin
          vote = lane_vote(lane, capture, s[0], t[0]);
          low = min2(low, vote);
          high = max2(high, vote);
        end
      end
    end
  endtask

  // SWAP FLAG AFTER AN UPDATE
  // Rises from clear on a new p of 112 to 15 through the wrap and falls from
  // set on 40 to 88. The result is 2 unless every p in the interval agrees.
  function automatic int swap_next(int current, int low, int width);
    int first;
    int count;
    int code;
    bit any_rise;
    bit all_rise;
    bit any_fall;
    bit all_fall;
    int from_clear;
    int from_set;
    first = low >> 9;
    count = min2(((low + width) >> 9) - first + 1, 128);
    any_rise = 1'b0;
    all_rise = 1'b1;
    any_fall = 1'b0;
    all_fall = 1'b1;
    for (int n = 0; n < count; n++) begin
      code = (first + n) & 127;
      if (code >= 112 || code <= 15) begin
        any_rise = 1'b1;
      end else begin
        all_rise = 1'b0;
      end
      if (code >= 40 && code <= 88) begin
        any_fall = 1'b1;
      end else begin
        all_fall = 1'b0;
      end
    end
    from_clear = all_rise ? 1 : (any_rise ? 2 : 0);
    from_set = all_fall ? 0 : (any_fall ? 2 : 1);
    if (current == 0) begin
      return from_clear;
    end
    if (current == 1) begin
      return from_set;
    end
    return (from_clear == from_set) ? from_clear : 2;
  endfunction

  // After any update p lies in 16 to 111 while swap is clear and outside 40
  // to 88 while it is set.
  function automatic bit swap_fits(int flag, int p_code);
    if (flag == 0) begin
      return p_code >= 16 && p_code <= 111;
    end
    return p_code < 40 || p_code > 88;
  endfunction

  // Code f that the port shows for the model's p and swap, or -1.
  function automatic int front_end_code(int lane);
    if (swap[lane] == 2) begin
      return -1;
    end
    return ((p_low[lane] >> 9) + 64 * swap[lane]) & 127;
  endfunction

  // LANE ADVANCE
  // One capture of a lane: reset while the tiles are held, else the loop
  // filter and then the swap flag from the new p.
  task automatic advance_lane(int lane, int capture, output int vote_low, output int vote_high);
    int held;
    int low;
    int high;
    bit may_update;
    held = hold_ring[capture & (RING - 1)];
    vote_range(lane, capture, low, high);
    if (held != 0) begin
      p_low[lane] = 0;
      p_width[lane] = 0;
      i_low[lane] = 0;
      i_high[lane] = 0;
      swap[lane] = 0;
      fresh[lane] = 1'b1;
      clear_held(lane);
      vote_low = (held == 2) ? 0 : min2(0, low);
      vote_high = (held == 2) ? 0 : max2(0, high);
      return;
    end
    lane_step(lane, capture, low, high, vote_low, vote_high, may_update);
    if (may_update) begin
      swap[lane] = swap_next(swap[lane], p_low[lane], p_width[lane]);
      fresh[lane] = 1'b0;
    end
  endtask

  // CODE AGAINST THE PORT
  // The port shows f = (p + 64 * swap) mod 128. Where the model does not
  // know the swap, it takes the one reading of the code that fits both its
  // p interval and the bounds of the flag.
  task automatic check_code(int lane, int observed, int observe, int capture, int predicted);
    int saved_low;
    int saved_width;
    int p_code;
    bit fits [2];
    if (swap[lane] != 2) begin
      p_code = (observed - 64 * swap[lane]) & 127;
      if (!narrow_phase(lane, p_code)) begin
        fail($sformatf("lane %0d: fe_pi_code %0d at sample %0d, model predicts %0d with swap %0d (capture %0d, width %0d)",
                       lane, observed, observe, predicted, swap[lane], capture, p_width[lane]));
        p_low[lane] = p_code << 9;
        p_width[lane] = 511;
      end
      return;
    end
    saved_low = p_low[lane];
    saved_width = p_width[lane];
    for (int s = 0; s < 2; s++) begin
      p_code = (observed - 64 * s) & 127;
      fits[s] = narrow_phase(lane, p_code) && swap_fits(s, p_code);
      p_low[lane] = saved_low;
      p_width[lane] = saved_width;
    end
    if (fits[0] && fits[1]) begin
      swap_doubts++;
      if (swap_doubts <= 10) begin
        $display("MODEL: lane %0d: fe_pi_code %0d at sample %0d fits either swap (p width %0d)", lane, observed,
                 observe, p_width[lane]);
      end
      return;
    end
    if (!fits[0] && !fits[1]) begin
      fail($sformatf("lane %0d: fe_pi_code %0d at sample %0d fits neither swap (capture %0d, p %0d width %0d)", lane,
                     observed, observe, capture, p_low[lane] >> 9, p_width[lane]));
      swap[lane] = 0;
      p_low[lane] = observed << 9;
      p_width[lane] = 511;
      return;
    end
    swap[lane] = fits[1] ? 1 : 0;
    void'(narrow_phase(lane, (observed - 64 * swap[lane]) & 127));
  endtask

  // LOOKAHEAD
  // The checked captures lag the port by LANE_LAG. The loop runs on past them
  // to the capture whose swap the next raw word carries, which is also the
  // code that STATUS shows now, and the model's state is then put back.
  // A change of swap with p at 64 or more steps the slip of that word.
  task automatic look_ahead();
    int saved_p_low;
    int saved_p_width;
    int saved_i_low;
    int saved_i_high;
    int saved_swap;
    bit saved_fresh;
    logic [31:0] saved_ctrl;
    int saved_from;
    int saved_to;
    int saved_held [2];
    int saved_shift;
    int saved_bits;
    int saved_recent [4][3];
    int swap_before;
    bit was_fresh;
    bit was_held;
    int vote_low;
    int vote_high;
    int first;
    int count;
    bit any_low;
    bit any_high;
    int direction;
    bit doubt;
    int last;
    int swap_after;
    int code_after;
    last = k - SWAP_LAG + 1;
    was_held = hold_ring[last & (RING - 1)] != 0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      saved_p_low = p_low[lane];
      saved_p_width = p_width[lane];
      saved_i_low = i_low[lane];
      saved_i_high = i_high[lane];
      saved_swap = swap[lane];
      saved_fresh = fresh[lane];
      saved_ctrl = ctrl_old[lane];
      saved_from = ctrl_from[lane];
      saved_to = ctrl_to[lane];
      saved_held[0] = held_low[lane];
      saved_held[1] = held_high[lane];
      saved_shift = held_shift[lane];
      for (int n = 0; n < 3; n++) begin
        saved_recent[0][n] = recent_low[lane][n];
        saved_recent[1][n] = recent_high[lane][n];
        saved_recent[2][n] = recent_shift[lane][n];
        saved_recent[3][n] = recent_bits[lane][n];
      end
      saved_bits = held_bits[lane];
      swap_before = swap[lane];
      was_fresh = fresh[lane];
      for (int capture = k - LANE_LAG + 1; capture <= last; capture++) begin
        swap_before = swap[lane];
        was_fresh = fresh[lane];
        advance_lane(lane, capture, vote_low, vote_high);
      end
      swap_after = swap[lane];
      code_after = p_low[lane] >> 9;
      word_swap_ring[lane][(k + 1) & (RING - 1)] = swap[lane];
      status_swap[lane] = swap[lane];
      status_code[lane] = -1;
      if (swap[lane] != 2 && (p_low[lane] >> 9) == ((p_low[lane] + p_width[lane]) >> 9)) begin
        status_code[lane] = front_end_code(lane);
      end

      // slip step of the next raw word
      direction = 0;
      doubt = 1'b0;
      if ((swap_before != swap[lane] || swap_before == 2) && !was_held && !was_fresh) begin
        if (swap_before == 2 || swap[lane] == 2) begin
          doubt = 1'b1;
        end else begin
          first = p_low[lane] >> 9;
          count = min2(((p_low[lane] + p_width[lane]) >> 9) - first + 1, 128);
          any_low = 1'b0;
          any_high = 1'b0;
          for (int n = 0; n < count; n++) begin
            if (((first + n) & 127) >= 64) begin
              any_high = 1'b1;
            end else begin
              any_low = 1'b1;
            end
          end
          if (any_high && any_low) begin
            doubt = 1'b1;
          end else if (any_high) begin
            direction = (swap[lane] == 1) ? 1 : -1;
          end
        end
      end

      p_low[lane] = saved_p_low;
      p_width[lane] = saved_p_width;
      i_low[lane] = saved_i_low;
      i_high[lane] = saved_i_high;
      swap[lane] = saved_swap;
      fresh[lane] = saved_fresh;
      ctrl_old[lane] = saved_ctrl;
      ctrl_from[lane] = saved_from;
      ctrl_to[lane] = saved_to;
      held_low[lane] = saved_held[0];
      held_high[lane] = saved_held[1];
      held_shift[lane] = saved_shift;
      for (int n = 0; n < 3; n++) begin
        recent_low[lane][n] = saved_recent[0][n];
        recent_high[lane][n] = saved_recent[1][n];
        recent_shift[lane][n] = saved_recent[2][n];
        recent_bits[lane][n] = saved_recent[3][n];
      end
      held_bits[lane] = saved_bits;

      if (doubt) begin
        step_doubt(lane);
      end
      if (direction != 0) begin
        pending_step[lane][(k + 1) & 3] = direction;
        if (lane == watch_lane) begin
          $display("MODEL: lane %0d swap %0d with p %0d steps the raw word of capture %0d by %0d", lane, swap_after,
                   code_after, k + 1, direction);
        end
      end
      if (direction != 0) begin
        carry_ahead(lane, direction);
      end
      if (direction > 0) begin
        wrap_up_count[lane]++;
      end else if (direction < 0) begin
        wrap_down_count[lane]++;
        if (wraps_in_flight[lane] < 4) begin
          wrap_down_at[lane][wraps_in_flight[lane]] = k;
          wraps_in_flight[lane]++;
        end else begin
          bit_slack[lane]++;
          word_slack[lane]++;
        end
        last_wrap_down[lane] = k;
        allowance[lane]++;
      end
    end
  endtask

  // LANE ERROR AHEAD OF A CARRY
  // A step whose carry would take the delay past its range raises the lane
  // error when its code leaves the code register, FE_CODE_DELAY + 4 edges
  // before the carry, so that the valid flag falls before the first word
  // sampled at that code. Slip and delay here already hold every step
  // before this one, so a step the other way still on its way leaves no
  // carry to foresee.
  task automatic carry_ahead(int lane, int direction);
    bit beyond;
    bit doubt;
    if (!locked[lane] || !lane_enabled_certain(lane) || ctrl_old[lane][3:2] != 2'b00 ||
        ctrl_new[lane][3:2] != 2'b00) begin
      return;
    end
    beyond = (direction > 0) ? slip[lane] == 15 && delay[lane] == 0 : slip[lane] == 0 && delay[lane] == MAX_DELAY;
    doubt = slip_unknown[lane] || delay_unknown[lane] || !loaded[lane] || override_open[lane] ||
            k < override_settled[lane] || k <= override_edge_to[lane];
    if (doubt) begin
      error_unknown[lane] = 1'b1;
      return;
    end
    if (!beyond) begin
      return;
    end
    lane_errors_seen++;
    lane_error[lane] = 1'b1;
    locked[lane] = 1'b0;
    lane_error_at = k;
    carry_foreseen[lane] = 1'b1;
    error_ahead_at[lane] = k;
    $display("MODEL: lane %0d error at sample %0d (slip step %0d of capture %0d will carry past the delay range)", lane,
             k, direction, k + 1);
  endtask

  // A slip step that the model cannot decide leaves the lane's slip, delay
  // and data unjudged until its next header match.
  task automatic step_doubt(int lane);
    swap_doubts++;
    if (swap_doubts <= 10) begin
      $display("MODEL: lane %0d: slip step of the raw word of capture %0d not known", lane, k + 1);
    end
    slip_unknown[lane] = 1'b1;
    delay_unknown[lane] = 1'b1;
    last_wrap_down[lane] = k;
    allowance[lane]++;
    if (locked[lane]) begin
      error_unknown[lane] = 1'b1;
    end
    if (attempt_active && matched[lane]) begin
      found_unknown[lane] = 1'b1;
    end
    if (checked[lane]) begin
      bits_unknown[lane] = 1'b1;
      words_unknown[lane] = 1'b1;
    end
    checked[lane] = 1'b0;
  endtask

  // LANE CODES
  task automatic process_lanes();
    int capture;
    int observe;
    int vote_low;
    int vote_high;
    int tile_low [N_TILES];
    int tile_high [N_TILES];
    int held;
    int observed;
    int predicted;
    bit exact;
    bit clamp_window;
    int total_low;
    int total_high;
    bit observe_quiet [LANE_LAG+1];
    int observe_held;
    bit observe_clamp;
    capture = k - LANE_LAG;
    held = hold_ring[capture & (RING - 1)];
    clamp_window = clamp_possible(capture + 5);
    for (int n = 1; n <= LANE_LAG; n++) begin
      observe_quiet[n] = hold_ring[(capture + n) & (RING - 1)] == 0 && !clamp_possible(capture + n);
    end
    observe = capture + lane_latency;
    observe_held = hold_ring[observe & (RING - 1)];
    observe_clamp = clamp_possible(observe);
    exact = 1'b1;
    for (int t = 0; t < N_TILES; t++) begin
      tile_low[t] = 0;
      tile_high[t] = 0;
    end
    for (int lane = 0; lane < N_LANES; lane++) begin
      advance_lane(lane, capture, vote_low, vote_high);
      tile_low[lane / LANES_PER_TILE] += vote_low;
      tile_high[lane / LANES_PER_TILE] += vote_high;
      if (p_width[lane] != 0 || i_low[lane] != i_high[lane]) begin
        exact = 1'b0;
      end

      // learning or checking
      predicted = front_end_code(lane);
      if (lane_latency == 0) begin
        if (held == 0 && p_width[lane] == 0 && swap[lane] != 2) begin
          for (int n = 1; n <= LANE_LAG; n++) begin
            if (observe_quiet[n] && int'(code_ring[lane][(capture + n) & (RING - 1)]) != predicted) begin
              lane_miss[n]++;
            end
          end
          if (predicted != predicted_last[lane]) begin
            lane_activity++;
          end
        end
      end else begin
        observed = int'(code_ring[lane][observe & (RING - 1)]);
        if (observe_held == 2) begin
          if (observed != 0) begin
            fail($sformatf("lane %0d: fe_pi_code %0d while the tiles are held, expected 0", lane, observed));
          end
        end else if (observe_held == 1 || held != 0) begin
          // code may still move or already be clamped
        end else if (observe_clamp && observed == 0) begin
          // clamped
        end else begin
          check_count++;
          check_code(lane, observed, observe, capture, predicted);
        end
      end
      predicted_last[lane] = predicted;
      if (swap[lane] == 1 && swap_ring[lane][(capture - 1) & (RING - 1)] == 0) begin
        swap_rises++;
      end
      if (swap[lane] == 0 && swap_ring[lane][(capture - 1) & (RING - 1)] == 1) begin
        swap_falls++;
      end
      swap_ring[lane][capture & (RING - 1)] = swap[lane];
    end

    // tile sums through the clamps
    total_low = 0;
    total_high = 0;
    for (int t = 0; t < N_TILES; t++) begin
      if (clamp_window) begin
        tile_low[t] = min2(tile_low[t], 0);
        tile_high[t] = max2(tile_high[t], 0);
      end
      total_low += tile_low[t];
      total_high += tile_high[t];
    end
    total_low_ring[capture & (RING - 1)] = total_low;
    total_high_ring[capture & (RING - 1)] = total_high;

    // pick the lane code latency once the codes have moved enough
    if (lane_latency == 0 && lane_activity >= 200) begin
      int best;
      int candidates;
      best = 0;
      candidates = 0;
      for (int n = 1; n <= LANE_LAG; n++) begin
        if (lane_miss[n] == 0) begin
          candidates++;
          if (best == 0) begin
            best = n;
          end
        end
      end
      if (candidates == 1) begin
        lane_latency = best;
        figure_lane_latency = best;
        $display("MODEL: lane code latency %0d edges (sample %0d)", best, k);
      end else begin
        learn_timeout++;
        if (learn_timeout == 3000) begin
          fail($sformatf("no single latency fits the lane codes (misses at 4..6: %0d %0d %0d)",
                         lane_miss[4], lane_miss[5], lane_miss[6]));
        end
        // judge the latency over the last 500 samples, so that a miss while
        // the predicted range was still wide is not held against it forever
        if (learn_timeout % 500 == 0) begin
          for (int n = 1; n <= LANE_LAG; n++) begin
            lane_miss[n] = 0;
          end
        end
      end
    end
  endtask

  // ILO CODE
  task automatic process_ilo();
    int capture;
    int observe;
    int observed;
    int gains;
    int gain [2];
    int new_low;
    int new_high;
    bit override_both;
    bit override_on;
    logic [7:0] override_code;
    logic [7:0] override_other;
    capture = k - ILO_LAG;
    if (reset_ring[capture & (RING - 1)] != 0) begin
      a_low = A_RESET;
      a_high = A_RESET;
    end else begin
      gain[0] = min2(int'(ilo_old[3:0]), 7);
      gain[1] = min2(int'(ilo_new[3:0]), 7);
      gains = (capture >= ilo_from - 10 && capture <= ilo_to + 1) ? 2 : 1;
      if (capture > ilo_to + 1) begin
        gain[0] = gain[1];
      end
      new_low = FOREVER;
      new_high = -FOREVER;
      for (int n = 0; n < gains; n++) begin
        new_low = min2(new_low, clamp_a(a_low + total_low_ring[capture & (RING - 1)] * (1 << gain[n])));
        new_high = max2(new_high, clamp_a(a_high + total_high_ring[capture & (RING - 1)] * (1 << gain[n])));
      end
      a_low = new_low;
      a_high = new_high;
    end

    if (ilo_latency == 0) begin
      if (a_low == a_high && reset_ring[capture & (RING - 1)] == 0) begin
        for (int n = 1; n <= ILO_LAG; n++) begin
          observe = capture + n;
          if (reset_ring[observe & (RING - 1)] == 0 && !ilo_override_possible(observe)) begin
            if (int'(ilo_ring[observe & (RING - 1)]) != (a_low >> 12)) begin
              ilo_miss[n]++;
            end
          end
        end
        if ((a_low >> 12) != ilo_predicted_last) begin
          ilo_activity++;
        end
        ilo_predicted_last = a_low >> 12;
      end
      if (ilo_activity >= 16) begin
        int best;
        int candidates;
        best = 0;
        candidates = 0;
        for (int n = 1; n <= ILO_LAG; n++) begin
          if (ilo_miss[n] == 0) begin
            candidates++;
            if (best == 0) begin
              best = n;
            end
          end
        end
        if (candidates == 1) begin
          ilo_latency = best;
          figure_ilo_latency = best;
          $display("MODEL: ILO code latency %0d edges (sample %0d)", best, k);
        end else if (ilo_activity == 1500) begin
          fail($sformatf("no single latency fits the ILO code (misses at 8..10: %0d %0d %0d)",
                         ilo_miss[8], ilo_miss[9], ilo_miss[10]));
        end
      end
      return;
    end

    observe = capture + ilo_latency;
    observed = int'(ilo_ring[observe & (RING - 1)]);
    override_on = ilo_override_at(observe, override_both, override_code, override_other);
    if (reset_ring[observe & (RING - 1)] == 1) begin
      return;
    end
    if (reset_ring[observe & (RING - 1)] == 2) begin
      if (observed != 128) begin
        fail($sformatf("fe_ilo_code %0d during rx reset, expected 128", observed));
      end
      return;
    end
    if (override_on && !override_both) begin
      if (observed != int'(override_code)) begin
        fail($sformatf("fe_ilo_code %0d, expected the override code %0d", observed, override_code));
      end
      return;
    end
    if (override_both && ((ilo_new[8] && observed == int'(override_code)) ||
                          (ilo_old[8] && observed == int'(override_other)))) begin
      return;
    end
    check_count++;
    new_low = max2(a_low, observed << 12);
    new_high = min2(a_high, (observed << 12) + 4095);
    if (new_low > new_high) begin
      fail($sformatf("fe_ilo_code %0d at sample %0d, model allows %0d to %0d", observed, observe,
                     a_low >> 12, a_high >> 12));
      new_low = observed << 12;
      new_high = (observed << 12) + 4095;
    end
    a_low = new_low;
    a_high = new_high;
  endtask

  function automatic bit ilo_override_possible(int index);
    bit both;
    logic [7:0] code;
    logic [7:0] other;
    return ilo_override_at(index, both, code, other) || both;
  endfunction

  // Override state at a sample. Inside an open ILO write both settings are
  // possible: the result is then 0, with both set and the two codes given
  // (a setting without override gives the code 8'hxx never matched).
  function automatic bit ilo_override_at(int index, output bit both, output logic [7:0] code,
                                         output logic [7:0] other);
    bit window;
    window = index >= ilo_from - 2 && index <= ilo_to + 3;
    both = window && (ilo_old[8] || ilo_new[8]) && ilo_old[23:8] != ilo_new[23:8];
    code = ilo_new[23:16];
    other = ilo_old[23:16];
    if (index > ilo_to + 3) begin
      return ilo_new[8];
    end
    if (both) begin
      return 1'b0;
    end
    code = ilo_old[23:16];
    return ilo_old[8];
  endfunction

  // CHECKER ARMING
  // The rise of the attempt flag disarms every checker. A lane whose HEADER
  // the far end does not send can neither arm again nor find the header, so
  // its armed and locked bits are known low for the rest of the attempt.
  function automatic bit header_absent(int lane);
    return !header_open[lane] && header_reg[lane] != far_header;
  endfunction

  function automatic void rise_arming(int lane);
    armed[lane] = 1'b0;
    if (header_absent(lane) && lane_enabled_certain(lane)) begin
      armed_zero_from[lane] = min2(armed_zero_from[lane], k + 4);
      if (locked_zero_from[lane] == FOREVER) begin
        locked_zero_from[lane] = window_start + 3;
      end
    end else begin
      armed_zero_from[lane] = FOREVER;
      locked_zero_from[lane] = FOREVER;
    end
  endfunction

  // A disabled lane, or check_en low outside an attempt, disarms the checker.
  function automatic void watch_disarm(int lane);
    bit check_off;
    if (!lane_enabled_certain(lane)) begin
      locked_zero_from[lane] = FOREVER;
    end
    if (ctrl_from[lane] != FOREVER || ctrl_unknown[lane]) begin
      return;
    end
    check_off = !ctrl_old[lane][1] && !attempt_active && (fall_at < 0 || k > fall_at + 4);
    if (!ctrl_old[lane][0] || check_off) begin
      armed[lane] = 1'b0;
      counting[lane] = 1'b0;
      armed_zero_from[lane] = min2(armed_zero_from[lane], k);
    end
  endfunction

  // A disabled lane is never locked, since its datapath stops while the
  // stream goes on, and one disabled after its header match drops the delay
  // load that it had pending.
  function automatic void watch_disable(int lane);
    bit off_possible;
    off_possible = ctrl_unknown[lane] || !ctrl_old[lane][0] || (ctrl_from[lane] != FOREVER && !ctrl_new[lane][0]);
    if (!off_possible) begin
      return;
    end
    if (lane_disabled_certain(lane)) begin
      locked[lane] = 1'b0;
    end
    if (attempt_active && matched[lane] && !loaded[lane] && !pending_dropped[lane]) begin
      pending_dropped[lane] = 1'b1;
      if (!lane_disabled_certain(lane)) begin
        found_unknown[lane] = 1'b1;
      end
    end
  endfunction

  // ARRIVAL AS THE TILES SEE IT
  // The lane keeps its arrival exact, carries included, and STATUS and the
  // tile's latest arrival take it within 0 to 255, in the DUT's count.
  function automatic int arrival_seen(int lane);
    return min2(max2(arrival[lane] + arrival_offset, 0), 255) - arrival_offset;
  endfunction

  // CAPTURE: VOTES, HEADER SEARCH AND DESKEW
  task automatic capture_lanes();
    logic [15:0] data;
    int word_swap;
    int offset;
    int other;
    int relative;
    bit searching;
    bit step_now;
    searching = attempt_active && k >= window_start - 8 && k <= window_end + 8;
    for (int lane = 0; lane < N_LANES; lane++) begin
      data_ring[lane][k & (RING - 1)] = fe_data[lane*WORD_W +: WORD_W];
      edge_ring[lane][k & (RING - 1)] = fe_edge[lane*WORD_W +: WORD_W];
      word_swap = word_swap_ring[lane][k & (RING - 1)];
      data = (word_swap == 1) ? fe_edge[lane*WORD_W +: WORD_W] : fe_data[lane*WORD_W +: WORD_W];
      if (word_swap == 2) begin
        unknown_words[lane] = 3;
      end

      // header search
      // A match across the start of a stepped raw word is dropped. The step
      // of the newest word reaches the aligner after the slip load, so it is
      // taken after the search.
      step_now = pending_step[lane][k & 3] != 0;
      if (searching && !matched[lane] && lane_enabled_certain(lane)) begin
        if (unknown_words[lane] > 0) begin
          found_unknown[lane] = 1'b1;
        end
        offset = stepped_match(header_offset({data, raw_1[lane], raw_2[lane]}, header_reg[lane]), step_now,
                               step_1[lane]);
        other = stepped_match(header_offset({data, raw_1[lane], raw_2[lane]}, header_next[lane]), step_now,
                              step_1[lane]);
        if (header_open[lane] && other != offset) begin
          found_unknown[lane] = 1'b1;
          if (offset < 0) begin
            offset = other;
          end
        end
        if (offset >= 0) begin
          relative = k - window_start;
          if (arrival_offset_known && relative + arrival_offset < 0) begin
            // before the window: not a match
          end else begin
            if (lane == watch_lane) begin
              $display("MODEL: lane %0d header at capture %0d offset %0d arrival %0d", lane, k, offset, relative);
            end
            matched[lane] = 1'b1;
            found[lane] = 1'b1;
            slip[lane] = offset;
            slip_unknown[lane] = 1'b0;
            arrival[lane] = relative;
            found_unknown[lane] = found_unknown[lane] ||
                                  (!arrival_offset_known && (relative < 6 || relative > window_end - window_start - 8));
            if (arrival_offset_known && relative + arrival_offset >= window_end - window_start) begin
              matched[lane] = 1'b0;
              found[lane] = 1'b0;
            end
          end
        end
      end

      // slip steps from swap changes
      if (step_now) begin
        slip_step(lane, pending_step[lane][k & 3]);
        pending_step[lane][k & 3] = 0;
      end
      raw_2[lane] = raw_1[lane];
      raw_1[lane] = data;
      step_1[lane] = step_now;
      if (unknown_words[lane] > 0) begin
        unknown_words[lane]--;
      end
    end
  endtask

  function automatic int stepped_match(int offset, bit newest_step, bit middle_step);
    if (middle_step || (newest_step && offset > 0)) begin
      return -1;
    end
    return offset;
  endfunction

  // SLIP STEP AND CARRY
  task automatic slip_step(int lane, int direction);
    int carry;
    bit override_doubt;
    bit foreseen;
    carry = 0;

    // Under a slip override the aligner neither steps nor carries. It takes
    // the enable a cycle after CTRL, so a step near a write that changes it
    // may or may not act.
    override_doubt = override_open[lane] || k < override_settled[lane] || ctrl_unknown[lane];
    if (!override_doubt && ctrl_old[lane][2]) begin
      return;
    end
    if (override_doubt) begin
      slip_unknown[lane] = 1'b1;
    end
    last_step_at[lane] = k;

    // Under a slip override the aligner neither steps nor carries, and the
    // lane's words move by the bit that the step adds or loses. Slip, delay
    // and data are then left unjudged until the next header match.
    if (ctrl_old[lane][2] || ctrl_new[lane][2] || k <= override_edge_to[lane]) begin
      slip_unknown[lane] = 1'b1;
      delay_unknown[lane] = 1'b1;
      unaligned_ok[lane] = 1'b1;
      if (checked[lane]) begin
        bits_unknown[lane] = 1'b1;
        words_unknown[lane] = 1'b1;
      end
      checked[lane] = 1'b0;
      if (lane == watch_lane) begin
        $display("MODEL: lane %0d slip step %0d at capture %0d under a slip override", lane, direction, k);
      end
      return;
    end
    slip[lane] = slip[lane] + direction;
    if (slip[lane] > 15) begin
      slip[lane] = 0;
      carry = -1;
      last_carry_up[lane] = k;
    end
    if (slip[lane] < 0) begin
      slip[lane] = 15;
      carry = 1;
      last_carry_down[lane] = k;
    end
    if (lane == watch_lane) begin
      $display("MODEL: lane %0d slip step %0d at capture %0d, slip now %0d, carry %0d", lane, direction, k, slip[lane],
               carry);
    end
    if (carry == 0) begin
      return;
    end
    foreseen = carry_foreseen[lane];
    carry_foreseen[lane] = 1'b0;
    if (override_doubt) begin
      delay_unknown[lane] = 1'b1;
      error_unknown[lane] = 1'b1;
      return;
    end
    carry_count[lane]++;
    if (attempt_active && matched[lane] && !loaded[lane]) begin
      if (k > window_end - 2) begin
        delay_unknown[lane] = 1'b1;
      end else begin
        carries_before_load++;
        attempt_carry = 1'b1;
        if (carry > 0) begin
          attempt_carry_down = 1'b1;
        end else begin
          attempt_carry_up = 1'b1;
        end
        $display("MODEL: lane %0d slip carry %0d between its header match and the delay load (capture %0d)", lane,
                 carry, k);
      end
      arrival[lane] = arrival[lane] - carry;
      return;
    end
    if (!loaded[lane]) begin
      delay_unknown[lane] = 1'b1;
      return;
    end
    if (attempt_active && k < window_end + 30) begin
      delay_unknown[lane] = 1'b1;
      error_unknown[lane] = 1'b1;
      return;
    end
    delay[lane] = delay[lane] + carry;
    carries_after_load++;
    if (lane == watch_lane || delay[lane] == 0 || delay[lane] == MAX_DELAY) begin
      $display("MODEL: lane %0d slip carry %0d moves its delay to %0d (capture %0d)", lane, carry, delay[lane], k);
    end
    // A carry past the range that was foreseen raised the lane error at its
    // launch, and the lane's words stay judged while ad_valid is high.
    if (delay[lane] < 0 || delay[lane] > MAX_DELAY) begin
      delay[lane] = (delay[lane] < 0) ? 0 : MAX_DELAY;
      if (!foreseen) begin
        lane_errors_seen++;
        if (lane_enabled_certain(lane) && locked[lane]) begin
          lane_error[lane] = 1'b1;
          locked[lane] = 1'b0;
          lane_error_at = k;
          $display("MODEL: lane %0d error at sample %0d (slip carry %0d past the delay range)", lane, k, carry);
        end
      end
    end
  endtask

  // WRAP-DOWN SLACK
  // The checker counts the bit that a wrap down loses. The model counts it
  // too when the word leaves as valid data of a checked lane, which it does
  // within 40 samples; otherwise the counters may differ by one.
  task automatic settle_wraps();
    bit seen;
    for (int lane = 0; lane < N_LANES; lane++) begin
      while (wraps_in_flight[lane] > 0 && wrap_down_at[lane][0] <= k - 40) begin
        seen = checked[lane] && counting[lane] && !attempt_active;
        for (int n = wrap_down_at[lane][0]; n <= k; n++) begin
          seen = seen && valid_history[n & (RING - 1)];
        end
        if (!seen) begin
          bit_slack[lane]++;
          word_slack[lane]++;
        end
        for (int n = 1; n < wraps_in_flight[lane]; n++) begin
          wrap_down_at[lane][n - 1] = wrap_down_at[lane][n];
        end
        wraps_in_flight[lane]--;
      end
    end
  endtask

  // ATTEMPTS
  task automatic track_attempts();
    int latest;
    int target;
    bit all_found;
    bit all_locked;
    int enabled;
    if (reset_since >= 0 || hold_ring[k & (RING - 1)] == 2) begin
      if (attempt_active) begin
        attempt_active = 1'b0;
        decided = 1'b1;
        outcome_unknown = 1'b1;
        judge_at = -1;
        data_locked = 1'b0;
      end
      return;
    end
    if (powerup_pending && control_reg[1]) begin
      powerup_paused = 1'b1;
    end
    if (ad_train === 1'b1 && train_last !== 1'b1 && wake_pending && !wake_skipped()) begin
      wake_pending = 1'b0;
      waking = 1'b1;
      wake_rise = k;
      wakes++;
      if (powerup_pending && !powerup_paused && good_rise > 0 && !loose_timing && k - good_rise != WAKE_SPAN) begin
        fail($sformatf("wake request %0d cycles after the rail good rise, expected %0d", k - good_rise, WAKE_SPAN));
      end
    end else if (ad_train !== 1'b1 && train_last === 1'b1 && waking) begin
      waking = 1'b0;
      wake_gap = 1'b1;
      wake_fall = k;
      if (!loose_timing && !power_down_pending && hold_ring[k & (RING - 1)] == 0 && k - wake_rise != WAKE_HIGH) begin
        fail($sformatf("wake request high %0d cycles, expected %0d", k - wake_rise, WAKE_HIGH));
      end
    end else if (ad_train === 1'b1 && train_last !== 1'b1) begin
      wake_pending = 1'b0;
      if (wake_gap) begin
        wake_gap = 1'b0;
        if (!loose_timing && k - wake_fall != WAKE_GAP) begin
          fail($sformatf("first attempt %0d cycles after the wake request fell, expected %0d", k - wake_fall,
                         WAKE_GAP));
        end
      end
      if (powerup_pending && !powerup_paused && good_rise > 0) begin
        if (powerup_span < 0) begin
          powerup_span = k - good_rise;
          $display("MODEL: first attempt %0d cycles after the rail good rise", powerup_span);
        end
        if (!loose_timing && k - good_rise != FIRST_ATTEMPT_SPAN) begin
          fail($sformatf("first attempt %0d cycles after the rail good rise, expected %0d", k - good_rise,
                         FIRST_ATTEMPT_SPAN));
        end else if (k - good_rise < SETTLE_CYCLES + TILE_RESET_CYCLES + FLUSH_CYCLES + 3) begin
          fail($sformatf("first attempt only %0d cycles after the rail good rise", k - good_rise));
        end
      end
      check_rise_cause();
      previous_rise = rise_at;
      rise_at = k;
      attempt_active = 1'b1;
      attempts++;
      attempt_lead = max2(int'(lead_reg[7:0]), 1);
      attempt_tail = max2(int'(tail_reg[7:0]), 1);
      attempt_length = max2(int'(length_reg[7:0]), 1);
      window_start = k - 1 + attempt_lead;
      window_end = window_start + attempt_length;
      decided = 1'b0;
      attempt_carry = 1'b0;
      attempt_carry_up = 1'b0;
      attempt_carry_down = 1'b0;
      powerup_pending = 1'b0;
      retrain_written = -1000;
      for (int lane = 0; lane < N_LANES; lane++) begin
        matched[lane] = 1'b0;
        found_unknown[lane] = 1'b0;
        pending_dropped[lane] = 1'b0;
        rise_arming(lane);
      end
    end
    for (int lane = 0; lane < N_LANES; lane++) begin
      watch_disarm(lane);
      watch_disable(lane);
    end
    if (ad_train !== 1'b1 && train_last === 1'b1 && !wake_gap) begin
      previous_fall = fall_at;
      fall_at = k;
      attempt_active = 1'b0;
      judge_at = k + 22;
      judged_rise = rise_at;
      judged_span = attempt_lead + attempt_length + attempt_tail;
      judged_tail = attempt_tail;
      if (!decided) begin
        if (!power_down_pending && hold_ring[k & (RING - 1)] == 0) begin
          fail($sformatf("ad_train fell at sample %0d before the window closed (window end %0d)", k, window_end));
        end
        decided = 1'b1;
        outcome_unknown = 1'b1;
        predicted_ok = 1'b0;
      end
      if (power_down_pending) begin
        predicted_ok = 1'b0;
        outcome_unknown = 1'b1;
      end
      data_locked = predicted_ok || outcome_unknown;
      offset_known = 1'b0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        checked[lane] = data_locked && lane_enabled_certain(lane) && locked[lane] && ctrl_old[lane][3:2] == 2'b00;
        unaligned_ok[lane] = ctrl_old[lane][3:2] != 2'b00 || ctrl_new[lane][3:2] != 2'b00;
        if (checked[lane] && ctrl_new[lane][1]) begin
          armed[lane] = 1'b1;
          armed_zero_from[lane] = FOREVER;
          counting[lane] = 1'b1;
        end else if (checked[lane]) begin
          armed[lane] = 1'b0;
          armed_zero_from[lane] = min2(armed_zero_from[lane], k + 4);
        end
      end
      if (data_locked) begin
        valid_expected_by = k + 2 * MAX_DELAY + 40;
      end
    end

    // window start clears lock
    if (attempt_active && k == window_start) begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        locked[lane] = 1'b0;
        if (!matched[lane]) begin
          found[lane] = 1'b0;
        end
        lane_error[lane] = 1'b0;
        error_unknown[lane] = 1'b0;
        loaded[lane] = 1'b0;
        delay_unknown[lane] = 1'b0;
      end
    end

    // gather, target and lock
    if (attempt_active && !decided && k == window_end + 12) begin
      latest = -1000;
      all_found = 1'b1;
      enabled = 0;
      outcome_unknown = 1'b0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (!lane_enabled_certain(lane)) begin
          if (ctrl_from[lane] != FOREVER || ctrl_unknown[lane]) begin
            outcome_unknown = 1'b1;
          end
          continue;
        end
        enabled++;
        if (found_unknown[lane]) begin
          outcome_unknown = 1'b1;
        end
        if (found[lane] && matched[lane]) begin
          latest = max2(latest, arrival_seen(lane));
        end else begin
          all_found = 1'b0;
        end
      end
      target = min2(latest + 1, 255 - arrival_offset);
      all_locked = all_found && enabled > 0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (!lane_enabled_certain(lane)) begin
          continue;
        end
        loaded[lane] = 1'b1;
        if (found[lane] && matched[lane] && !pending_dropped[lane] && target - arrival[lane] >= 0 &&
            target - arrival[lane] <= MAX_DELAY - 1) begin
          delay[lane] = target - arrival[lane];
          locked[lane] = 1'b1;
        end else begin
          locked[lane] = 1'b0;
        end
        if (!locked[lane]) begin
          all_locked = 1'b0;
        end
      end
      if (latest > -1000) begin
        deskew_latest = latest;
        deskew_target = target;
        deskew_valid = 1'b1;
      end
      predicted_ok = all_locked;
      decided = 1'b1;
      if (!predicted_ok) begin
        failures = min2(failures + 1, 255);
        failed_attempts++;
      end
      begin
        int not_found;
        int out_of_range;
        int first_bad;
        not_found = 0;
        out_of_range = 0;
        first_bad = -1;
        for (int lane = 0; lane < N_LANES; lane++) begin
          if (lane_enabled_certain(lane) && !locked[lane]) begin
            if (found[lane]) begin
              out_of_range++;
            end else begin
              not_found++;
            end
            if (first_bad < 0) begin
              first_bad = lane;
            end
          end
        end
        $display("MODEL: attempt %0d at sample %0d predicted %s (latest arrival %0d, %0d lanes without header, %0d out of range, first %0d)%s",
                 attempts, rise_at, predicted_ok ? "to lock" : "to fail", latest, not_found, out_of_range, first_bad,
                 outcome_unknown ? ", outcome not certain" : "");
      end
    end

    // judge the outcome from the port
    if (judge_at == k) begin
      bit retried;
      retried = rise_at > fall_at && rise_at - fall_at >= 12 && rise_at - fall_at <= 22;
      if (!outcome_unknown) begin
        if (retried == predicted_ok) begin
          fail($sformatf("attempt from sample %0d %s but the model predicts it %s", previous_rise_for_judge(),
                         retried ? "was repeated" : "was not repeated", predicted_ok ? "locks" : "fails"));
        end
      end
      if (!retried && !outcome_unknown && predicted_ok) begin
        check_attempt_length(1'b1);
        successes++;
        if (attempt_carry) begin
          carried_locks++;
        end
        if (attempt_carry_up) begin
          carried_up_locks++;
        end
        if (attempt_carry_down) begin
          carried_down_locks++;
        end
      end else if (retried) begin
        check_attempt_length(1'b0);
      end
      last_failed = retried;
    end

    if (valid_expected_by == k) begin
      if (!data_locked) begin
        valid_expected_by = -1;
      end else if (first_valid_after_fall < 0 && !power_down_pending && hold_ring[k & (RING - 1)] == 0 &&
                   !attempt_active) begin
        fail($sformatf("ad_valid still low %0d cycles after a locking attempt ended", k - fall_at));
      end
    end
  endtask

  function automatic void clear_wake();
    wake_pending = 1'b1;
    waking = 1'b0;
    wake_gap = 1'b0;
  endfunction

  function automatic bit wake_skipped();
    return no_wake;
  endfunction

  function automatic int previous_rise_for_judge();
    return (rise_at > fall_at) ? previous_rise : rise_at;
  endfunction

  task automatic check_attempt_length(bit success);
    int attempt_rise;
    int gather;
    attempt_rise = judged_rise;
    gather = fall_at - (attempt_rise - 1 + judged_span - judged_tail);
    if (success) begin
      gather = gather - judged_tail;
    end
    if (gather != ATTEMPT_GATHER) begin
      fail($sformatf("attempt from sample %0d: ad_train high %0d cycles, %0d more than lead, window%s (expected %0d)",
                     attempt_rise, fall_at - attempt_rise, gather - 1, success ? " and tail" : "", ATTEMPT_GATHER - 1));
    end
    if (!success && rise_at > fall_at && rise_at - fall_at != RETRY_GAP) begin
      fail($sformatf("attempt repeated %0d cycles after a failure, expected %0d", rise_at - fall_at, RETRY_GAP));
    end
  endtask

  task automatic check_rise_cause();
    bit cause;
    cause = powerup_pending || (k - retrain_written < 400) || (k - lane_error_at < 120);
    if (last_failed && fall_at > 0 && k - fall_at >= 12 && k - fall_at <= 22) begin
      cause = 1'b1;
    end
    if (control_reg[2] && period_reg != 0) begin
      cause = 1'b1;
    end
    if (fall_at > 0 && k - fall_at >= 12 && k - fall_at <= 22 && decided && !predicted_ok) begin
      cause = 1'b1;
    end
    if (outcome_unknown || top_unknown[1] || top_unknown[3]) begin
      cause = 1'b1;
    end
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (ctrl_from[lane] != FOREVER || error_unknown[lane]) begin
        cause = 1'b1;
      end
    end
    if (!cause) begin
      fail($sformatf("ad_train rose at sample %0d with no cause for an attempt", k));
    end
  endtask

  // FOUND FLAGS AT THE TOP
  // Each tile's flag is taken once an attempt, with the target, and holds
  // until the next attempt takes it again. The rx reset and the tiles'
  // power-down clear it.
  task automatic track_found();
    bit value;
    bit known;
    int lane;
    if ((reset_since >= 0 && k - reset_since >= 6) || hold_ring[k & (RING - 1)] == 2) begin
      for (int t = 0; t < N_TILES; t++) begin
        tile_found[t] = 1'b0;
        tile_found_known[t] = 1'b1;
      end
      return;
    end
    if (reset_since >= 0 || hold_ring[k & (RING - 1)] != 0 || power_down_pending || !control_reg[0]) begin
      for (int t = 0; t < N_TILES; t++) begin
        tile_found_known[t] = 1'b0;
      end
      return;
    end
    if (!attempt_active || k != window_end + 12) begin
      return;
    end
    for (int t = 0; t < N_TILES; t++) begin
      value = 1'b1;
      known = 1'b1;
      for (int n = 0; n < LANES_PER_TILE; n++) begin
        lane = t * LANES_PER_TILE + n;
        if (ctrl_from[lane] != FOREVER || ctrl_unknown[lane]) begin
          known = 1'b0;
        end else if (ctrl_old[lane][0]) begin
          known = known && !found_unknown[lane];
          value = value && found[lane];
        end
      end
      tile_found[t] = value;
      tile_found_known[t] = known;
    end
  endtask

  // INJECTED ERRORS
  // A CTRL write with bit 20 inverts bit 0 of the word that the checker
  // compares at the write's edge. The model does not know that edge within
  // the write, so it takes the outcome from every word that the lane puts
  // out from the write on: one more bit and word if all of them were
  // correct, one fewer if each had bit 0 alone wrong. The counters add
  // nothing where check_en or the lane is low before or after the write.
  function automatic void open_inject(int lane, logic [31:0] word);
    inject_open[lane] = 1'b1;
    inject_from[lane] = k - 4;
    inject_to[lane] = FOREVER;
    inject_counts[lane] = 1'b0;
    inject_doubt[lane] = 1'b0;
    if (ctrl_unknown[lane] || ctrl_from[lane] != FOREVER) begin
      inject_doubt[lane] = 1'b1;
    end else if (!ctrl_new[lane][0] || !ctrl_new[lane][1] || !word[0] || !word[1]) begin
      return;
    end else if (counting[lane] && checked[lane]) begin
      inject_counts[lane] = 1'b1;
    end else if (k < armed_zero_from[lane]) begin
      inject_doubt[lane] = 1'b1;
    end
  endfunction

  task automatic settle_injects();
    bit all_correct;
    bit all_bit0;
    int sample_class;
    int change;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (!inject_open[lane] || inject_to[lane] == FOREVER || k < inject_to[lane] + INJECT_SETTLE) begin
        continue;
      end
      inject_open[lane] = 1'b0;
      if (inject_counts[lane]) begin
        all_correct = 1'b1;
        all_bit0 = 1'b1;
        for (int n = inject_from[lane]; n <= k; n++) begin
          sample_class = word_class[lane][n % CLASS_RING];
          all_correct = all_correct && sample_class == 0;
          all_bit0 = all_bit0 && sample_class == 1;
        end

        // A carry up in the write leaves its edge without a word to compare.
        if (last_carry_up[lane] >= inject_from[lane] - 12 && last_carry_up[lane] <= inject_to[lane] + 4) begin
          inject_doubt[lane] = 1'b1;
        end
        if (attempt_active || (rise_at >= inject_from[lane] - 4 && rise_at <= inject_to[lane] + 4)) begin
          inject_doubt[lane] = 1'b1;
        end
        if (!all_correct && !all_bit0) begin
          inject_doubt[lane] = 1'b1;
        end
        if (!inject_doubt[lane]) begin
          change = all_correct ? 1 : -1;
          bit_errors[lane] += change;
          word_errors[lane] += change;
          injects_counted++;
          if (lane == watch_lane) begin
            $display("MODEL: lane %0d injected error counts %0d at sample %0d", lane, change, k);
          end
        end
      end
      if (inject_doubt[lane]) begin
        bits_unknown[lane] = 1'b1;
        words_unknown[lane] = 1'b1;
        $display("MODEL: lane %0d injected error in a write from sample %0d to %0d not predicted, counters not judged",
                 lane, inject_from[lane], inject_to[lane]);
      end
    end
  endtask

  // POWER AND RESET
  task automatic track_power();
    int settled;
    if (rx_rst_n !== 1'b1) begin
      if (reset_since < 0) begin
        reset_since = k;
      end
    end else begin
      if (reset_since >= 0) begin
        reset_release = k;
      end
      reset_since = -1;
    end
    reset_ring[k & (RING - 1)] = (reset_since < 0) ? 0 : ((k - reset_since < 12) ? 1 : 2);
    if (reset_since >= 0 && k - reset_since == 12) begin
      reset_top_registers();
      powerup_pending = 1'b1;
      powerup_paused = 1'b0;
      clear_wake();
      attempt_active = 1'b0;
      decided = 1'b1;
      judge_at = -1;
      data_locked = 1'b0;
      last_failed = 1'b0;
      pause_waiting = 1'b0;
    end

    if (rx_rst_n !== 1'b1 || pwr_rx_on !== 1'b1) begin
      if (hold_since < 0) begin
        hold_since = k;
      end
    end else begin
      hold_since = -1;
    end
    settled = (hold_since < 0) ? 0 : ((k - hold_since < 16) ? 1 : 2);
    hold_ring[k & (RING - 1)] = settled;
    if (hold_since >= 0 && k - hold_since == 16) begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        reset_lane(lane);
        reset_lane_registers(lane);
      end
      attempt_active = 1'b0;
      decided = 1'b1;
      judge_at = -1;
      data_locked = 1'b0;
      powerup_pending = 1'b1;
      powerup_paused = 1'b0;
      clear_wake();
      power_down_pending = 1'b0;
      offset_known = 1'b0;
      tiles_ready = 1'b0;
      attempt_seen = 1'b0;
    end

    if (pwr_rx_on === 1'b1 && on_last !== 1'b1) begin
      on_rise = k;
      if (on_fall >= 0 && k - on_fall < MIN_OFF_CYCLES && reset_since < 0) begin
        fail($sformatf("pwr_rx_on rose %0d cycles after it fell, minimum %0d", k - on_fall, MIN_OFF_CYCLES));
      end
    end
    if (pwr_rx_on !== 1'b1 && on_last === 1'b1) begin
      on_fall = k;
      check_down_order();
    end
    if (pwr_rx_good === 1'b1 && good_last !== 1'b1) begin
      good_rise = k;
    end
    if (pwr_rx_on === 1'b1 && pwr_rx_good !== 1'b1 && tiles_ready) begin
      power_down_pending = 1'b1;
    end
    if (attempt_active && pwr_rx_on === 1'b1) begin
      attempt_seen = 1'b1;
    end

    // The tiles answer from RELEASE on, which comes ON_EDGES - 1 edges after
    // the rail good rise.
    if ((attempt_active && pwr_rx_on === 1'b1) ||
        (pwr_rx_on === 1'b1 && pwr_rx_good === 1'b1 && good_rise >= 0 && k - good_rise >= ON_EDGES - 1 &&
         reset_since < 0 && settled == 0 && !power_down_pending)) begin
      tiles_ready = 1'b1;
    end
    clamp_ring[k & (RING - 1)] = settled != 0 || power_down_pending || pwr_rx_good !== 1'b1 || !tiles_ready;
    on_last = pwr_rx_on;
    good_last = pwr_rx_good;
  endtask

  // POWER-DOWN ORDER
  // Valid first, then clamps, then tile reset, then the rail request, one
  // cycle apart, so the ports show valid low and every code clamped by the
  // time pwr_rx_on falls.
  task automatic check_down_order();
    if (reset_since >= 0 || reset_release < 0) begin
      return;
    end
    for (int n = k - 2; n <= k; n++) begin
      if (valid_history[n & (RING - 1)]) begin
        fail($sformatf("ad_valid high %0d samples before pwr_rx_on was seen low", k - n));
        for (int m = k - 8; m <= k; m++) begin
          $display("MODEL:   sample %0d ad_valid %0d lane 0 code %0d", m, valid_history[m & (RING - 1)],
                   code_ring[0][m & (RING - 1)]);
        end
        break;
      end
    end
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (code_ring[lane][k & (RING - 1)] != 0 || code_ring[lane][(k - 1) & (RING - 1)] != 0) begin
        fail($sformatf("lane %0d code not clamped when pwr_rx_on fell", lane));
        break;
      end
    end
  endtask

  // DATA AGAINST THE TRANSMITTED STREAM
  task automatic check_data();
    logic [15:0] word;
    logic [15:0] expected;
    logic [15:0] difference;
    longint position;
    int reference;
    bit any_checked;
    bit boundary;
    for (int lane = 0; lane < N_LANES; lane++) begin
      word_class[lane][k % CLASS_RING] = 3;
    end
    if (reset_release < 0 || reset_since >= 0 || k - reset_release < 4) begin
      valid_last = ad_valid;
      return;
    end
    if (ad_valid !== 1'b1) begin
      if (valid_last === 1'b1) begin
        check_valid_drop();
      end
      valid_last = ad_valid;
      return;
    end
    if (valid_last !== 1'b1 && fall_at > 0 && !attempt_active && data_locked && hold_ring[k & (RING - 1)] == 0 &&
        k - fall_at != VALID_RISE && k - fall_at < 200) begin
      fail($sformatf("ad_valid rose %0d cycles after ad_train fell, expected %0d", k - fall_at, VALID_RISE));
    end
    valid_last = ad_valid;
    valid_words++;
    if (first_valid_after_fall < 0 || first_valid_after_fall < fall_at) begin
      first_valid_after_fall = k;
      if (fall_at > 0) begin
        data_latency = k - fall_at;
      end
    end
    if (attempt_active && k - rise_at >= VALID_FALL) begin
      fail($sformatf("ad_valid high %0d cycles into an attempt, expected low from %0d", k - rise_at, VALID_FALL));
    end
    if (!data_locked) begin
      fail($sformatf("ad_valid high at sample %0d with no locked attempt behind it", k));
      return;
    end

    reference = -1;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (checked[lane] && lane_enabled_certain(lane)) begin
        reference = lane;
        break;
      end
    end
    if (reference < 0) begin
      return;
    end
    if (!offset_known) begin
      find_offset(reference);
      if (!offset_known) begin
        return;
      end
    end

    position = 16 * (longint'(k) + WORD_OFFSET) + stream_offset;
    boundary = attempt_active || (fall_at > 0 && k - fall_at < 80);
    any_checked = 1'b0;

    // Every enabled lane, whatever the model knows of its lock, unless
    // software has written its overrides or loop gains since the lock, which
    // may move its words. Counters and capture times follow the lanes that
    // the model saw lock.
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (!lane_enabled_certain(lane) || (!checked[lane] && unaligned_ok[lane])) begin
        continue;
      end
      word = ad_data[lane*WORD_W +: WORD_W];
      expected = stream_bits(lane, position)[15:0];
      difference = word ^ expected;
      check_count++;
      if (difference != 0) begin
        if (wrap_down_bit(lane, difference)) begin
          allowance[lane]--;
        end else begin
          fail($sformatf("lane %0d: ad_data %04h at sample %0d, stream word %04h (offset %0d bits)",
                         lane, word, k, expected, stream_offset));
        end
      end
      if (!checked[lane]) begin
        continue;
      end
      any_checked = 1'b1;
      word_class[lane][k % CLASS_RING] = ideal_class(word, position);
      count_checker(lane, word, position);
      if (boundary) begin
        check_capture_time(lane, position);
      end
    end
    if (measure_on && any_checked) begin
      measure_valid++;
    end
  endtask

  // Difference of an output word from the stream as sent without the
  // bench's own changes.
  function automatic logic [15:0] ideal_difference(logic [15:0] word, longint position);
    longint word_index;
    int offset;
    logic [47:0] span;
    word_index = position >>> 4;
    offset = int'(position & 15);
    span = {stream_ring[int'((word_index + 2) & (RING_WORDS - 1))],
            stream_ring[int'((word_index + 1) & (RING_WORDS - 1))],
            stream_ring[int'(word_index & (RING_WORDS - 1))]};
    return word ^ 16'(span >> offset);
  endfunction

  function automatic int ideal_class(logic [15:0] word, longint position);
    logic [15:0] difference;
    difference = ideal_difference(word, position);
    return (difference == 0) ? 0 : (difference == 16'h0001) ? 1 : 2;
  endfunction

  // Bits that the DUT's checker will count, against the stream as sent
  // without the bench's own changes.
  task automatic count_checker(int lane, logic [15:0] word, longint position);
    logic [15:0] ideal;
    logic [15:0] difference;
    longint word_index;
    int offset;
    logic [47:0] span;
    if (!counting[lane]) begin
      return;
    end
    word_index = position >>> 4;
    offset = int'(position & 15);
    span = {stream_ring[int'((word_index + 2) & (RING_WORDS - 1))],
            stream_ring[int'((word_index + 1) & (RING_WORDS - 1))],
            stream_ring[int'(word_index & (RING_WORDS - 1))]};
    ideal = 16'(span >> offset);
    difference = word ^ ideal;
    if (difference != 0) begin
      bit_errors[lane] += $countones(difference);
      word_errors[lane]++;

      // A carry down writes two words and the checker compares only the
      // second, so a word near it may or may not be counted.
      if (k - last_carry_down[lane] < 40) begin
        bit_slack[lane] += $countones(difference);
        word_slack[lane]++;
      end
    end
  endtask

  // A valid word must come from captures outside every attempt.
  task automatic check_capture_time(int lane, longint position);
    int capture;
    int last_capture;
    capture = -1;
    last_capture = -1;
    for (int c = k; c > k - 60 && c > 0; c--) begin
      longint first;
      first = capture_first_bit[lane][int'(longint'(c) % CAPTURE_RING)];
      if (last_capture < 0 && first <= position + 15) begin
        last_capture = c;
      end
      if (first <= position) begin
        capture = c;
        break;
      end
    end
    if (capture < 0) begin
      return;
    end
    if (in_attempt(capture) || in_attempt(last_capture)) begin
      fail($sformatf("lane %0d: valid word at sample %0d was captured at %0d, during retraining (%0d to %0d)",
                     lane, k, capture, rise_at, fall_at));
    end
  endtask

  function automatic bit in_attempt(int capture);
    if (rise_at >= 0 && capture >= rise_at && (rise_at > fall_at || capture < fall_at)) begin
      return 1'b1;
    end
    if (previous_rise >= 0 && rise_at > fall_at && capture >= previous_rise && capture < fall_at) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A single wrong bit on a lane with a recent slip step down is the bit
  // that the step never sampled.
  function automatic bit wrap_down_bit(int lane, logic [15:0] difference);
    return $countones(difference) == 1 && allowance[lane] > 0 && k - last_wrap_down[lane] < 60;
  endfunction

  function automatic bit word_fits(int lane, longint position, bit exact);
    logic [15:0] difference;
    difference = ad_data[lane*WORD_W +: WORD_W] ^ stream_bits(lane, position)[15:0];
    return difference == 0 || (!exact && wrap_down_bit(lane, difference));
  endfunction

  // An exact match of every lane is tried first. The second pass accepts the
  // bit of a recent step down, as the data check does.
  task automatic find_offset(int reference);
    longint base;
    bit all_match;
    base = 16 * (longint'(k) + WORD_OFFSET);
    for (int pass = 0; pass < 2; pass++) begin
      for (longint offset = -16 * 64; offset <= 16; offset++) begin
        if (!word_fits(reference, base + offset, pass == 0)) begin
          continue;
        end
        all_match = 1'b1;
        for (int lane = 0; lane < N_LANES; lane++) begin
          if (checked[lane] && lane_enabled_certain(lane) && !word_fits(lane, base + offset, pass == 0)) begin
            all_match = 1'b0;
            break;
          end
        end
        if (all_match) begin
          stream_offset = offset;
          offset_known = 1'b1;
          $display("MODEL: output words follow the stream %0d bits behind the sample time (sample %0d)",
                   -offset, k);
          return;
        end
      end
    end
    fail($sformatf("valid words at sample %0d match no stream offset common to the lanes (reference lane %0d %04h)",
                   k, reference, ad_data[reference*WORD_W +: WORD_W]));
    for (int lane = 0; lane < N_LANES; lane++) begin
      checked[lane] = 1'b0;
    end
  endtask

  task automatic check_valid_drop();
    bit cause;
    cause = attempt_active || power_down_pending || hold_ring[k & (RING - 1)] != 0 || reset_since >= 0;
    cause = cause || (k - lane_error_at < 200) || !tiles_ready;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (ctrl_from[lane] != FOREVER || ctrl_unknown[lane]) begin
        cause = 1'b1;
      end
    end
    if (!cause && data_locked) begin
      fail($sformatf("ad_valid fell at sample %0d with no attempt, lane error or power-down", k));
    end
  endtask

  // MEASUREMENT WINDOW
  task automatic start_measure();
    measure_on = 1'b1;
    measure_cycles = 0;
    measure_valid = 0;
  endtask

  task automatic stop_measure();
    measure_on = 1'b0;
  endtask

  // RX SAMPLE
  // The bench's watches that need the model's view of a sample wait for
  // the event sampled, which follows the model's work on every edge.
  event sampled;

  always @(posedge rx_clk) begin
    k = k + 1;
    for (int lane = 0; lane < N_LANES; lane++) begin
      code_ring[lane][k & (RING - 1)] = fe_pi_code[lane*CODE_W +: CODE_W];
    end
    ilo_ring[k & (RING - 1)] = fe_ilo_code;
    valid_history[k & (RING - 1)] = ad_valid === 1'b1;
    track_power();
    capture_lanes();
    settle_wraps();
    process_lanes();
    look_ahead();
    process_ilo();
    track_attempts();
    track_found();
    check_data();
    settle_injects();
    watch_packet();
    if (measure_on) begin
      measure_cycles++;
    end
    train_last = ad_train;
    -> sampled;
  end

  final begin
    int steps_up;
    int steps_down;
    steps_up = 0;
    steps_down = 0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      steps_up += wrap_up_count[lane];
      steps_down += wrap_down_count[lane];
    end
    $display("MODEL: swap rose %0d and fell %0d times, %0d slip steps up and %0d down, %0d swap doubts", swap_rises,
             swap_falls, steps_up, steps_down, swap_doubts);
    $display("MODEL: %0d injected errors predicted", injects_counted);
  end

  // MANAGEMENT MODEL
  typedef enum int {PK_IDLE, PK_DATA, PK_WAIT} packet_state_t;

  packet_state_t packet_state = PK_IDLE;
  logic [31:0] packet_header;
  logic [31:0] packet_words [16];
  int packet_count = 0;
  int packet_received = 0;
  int packet_start = 0;
  bit packet_bad = 1'b0;
  int packet_op = 0;
  logic [31:0] response_words [17];
  int response_count = 0;
  bit packet_saw_reset = 1'b0;
  bit packet_maybe_off = 1'b0;
  bit packet_maybe_on = 1'b0;
  logic [31:0] accept_value [16][MAX_ACCEPT];
  logic [31:0] accept_mask [16][MAX_ACCEPT];
  int accept_count [16];
  bit accept_any [16];
  int mgmt_reset_cycles = 0;
  int rx_reset_cycles_seen = 0;
  int packets_done = 0;
  int bits_at_start [N_LANES];              // model counts when the packet's header was taken
  int words_at_start [N_LANES];
  int responses_checked = 0;
  logic rsp_valid_last = 1'b0;
  logic rsp_ready_last = 1'b0;
  logic [31:0] rsp_data_last = '0;

  // latest response, for the bench
  logic [31:0] last_status = '0;
  logic [31:0] last_data [16];

  function automatic bit address_in_map(logic [15:0] address);
    if (address[15] == 1'b0) begin
      return address[14:8] == 0 && address[7:0] <= 8'h09;
    end
    return int'(address[11:7]) < LANES_PER_TILE && address[6:4] == 0 && address[3:0] <= 4'h7;
  endfunction

  function automatic int lane_of(logic [15:0] address);
    return int'(address[14:12]) * LANES_PER_TILE + int'(address[11:7]);
  endfunction

  // REGISTER VALUE NOW, with the bits that can be judged
  function automatic void register_now(logic [15:0] address, output logic [31:0] value,
                                       output logic [31:0] mask);
    int lane;
    int state;
    mask = 32'hFFFF_FFFF;
    value = '0;
    if (address[15] == 1'b0) begin
      case (address[7:0])
        8'h00: value = ID_VALUE;
        8'h01: value = control_reg & 32'h7;
        8'h02: begin
          value[4] = data_locked;
          value[5] = valid_history[(k - 1) & (RING - 1)];
          value[6] = pause_waiting;
          value[7] = ad_train === 1'b1 || (decided && !predicted_ok && fall_at > 0 && k - fall_at <= RETRY_GAP + 2) ||
                     wake_gap;
          value[15:8] = 8'(failures);
          value[16] = pwr_rx_good === 1'b1;
          value[31:28] = REVISION;
          mask[3:0] = 4'h0;
          mask[6] = 1'b0;
          if (attempt_active || outcome_unknown || power_down_pending) begin
            mask[4] = 1'b0;
          end
        end
        8'h03: value = period_reg;
        8'h04: value = {24'h0, length_reg[7:0]};
        8'h05: value = {24'h0, lead_reg[7:0]};
        8'h06: value = {24'h0, tail_reg[7:0]};
        8'h07: value = ilo_new & 32'h00FF_010F;
        8'h08: begin
          if (deskew_valid) begin
            value[7:0] = 8'(deskew_target + arrival_offset);
            value[15:8] = 8'(deskew_latest + arrival_offset);
            if (!arrival_offset_known) begin
              mask = 32'hFFFF_0000;
            end
          end
        end
        8'h09: begin
          for (int t = 0; t < N_TILES; t++) begin
            bit all_locked;
            bit any_error;
            all_locked = 1'b1;
            any_error = 1'b0;
            for (int n = 0; n < LANES_PER_TILE; n++) begin
              lane = t * LANES_PER_TILE + n;
              if (lane_enabled_certain(lane)) begin
                all_locked = all_locked && locked[lane];
                any_error = any_error || lane_error[lane];
                if (error_unknown[lane]) begin
                  mask[8 + t] = 1'b0;
                end
              end else if (ctrl_from[lane] != FOREVER || ctrl_unknown[lane]) begin
                mask[t] = 1'b0;
                mask[8 + t] = 1'b0;
              end
            end
            value[t] = all_locked;
            value[8 + t] = any_error;
            value[16 + t] = tile_found[t];
            mask[16 + t] = tile_found_known[t];
          end
          value[31:24] = 8'(LANES_PER_TILE);
          if (attempt_active) begin
            mask[7:0] = 8'h00;
          end
        end
        default: value = '0;
      endcase
      if (top_unknown[address[3:0]]) begin
        mask = '0;
      end
      return;
    end
    lane = lane_of(address);
    case (address[3:0])
      4'h0: begin
        value = ctrl_new[lane] & 32'h000F_7FFF;
        if (ctrl_unknown[lane]) begin
          mask = '0;
        end
      end
      4'h1: value = {1'b0, seed_reg[lane][30:0]};
      4'h2: value = header_reg[lane];
      4'h3: begin
        if (status_code[lane] >= 0) begin
          value[6:0] = 7'(status_code[lane]);
        end else if (clamp_possible(k - 1)) begin
          mask[6:0] = 7'h00;
        end else begin
          value[6:0] = code_ring[lane][(k - 1) & (RING - 1)];
        end
        value[7] = status_swap[lane] == 1;
        if (status_swap[lane] == 2) begin
          mask[7] = 1'b0;
        end
        value[11:8] = 4'(slip[lane]);
        if (slip_unknown[lane]) begin
          mask[11:8] = 4'h0;
        end
        value[15:12] = 4'(delay[lane]);
        value[16] = found[lane];
        value[17] = lane_error[lane];
        value[18] = locked[lane];
        value[19] = armed[lane];
        if (k >= armed_zero_from[lane]) begin
          value[19] = 1'b0;
        end else if (!checked[lane] || attempt_active || !armed[lane]) begin
          mask[19] = 1'b0;
        end
        if (delay_unknown[lane] || !loaded[lane] || attempt_active || !locked[lane]) begin
          mask[15:12] = 4'h0;
        end
        if (attempt_active || ctrl_old[lane][2] || !lane_enabled_certain(lane)) begin
          mask[11:8] = 4'h0;
        end

        // The aligner takes a slip step a few cycles after the model does,
        // so slip and delay are not judged around a step.
        if (k - last_step_at[lane] < 8 || pending_step[lane][0] != 0 || pending_step[lane][1] != 0 ||
            pending_step[lane][2] != 0 || pending_step[lane][3] != 0) begin
          mask[15:8] = 8'h00;
        end
        if (found_unknown[lane] || attempt_active) begin
          mask[16] = 1'b0;
        end
        if (error_unknown[lane] || attempt_active ||
            (!lane_enabled_certain(lane) && !lane_disabled_certain(lane))) begin
          mask[17] = 1'b0;
        end
        if (lane_disabled_certain(lane) || (attempt_active && k >= locked_zero_from[lane])) begin
          value[18] = 1'b0;
        end else if (attempt_active || !lane_enabled_certain(lane)) begin
          mask[18] = 1'b0;
        end
      end
      4'h4: begin
        value[7:0] = 8'(arrival_seen(lane) + arrival_offset);
        if (!arrival_offset_known || attempt_active || !found[lane]) begin
          mask = '0;
        end
      end
      4'h5: begin
        value = bit_errors[lane];
        mask = '0;
      end
      4'h6: begin
        value = word_errors[lane];
        mask = '0;
      end
      4'h7: begin
        value = i_low[lane];
        if (i_low[lane] != i_high[lane]) begin
          mask = '0;
        end
      end
      default: value = '0;
    endcase
  endfunction

  // Values that a read of the packet may return, gathered every rx cycle
  // while the packet is open.
  task automatic watch_packet();
    logic [31:0] value;
    logic [31:0] mask;
    logic [15:0] address;
    bit seen;
    if (packet_state == PK_IDLE) begin
      return;
    end
    if (rx_rst_n !== 1'b1) begin
      packet_saw_reset = 1'b1;
    end
    if (packet_bad) begin
      return;
    end
    if (clamp_ring[k & (RING - 1)] || !tiles_ready) begin
      packet_maybe_off = 1'b1;
    end
    if (tiles_ready || pause_possible()) begin
      packet_maybe_on = 1'b1;
    end
    if (packet_op != 0) begin
      return;
    end
    for (int n = 0; n < packet_count; n++) begin
      if (accept_any[n]) begin
        continue;
      end
      address = packet_header[15:0] + 16'(n);
      register_now(address, value, mask);
      if (address == 16'h0002) begin
        power_state_check_value(value, mask);
      end
      seen = 1'b0;
      for (int m = 0; m < accept_count[n]; m++) begin
        if (accept_value[n][m] == value && accept_mask[n][m] == mask) begin
          seen = 1'b1;
          break;
        end
      end
      if (!seen) begin
        if (accept_count[n] == MAX_ACCEPT) begin
          accept_any[n] = 1'b1;
        end else begin
          accept_value[n][accept_count[n]] = value;
          accept_mask[n][accept_count[n]] = mask;
          accept_count[n]++;
        end
      end
    end
  endtask

  function automatic bit pause_possible();
    return control_reg[1] && pwr_rx_on === 1'b1 && pwr_rx_good === 1'b1 && !tiles_ready;
  endfunction

  task automatic power_state_check_value(logic [31:0] value, logic [31:0] mask);
    if (reset_since >= 0) begin
      state_allowed |= 1 << 0;
    end
    if (pwr_rx_on !== 1'b1) begin
      state_allowed |= (1 << 0) | (1 << 7);
    end else if (tiles_ready && !power_down_pending) begin
      state_allowed |= attempt_seen ? (1 << 6) : ((1 << 5) | (1 << 6));
    end else begin
      state_allowed |= 32'hFE;
    end
    if (power_down_pending) begin
      state_allowed |= (1 << 6) | (1 << 7) | (1 << 0);
    end
  endtask

  // mgmt side
  bit mgmt_armed = 1'b0;                    // an mgmt reset has acted

  always @(posedge mgmt_clk) begin
    if (mgmt_rst_n !== 1'b1) begin
      mgmt_reset_cycles++;
      if (mgmt_reset_cycles >= 4) begin
        mgmt_armed = 1'b1;
      end
      if (packet_state != PK_IDLE && mgmt_reset_cycles == 4) begin
        drop_packet();
      end
      if (mgmt_reset_cycles > 4) begin
        if (mg_req_ready === 1'b1) begin
          fail("mg_req_ready high during mgmt reset");
        end
        if (mg_rsp_valid === 1'b1) begin
          fail("mg_rsp_valid high during mgmt reset");
        end
      end
    end else begin
      mgmt_reset_cycles = 0;
    end
    if (rx_rst_n !== 1'b1) begin
      rx_reset_cycles_seen++;
      if (rx_reset_cycles_seen > 6) begin
        if (mg_req_ready === 1'b1) begin
          fail("mg_req_ready high during rx reset");
        end
        if (mg_rsp_valid === 1'b1) begin
          fail("mg_rsp_valid high during rx reset");
        end
      end
    end else begin
      rx_reset_cycles_seen = 0;
    end

    // held response word
    if (mgmt_armed && rsp_valid_last === 1'b1 && rsp_ready_last !== 1'b1 && mgmt_rst_n === 1'b1 &&
        rx_rst_n === 1'b1) begin
      if (mg_rsp_valid !== 1'b1) begin
        fail("mg_rsp_valid dropped before the word was taken");
      end else if (mg_rsp_data !== rsp_data_last) begin
        fail($sformatf("mg_rsp_data changed from %08h to %08h while not taken", rsp_data_last, mg_rsp_data));
      end
    end
    rsp_valid_last = mg_rsp_valid;
    rsp_ready_last = mg_rsp_ready;
    rsp_data_last = mg_rsp_data;

    if (mgmt_armed && reset_release >= 0 && mg_req_valid === 1'b1 && mg_req_ready === 1'b1) begin
      take_request(mg_req_data);
    end
    if (mgmt_armed && reset_release >= 0 && mg_rsp_valid === 1'b1 && mg_rsp_ready === 1'b1) begin
      take_response(mg_rsp_data);
    end
  end

  task automatic take_request(logic [31:0] word);
    case (packet_state)
      PK_IDLE: begin
        packet_header = word;
        packet_op = int'(word[23:22]);
        packet_count = int'(word[21:18]) + 1;
        packet_received = 0;
        packet_start = k;
        packet_saw_reset = 1'b0;
        packet_maybe_off = 1'b0;
        packet_maybe_on = 1'b0;
        response_count = 0;
        state_allowed = 0;
        packet_bad = word[31:24] != REQ_SIGNATURE || word[17:16] != 0 || word[23:22] > 1;
        for (int lane = 0; lane < N_LANES; lane++) begin
          bits_at_start[lane] = bit_errors[lane];
          words_at_start[lane] = word_errors[lane];
        end
        for (int n = 0; n < packet_count; n++) begin
          if (!address_in_map(word[15:0] + 16'(n))) begin
            packet_bad = 1'b1;
          end
          accept_count[n] = 0;
          accept_any[n] = 1'b0;
        end
        packet_state = (packet_op != 0) ? PK_DATA : PK_WAIT;
      end
      PK_DATA: begin
        packet_words[packet_received] = word;
        if (!packet_bad && packet_op == 1) begin
          open_write(packet_header[15:0] + 16'(packet_received), word);
        end
        packet_received++;
        if (packet_received == packet_count) begin
          packet_state = PK_WAIT;
        end
      end
      default: begin
        fail($sformatf("request word %08h accepted while a packet waits for its response", word));
      end
    endcase
  endtask

  // A write may act at any time from now until its response.
  task automatic open_write(logic [15:0] address, logic [31:0] word);
    int lane;
    if (address[15]) begin
      lane = lane_of(address);
      if (address[3:0] == 4'h0 && word[20]) begin
        open_inject(lane, word);
      end
      if (address[3:0] == 4'h0 && word[2] != ctrl_new[lane][2]) begin
        override_open[lane] = 1'b1;
      end
      if (address[3:0] == 4'h0 && (word[18:16] != ctrl_new[lane][18:16] || word[14:12] != ctrl_new[lane][14:12] ||
                                   word[19] != ctrl_new[lane][19])) begin
        unaligned_ok[lane] = 1'b1;
      end
      if (address[3:0] == 4'h0 && (word[0] != ctrl_new[lane][0] || word[18:16] != ctrl_new[lane][18:16] ||
                                   word[14:12] != ctrl_new[lane][14:12] || word[19] != ctrl_new[lane][19])) begin
        ctrl_old[lane] = ctrl_new[lane];
        ctrl_new[lane] = word & 32'h000F_7FFF;
        ctrl_from[lane] = k - 4;
        ctrl_to[lane] = FOREVER - 8;
        if (checked[lane] && word[0]) begin
          bits_unknown[lane] = 1'b1;
          words_unknown[lane] = 1'b1;
        end
        checked[lane] = 1'b0;
      end
      if (address[3:0] == 4'h0 && word[2] != ctrl_new[lane][2]) begin
        override_edge_to[lane] = FOREVER;
      end
      if (address[3:0] == 4'h0 && word[3:2] != 2'b00) begin
        unaligned_ok[lane] = 1'b1;
        if (checked[lane]) begin
          bits_unknown[lane] = 1'b1;
          words_unknown[lane] = 1'b1;
        end
        checked[lane] = 1'b0;
      end
      if (address[3:0] == 4'h0 && !word[1]) begin
        counting[lane] = 1'b0;
      end
      if (address[3:0] == 4'h2) begin
        header_open[lane] = 1'b1;
        header_next[lane] = word;
      end
      return;
    end
    if (address[7:0] == 8'h07) begin
      ilo_old = ilo_new;
      ilo_new = word & 32'h00FF_010F;
      ilo_from = k;
      ilo_to = FOREVER - 8;
    end
    if (address[7:0] == 8'h01) begin
      if (word[8]) begin
        retrain_written = k;
      end
      if (!word[0] && control_reg[0]) begin
        power_down_pending = 1'b1;
      end
    end
  endtask

  task automatic close_write(logic [15:0] address, logic [31:0] word, bit done);
    int lane;
    if (address[15]) begin
      lane = lane_of(address);
      case (address[3:0])
        4'h0: begin
          if (override_open[lane]) begin
            override_open[lane] = 1'b0;
            override_settled[lane] = k + 8;
          end
          if (inject_open[lane] && inject_to[lane] == FOREVER) begin
            if (done) begin
              inject_to[lane] = k + 1;
            end else begin
              inject_open[lane] = 1'b0;
            end
          end
          if (ctrl_from[lane] != FOREVER && ctrl_to[lane] == FOREVER - 8) begin
            if (done) begin
              ctrl_to[lane] = k + 1;
            end else begin
              ctrl_new[lane] = ctrl_old[lane];
              ctrl_from[lane] = FOREVER;
              ctrl_to[lane] = FOREVER;
            end
          end else if (done) begin
            ctrl_new[lane] = word & 32'h000F_7FFF;
            if (ctrl_from[lane] == FOREVER) begin
              ctrl_old[lane] = ctrl_new[lane];
            end
          end
          if (done) begin
            ctrl_unknown[lane] = 1'b0;
          end
          if (override_edge_to[lane] == FOREVER) begin
            override_edge_to[lane] = k + 8;
          end
        end
        4'h1: if (done) seed_reg[lane] = {1'b0, word[30:0]};
        4'h2: begin
          if (done) begin
            header_reg[lane] = word;
          end
          header_open[lane] = 1'b0;
          if (!header_absent(lane)) begin
            armed_zero_from[lane] = FOREVER;
            locked_zero_from[lane] = FOREVER;
          end
        end
        4'h5: if (done) begin
          bit_errors[lane] = 0;
          error_slack[lane] = 0;
          bit_slack[lane] = wraps_in_flight[lane];
          bits_unknown[lane] = 1'b0;
        end
        4'h6: if (done) begin
          word_errors[lane] = 0;
          word_slack[lane] = wraps_in_flight[lane];
          words_unknown[lane] = 1'b0;
        end
        default: ;
      endcase
      return;
    end
    if (!done) begin
      if (address[7:0] == 8'h07) begin
        ilo_new = ilo_old;
        ilo_from = FOREVER;
        ilo_to = FOREVER;
      end
      return;
    end
    top_unknown[address[3:0]] = 1'b0;
    case (address[7:0])
      8'h01: begin
        control_reg = word & 32'h7;
        if (word[9]) begin
          pause_waiting = 1'b0;
        end
      end
      8'h03: period_reg = word;
      8'h04: length_reg = {24'h0, word[7:0]};
      8'h05: lead_reg = {24'h0, word[7:0]};
      8'h06: tail_reg = {24'h0, word[7:0]};
      8'h07: begin
        ilo_to = k + 1;
      end
      default: ;
    endcase
  endtask

  // An mgmt reset may still let the held write act once, so the written
  // registers are judged by their next read.
  task automatic drop_packet();
    logic [15:0] address;
    if (!packet_bad && packet_op == 1) begin
      for (int n = 0; n < packet_received; n++) begin
        address = packet_header[15:0] + 16'(n);
        if (address[15]) begin
          int lane;
          lane = lane_of(address);
          if (address[3:0] == 4'h0 && inject_open[lane] && inject_to[lane] == FOREVER) begin
            inject_open[lane] = 1'b0;
            if (inject_counts[lane] || inject_doubt[lane]) begin
              bits_unknown[lane] = 1'b1;
              words_unknown[lane] = 1'b1;
            end
          end
          if (address[3:0] == 4'h0) begin
            ctrl_unknown[lane] = 1'b1;
            ctrl_from[lane] = FOREVER;
            ctrl_to[lane] = FOREVER;
            ctrl_old[lane] = ctrl_new[lane];
          end
        end else begin
          top_unknown[address[3:0]] = 1'b1;
          if (address[7:0] == 8'h07) begin
            ilo_to = k + 200;
          end
        end
      end
    end
    packet_state = PK_IDLE;
    response_count = 0;
  endtask

  task automatic take_response(logic [31:0] word);
    int expected_length;
    if (packet_state == PK_IDLE) begin
      fail($sformatf("response word %08h with no packet open", word));
      return;
    end
    response_words[response_count] = word;
    response_count++;
    expected_length = (packet_op == 0) ? packet_count + 1 : 1;
    if (response_count == expected_length) begin
      judge_packet();
      packet_state = PK_IDLE;
    end
  endtask

  task automatic judge_packet();
    logic [31:0] status;
    int code;
    int accessed;
    int data_words;
    bit tile_access;
    bit allow_unavailable;
    bit allow_aborted;
    bit allow_done;
    logic [15:0] address;
    status = response_words[response_count - 1];
    code = int'(status[3:0]);
    accessed = int'(status[15:8]);
    data_words = response_count - 1;
    last_status = status;
    for (int n = 0; n < data_words; n++) begin
      last_data[n] = response_words[n];
    end
    responses_checked++;
    if (status[31:24] != RSP_SIGNATURE) begin
      fail($sformatf("response status %08h has no signature", status));
    end
    if (packet_bad) begin
      if (code != int'(ST_BAD_HEADER) || accessed != 0) begin
        fail($sformatf("packet %08h has a bad header, status %08h", packet_header, status));
      end
      for (int n = 0; n < data_words; n++) begin
        if (response_words[n] != 0) begin
          fail($sformatf("bad header %08h: data word %0d is %08h, expected 0", packet_header, n,
                         response_words[n]));
        end
      end
      return;
    end
    tile_access = packet_header[15];
    allow_unavailable = tile_access && packet_maybe_off;
    allow_done = !tile_access || packet_maybe_on || !packet_maybe_off;
    allow_aborted = packet_saw_reset || rx_rst_n !== 1'b1;
    if (code == int'(ST_DONE)) begin
      if (!allow_done) begin
        fail($sformatf("packet %08h done while the tiles were off", packet_header));
      end
      if (accessed != packet_count) begin
        fail($sformatf("packet %08h done with %0d of %0d registers accessed", packet_header, accessed,
                       packet_count));
      end
    end else if (code == int'(ST_UNAVAILABLE)) begin
      if (!allow_unavailable) begin
        fail($sformatf("packet %08h answered unavailable while the tiles were on", packet_header));
      end
    end else if (code == int'(ST_ABORTED)) begin
      if (!allow_aborted) begin
        fail($sformatf("packet %08h aborted with no rx reset", packet_header));
      end
    end else begin
      fail($sformatf("packet %08h: status code %0d", packet_header, code));
    end
    if (code != int'(ST_DONE) && accessed >= packet_count) begin
      fail($sformatf("packet %08h status %08h counts every register but is not done", packet_header, status));
    end

    // read data
    if (packet_op == 0) begin
      for (int n = 0; n < data_words; n++) begin
        address = packet_header[15:0] + 16'(n);
        if (n < accessed || (code == int'(ST_DONE))) begin
          check_read(n, address, response_words[n]);
        end else if (response_words[n] != 0 && !(n == accessed && accepts(n, response_words[n]))) begin
          fail($sformatf("packet %08h: word %0d not read but returned %08h", packet_header, n,
                         response_words[n]));
        end
      end
    end

    // writes that were done
    if (packet_op == 1) begin
      for (int n = 0; n < packet_count; n++) begin
        address = packet_header[15:0] + 16'(n);
        close_write(address, packet_words[n], n < accessed);
      end
    end
    packets_done++;
  endtask

  function automatic bit accepts(int n, logic [31:0] word);
    if (accept_any[n]) begin
      return 1'b1;
    end
    for (int m = 0; m < accept_count[n]; m++) begin
      if ((word & accept_mask[n][m]) == (accept_value[n][m] & accept_mask[n][m])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_read(int n, logic [15:0] address, logic [31:0] word);
    if (address == 16'h0002 && ((state_allowed >> int'(word[3:0])) & 1) == 0) begin
      fail($sformatf("STATUS power state %0d, allowed set %02h", word[3:0], state_allowed));
    end
    if (address[15] && address[3:0] == 4'h4 && !arrival_offset_known) begin
      learn_arrival_offset(address, word);
      return;
    end
    if (address[15] && (address[3:0] == 4'h5 || address[3:0] == 4'h6)) begin
      check_counter(address, word);
      return;
    end
    if (address[15] && address[3:0] == 4'h0 && ctrl_unknown[lane_of(address)]) begin
      ctrl_new[lane_of(address)] = word;
      ctrl_old[lane_of(address)] = word;
      return;
    end
    if (!address[15] && top_unknown[address[3:0]]) begin
      case (address[7:0])
        8'h01: control_reg = word & 32'h7;
        8'h03: period_reg = word;
        8'h04: length_reg = word & 32'hFF;
        8'h05: lead_reg = word & 32'hFF;
        8'h06: tail_reg = word & 32'hFF;
        8'h07: ilo_new = word & 32'h00FF_010F;
        default: ;
      endcase
      top_unknown[address[3:0]] = 1'b0;
      return;
    end
    if (address[15] && address[3:0] == 4'h7 && i_low[lane_of(address)] != i_high[lane_of(address)]) begin
      adopt_integral(lane_of(address), word);
      return;
    end
    if (!accepts(n, word)) begin
      fail($sformatf("read of %04h returned %08h, model value %08h mask %08h (%0d candidates)", address, word,
                     accept_value[n][0], accept_mask[n][0], accept_count[n]));
      for (int m = 1; m < accept_count[n] && m < 8; m++) begin
        $display("MODEL:   or %08h mask %08h", accept_value[n][m], accept_mask[n][m]);
      end
    end
  endtask

  // The integral of a lane whose enable changed is known only as a range.
  // A read taken while its votes are zero fixes it.
  task automatic adopt_integral(int lane, logic [31:0] word);
    int value;
    value = int'(signed'(word));
    if (ctrl_from[lane] != FOREVER) begin
      return;
    end
    if (value < i_low[lane] || value > i_high[lane]) begin
      fail($sformatf("lane %0d INTEGRAL reads %0d, model allows %0d to %0d", lane, value, i_low[lane], i_high[lane]));
    end
    i_low[lane] = value;
    i_high[lane] = value;
    $display("MODEL: lane %0d integral taken from a read: %0d", lane, value);
  endtask

  task automatic learn_arrival_offset(logic [15:0] address, logic [31:0] word);
    int lane;
    int offset;
    lane = lane_of(address);
    if (!found[lane] || attempt_active) begin
      return;
    end
    if (word[7:0] == 8'h00 || word[7:0] == 8'hFF) begin
      return;
    end
    offset = int'(word[7:0]) - arrival[lane];
    if (offset < -2 || offset > 6) begin
      fail($sformatf("lane %0d arrival %0d: the window starts %0d cycles from TRAIN_LEAD after the ad_train rise",
                     lane, word[7:0], -offset));
    end
    arrival_offset = offset;
    arrival_offset_known = 1'b1;
    $display("MODEL: arrivals read %0d above the model's count from the rise plus TRAIN_LEAD", offset);
  endtask

  // The checker counts a word as it enters the delay line and the model as
  // it leaves, so a read may return any count that the model held while
  // the packet was open.
  task automatic check_counter(logic [15:0] address, logic [31:0] word);
    int lane;
    int low;
    int high;
    int slack;
    lane = lane_of(address);
    low = (address[3:0] == 4'h5) ? bits_at_start[lane] : words_at_start[lane];
    high = (address[3:0] == 4'h5) ? bit_errors[lane] : word_errors[lane];
    slack = ((address[3:0] == 4'h5) ? bit_slack[lane] : word_slack[lane]) + error_slack[lane] + wraps_in_flight[lane];
    if (inject_open[lane]) begin
      slack++;
    end
    if ((address[3:0] == 4'h5 ? bits_unknown[lane] : words_unknown[lane]) || !lane_enabled_certain(lane)) begin
      return;
    end
    if (int'(word) < low - slack || int'(word) > high + slack) begin
      fail($sformatf("lane %0d %s reads %0d, model counts %0d to %0d (slack %0d)", lane,
                     address[3:0] == 4'h5 ? "BIT_ERRORS" : "WORD_ERRORS", word, low, high, slack));
    end
  endtask

endmodule
