// Retraining attempts, deskew target, lock check and the valid strobe.
module rxpt_retrain
  import rxpt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,     // synchronous, rx domain
  input  logic                         tiles_on,
  input  logic                         drop_valid,
  input  logic                         periodic_en,
  input  logic [31:0]                  window_period,
  input  logic [ARRIVAL_W-1:0]         window_length,
  input  logic [7:0]                   train_lead,
  input  logic [7:0]                   train_tail,
  input  logic                         retrain_pulse,

  // TILES (clamped)
  input  logic [N_TILES*ARRIVAL_W-1:0] arrival_max,
  input  logic [N_TILES-1:0]           found_all,
  input  logic [N_TILES-1:0]           locked_all,
  input  logic [N_TILES-1:0]           lane_error,
  output logic                         rt_active,
  output logic                         rt_window,
  output logic [ARRIVAL_W-1:0]         rt_target,
  output logic                         rt_target_load,

  // PORTS
  output logic                         ad_train,
  output logic                         ad_valid,

  // STATUS
  output logic                         locked,
  output logic                         attempt_active,
  output logic [7:0]                   lock_failures,
  output logic [ARRIVAL_W-1:0]         deskew_target,
  output logic [ARRIVAL_W-1:0]         deskew_latest,
  output logic [N_TILES-1:0]           tiles_locked,
  output logic [N_TILES-1:0]           tiles_lane_error,
  output logic [N_TILES-1:0]           tiles_found
);

  // PHASES
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LEAD = 3'd1;
  localparam logic [2:0] WINDOW = 3'd2;
  localparam logic [2:0] GATHER = 3'd3;
  localparam logic [2:0] CHECK = 3'd4;
  localparam logic [2:0] TAIL = 3'd5;
  localparam logic [2:0] GAP = 3'd6;

  // Fixed phase lengths in cycles. The last arrival reaches latest_q 8
  // cycles after the window closes (tile input register, match, arrival,
  // two skew stages, row register, three stages below), so GATHER leaves 3
  // spare. CHECK reads the lock one cycle after it reaches the row register.
  localparam logic [7:0] GATHER_CYCLES = 8'd12;
  localparam logic [7:0] CHECK_CYCLES = 8'(TILE_LOCK_LATENCY + 3);
  localparam logic [7:0] GAP_CYCLES = 8'd16;

  // Edges from the capture of a raw word to the top output register at word
  // delay 0: two raw word registers, the aligner, the delay line head, the
  // tile output register and the top output register. An output word also
  // takes bits of the raw word before it, so the history spans one capture
  // more than the delays.
  localparam int OUTPUT_LATENCY = 6;
  localparam int HISTORY_W = OUTPUT_LATENCY + MAX_DELAY + 1;

  localparam int HALF_W = 16;
  localparam int SETTLE_W = $clog2(LOOP_SETTLE_CYCLES + 1);

  logic [2:0]                 phase_q;
  logic [2:0]                 phase_next;
  logic [7:0]                 remaining_q;
  logic [7:0]                 remaining_next;
  logic                       phase_last;
  logic                       advance;
  logic                       stop;
  logic [7:0]                 load_value;
  logic                       start;
  logic                       lock_pass;
  logic [SETTLE_W-1:0]        settle_q;
  logic                       settled;
  logic                       settled_q;
  logic                       wake_next;
  logic                       waking_q;
  logic                       locked_q;
  logic [7:0]                 failures_q;

  logic [N_TILES*ARRIVAL_W-1:0] arrival_q;
  logic [N_TILES-1:0]         found_q;
  logic [N_TILES-1:0]         locked_all_q;
  logic [N_TILES-1:0]         lane_error_q;
  logic [N_TILES-1:0]         found_last_q;
  logic [4*ARRIVAL_W-1:0]     pair_max_q;
  logic [2*ARRIVAL_W-1:0]     quad_max_q;
  logic [ARRIVAL_W-1:0]       latest_q;
  logic [ARRIVAL_W-1:0]       target_next;

  logic                       periodic_on_q;
  logic                       period_one_q;
  logic                       period_expire;
  logic                       period_reload;
  logic                       period_low_zero;
  logic [HALF_W-1:0]          period_low_q;
  logic [HALF_W-1:0]          period_high_q;

  logic                       train_q;
  logic                       active_q;
  logic                       window_q;
  logic [ARRIVAL_W-1:0]       target_q;
  logic                       target_load_q;
  logic [ARRIVAL_W-1:0]       deskew_target_q;
  logic [ARRIVAL_W-1:0]       deskew_latest_q;

  logic                       flag_next;
  logic [HISTORY_W-1:0]       history_q;
  logic                       valid_q;

  // ROW REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_q <= '0;
      found_q <= '0;
      locked_all_q <= '0;
      lane_error_q <= '0;
    end else begin
      arrival_q <= arrival_max;
      found_q <= found_all;
      locked_all_q <= locked_all;
      lane_error_q <= lane_error;
    end
  end

  // LATEST ARRIVAL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_max_q <= '0;
      quad_max_q <= '0;
      latest_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (arrival_q[(2*p+1)*ARRIVAL_W +: ARRIVAL_W] > arrival_q[2*p*ARRIVAL_W +: ARRIVAL_W]) begin
          pair_max_q[p*ARRIVAL_W +: ARRIVAL_W] <= arrival_q[(2*p+1)*ARRIVAL_W +: ARRIVAL_W];
        end else begin
          pair_max_q[p*ARRIVAL_W +: ARRIVAL_W] <= arrival_q[2*p*ARRIVAL_W +: ARRIVAL_W];
        end
      end
      for (int q = 0; q < 2; q++) begin
        if (pair_max_q[(2*q+1)*ARRIVAL_W +: ARRIVAL_W] > pair_max_q[2*q*ARRIVAL_W +: ARRIVAL_W]) begin
          quad_max_q[q*ARRIVAL_W +: ARRIVAL_W] <= pair_max_q[(2*q+1)*ARRIVAL_W +: ARRIVAL_W];
        end else begin
          quad_max_q[q*ARRIVAL_W +: ARRIVAL_W] <= pair_max_q[2*q*ARRIVAL_W +: ARRIVAL_W];
        end
      end
      if (quad_max_q[ARRIVAL_W +: ARRIVAL_W] > quad_max_q[0 +: ARRIVAL_W]) begin
        latest_q <= quad_max_q[ARRIVAL_W +: ARRIVAL_W];
      end else begin
        latest_q <= quad_max_q[0 +: ARRIVAL_W];
      end
    end
  end

  // Saturates rather than wrapping to 0 at an arrival of 255
  assign target_next = &latest_q ? latest_q : latest_q + 1'b1;

  // PERIOD COUNTER
  // Counts down from WINDOW_PERIOD in two halves, with the borrow taken
  // straight from the low half. The count of 1 is flagged a cycle ahead to
  // keep the 32-bit compare off the start path. The counter reloads at
  // every start and expiry, and from 0, which it holds when the period is
  // written after periodic_en.
  assign period_expire = periodic_on_q && period_one_q;
  assign period_reload = !periodic_on_q || start || period_expire || (period_high_q == '0 && period_low_zero);
  assign period_low_zero = period_low_q == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      periodic_on_q <= 1'b0;
      period_low_q <= '0;
      period_high_q <= '0;
      period_one_q <= 1'b0;
    end else begin
      periodic_on_q <= periodic_en && window_period != '0 && tiles_on;
      if (period_reload) begin
        period_low_q <= window_period[HALF_W-1:0];
        period_high_q <= window_period[2*HALF_W-1:HALF_W];
        period_one_q <= window_period == 32'd1;
      end else begin
        period_low_q <= period_low_q - 1'b1;
        if (period_low_zero) begin
          period_high_q <= period_high_q - 1'b1;
        end
        period_one_q <= period_high_q == '0 && period_low_q == HALF_W'(2);
      end
    end
  end

  // LOOP SETTLING
  // Counts the cycles in ON up to LOOP_SETTLE_CYCLES. No attempt starts
  // before, so that the first one after power-up judges the headers only
  // once the common loop has taken out the front end's frequency error and
  // every lane can follow the common phase with its own loop.
  //
  // The count begins with a wake request: ad_train rises at the first edge
  // in ON, stays high for WAKE_CYCLES and falls for GAP_CYCLES, as after a
  // failed attempt, before the first attempt's rise. The far end answers
  // the rise with filler, a header and payload, so the lanes see
  // transitions through the count whatever the far end sent before it was
  // asked. No window opens: rt_active stays low, and STATUS shows training
  // in progress from the wake's rise on.
  localparam int WAKE_CYCLES = LOOP_SETTLE_CYCLES - int'(GAP_CYCLES);

  assign settled = settle_q == SETTLE_W'(LOOP_SETTLE_CYCLES);
  assign wake_next = tiles_on && settle_q < SETTLE_W'(WAKE_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n || !tiles_on) begin
      settle_q <= '0;
      settled_q <= 1'b0;
    end else begin
      if (!settled) begin
        settle_q <= settle_q + 1'b1;
      end
      settled_q <= settled;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waking_q <= 1'b0;
    end else begin
      waking_q <= tiles_on && !settled;
    end
  end

  // ATTEMPT START
  // The first attempt starts in the cycle in which the settling count ends.
  // A lane error counts only once the last attempt has locked, since an
  // error during an attempt is decided by that attempt.
  always_comb begin
    start = 1'b0;
    if (phase_q == IDLE && tiles_on && settled) begin
      start = !settled_q || retrain_pulse || period_expire || (locked_q && |lane_error_q);
    end
  end

  assign lock_pass = &locked_all_q && &found_q;

  // PHASE SEQUENCE
  assign phase_last = remaining_q[7:1] == '0;

  always_comb begin
    phase_next = phase_q;
    if (!tiles_on) begin
      phase_next = IDLE;
    end else begin
      case (phase_q)
        IDLE: begin
          if (start) begin
            phase_next = LEAD;
          end
        end
        LEAD: begin
          if (phase_last) begin
            phase_next = WINDOW;
          end
        end
        WINDOW: begin
          if (phase_last) begin
            phase_next = GATHER;
          end
        end
        GATHER: begin
          if (phase_last) begin
            phase_next = CHECK;
          end
        end
        CHECK: begin
          if (phase_last) begin
            phase_next = lock_pass ? TAIL : GAP;
          end
        end
        TAIL: begin
          if (phase_last) begin
            phase_next = IDLE;
          end
        end
        GAP: begin
          if (phase_last) begin
            phase_next = LEAD;
          end
        end
        default: begin
          phase_next = IDLE;
        end
      endcase
    end
  end

  // PHASE COUNTER
  // The count of the next phase is chosen by the current phase rather than
  // by phase_next, so that the late inputs (the start causes and the lock
  // from the far tiles) only steer the last multiplexers.
  always_comb begin
    case (phase_q)
      IDLE: load_value = train_lead;
      LEAD: load_value = window_length;
      WINDOW: load_value = GATHER_CYCLES;
      GATHER: load_value = CHECK_CYCLES;
      CHECK: load_value = lock_pass ? train_tail : GAP_CYCLES;
      GAP: load_value = train_lead;
      default: load_value = '0;
    endcase
  end

  assign advance = phase_q == IDLE ? start : phase_last;
  assign stop = !tiles_on || (phase_q == IDLE && !start) || (phase_q == TAIL && phase_last);

  always_comb begin
    if (stop) begin
      remaining_next = '0;
    end else if (advance) begin
      remaining_next = load_value;
    end else begin
      remaining_next = remaining_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      remaining_q <= '0;
    end else begin
      phase_q <= phase_next;
      remaining_q <= remaining_next;
    end
  end

  // TILE AND PORT FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_q <= 1'b0;
      active_q <= 1'b0;
      window_q <= 1'b0;
    end else begin
      train_q <= (phase_next != IDLE && phase_next != GAP) || wake_next;   // port copy
      active_q <= phase_next != IDLE && phase_next != GAP;  // row copy
      window_q <= phase_next == WINDOW;
    end
  end

  // TARGET AND LOCK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_q <= '0;
      target_load_q <= 1'b0;
      deskew_target_q <= '0;
      deskew_latest_q <= '0;
      locked_q <= 1'b0;
      failures_q <= '0;
    end else begin
      target_load_q <= phase_q == GATHER && phase_next == CHECK;
      if (phase_q == GATHER && phase_next == CHECK) begin
        target_q <= target_next;
        deskew_target_q <= target_next;
        deskew_latest_q <= latest_q;
      end
      if (!tiles_on || start) begin
        locked_q <= 1'b0;
      end else if (phase_q == CHECK && phase_next == TAIL) begin
        locked_q <= 1'b1;
      end
      if (phase_q == CHECK && phase_next == GAP && !(&failures_q)) begin
        failures_q <= failures_q + 1'b1;
      end
    end
  end

  // FOUND FLAGS OF THE LAST ATTEMPT
  // Taken once an attempt, with the target, so that a read between attempts
  // or in the next one up to its target shows what the last gather saw.
  always_ff @(posedge clk) begin
    if (!rst_n || !tiles_on) begin
      found_last_q <= '0;
    end else if (phase_q == GATHER && phase_next == CHECK) begin
      found_last_q <= found_q;
    end
  end

  // VALID STROBE
  // history_q[k] holds the flag of the word captured k edges ago. ad_valid
  // needs the flag of every capture that can reach the port in its cycle.
  // A lane raises its error at the code register edge that launches a step
  // whose carry its delay cannot take, and the tiles send the error a stage
  // ahead of the lock, so the flag is low from the first word sampled at
  // that code, which reaches the port six edges after its capture at delay 0.
  assign flag_next = tiles_on && locked_q && phase_q == IDLE && &locked_all_q && !(|lane_error_q);

  always_ff @(posedge clk) begin
    if (!rst_n || drop_valid) begin
      history_q <= '0;
      valid_q <= 1'b0;
    end else begin
      history_q <= {history_q[HISTORY_W-2:0], flag_next};
      valid_q <= &history_q[HISTORY_W-1:OUTPUT_LATENCY-1];
    end
  end

  // OUTPUTS
  assign rt_active = active_q;
  assign rt_window = window_q;
  assign rt_target = target_q;
  assign rt_target_load = target_load_q;
  assign ad_train = train_q;
  assign ad_valid = valid_q;
  assign locked = locked_q;
  assign attempt_active = phase_q != IDLE || waking_q;
  assign lock_failures = failures_q;
  assign deskew_target = deskew_target_q;
  assign deskew_latest = deskew_latest_q;
  assign tiles_locked = locked_all_q;
  assign tiles_lane_error = lane_error_q;
  assign tiles_found = found_last_q;

endmodule
