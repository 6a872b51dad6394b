// Slicer, Mueller-Muller timing detector, PI loop filter, NCO and bit strobe.
module rdc_timing_loop (
  input  logic              clk_front,
  input  logic              clk_free,
  input  logic              rst_n,
  input  logic signed [9:0] interp_y,
  input  logic              interp_valid,
  input  logic              front_enable,
  input  logic              front_enable_next,
  input  logic              loop_enable,
  input  logic [3:0]        kp_shift,
  input  logic [3:0]        ki_shift,
  input  logic              sync_mark,
  output logic [7:0]        mu,
  output logic              issue,
  output logic              strobe,
  output logic              strobe_delayed,
  output logic signed [9:0] bit_y,
  output logic signed [1:0] bit_decision,
  output logic signed [9:0] bit_residual,
  output logic              locked,
  output logic              restart
);

  localparam int ACQUIRE_BITS = 1024;

  // STROBE AND ACQUISITION COUNT
  // The strobe is qualified with front_enable as well, because interp_valid
  // stays frozen through a head gap and would repeat the last bit when the
  // front end restarts.
  // A reset can end in mid-track, so the count starts complete and the loop
  // uses ternary decisions on whatever the tape carries. Only a stop of the
  // front end after the first cycle, at a head gap, clears it for the next
  // preamble. The same stop raises restart until the first strobe of the next
  // window, at which gain and taps return to their reset values and the loop
  // integrator to zero.
  logic        strobe_next;
  logic [10:0] acquire_count;
  logic        acquiring;
  logic        started;
  logic        stopped;

  assign strobe_next = interp_valid & front_enable;
  assign acquiring   = acquire_count < 11'(ACQUIRE_BITS);
  assign stopped     = ~front_enable & started;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      strobe         <= 1'b0;
      strobe_delayed <= 1'b0;
      started        <= 1'b0;
      acquire_count  <= 11'(ACQUIRE_BITS);
      restart        <= 1'b0;
    end else begin
      strobe         <= strobe_next & front_enable_next;
      strobe_delayed <= strobe;
      started        <= 1'b1;
      if (stopped)
        acquire_count <= '0;
      else if (acquiring)
        acquire_count <= acquire_count + 11'(strobe_next & front_enable_next);
      if (stopped)
        restart <= 1'b1;
      else if (strobe)
        restart <= 1'b0;
    end
  end

  // LOCK DETECTOR
  // Windows of 64 strobes are judged on doubtful strobes, zero decisions and
  // sign clashes. A strobe is doubtful when its sample lies within 64 of a
  // slicer threshold or 192 or more beyond its level. A clash is a nonzero
  // decision with the sign of the last nonzero decision two strobes back, which
  // PR4 never gives. Right decisions do not clash even while gain and taps are
  // still settling on loud data and leave 17 to 28 doubtful strobes, whereas
  // random data half a bit off clashes four or more times a window. A window
  // with at most one clash agrees. Two agreeing windows in a row with at most
  // two doubtful strobes set the lock. A window with more than three clashes
  // clears it when the window before clashed as well or when more than 16 of its
  // strobes are doubtful. A window of more than 44 zero decisions has too few
  // nonzero ones for clashes to show a loop slipping bits during frequency
  // pull-in, so there at most two doubtful strobes are needed to agree, and more
  // than 16 clear the lock.
  // On the preamble tone the ternary decisions can settle half a bit off, with
  // every other decision zero and every sample at its level. A window in which
  // zero and nonzero decisions alternate at all strobes but one is that false
  // lock. It never sets the lock, and while the lock is clear and outside the
  // sign-decision phase it steps the NCO by half a bit at once. Four windows in
  // a row that do not agree, with the lock clear, step it as well, to leave a
  // hang-up.
  // Coded bits that alternate give the tone's false-lock picture in true lock,
  // and half a bit off nearly every decision is nonzero, as on the tone in true
  // lock. After a reset the phase is therefore checked until the first sync mark
  // (a head gap also confirms it, since sign decisions acquire the next
  // preamble). Half a bit off, the sync and ID of each block are a short stretch
  // of clashes or doubtful strobes among windows of nonzero decisions. A window
  // with more than three clashes, or with more than two doubtful strobes and 2
  // to 20 zero decisions, starts the check if the lock is set, if the check runs
  // or once a window of at most four zero decisions or the tone step has shown
  // alternating data. The next window with at most four zero decisions and at
  // most two doubtful strobes then steps the NCO by half a bit and sets the
  // lock, unless a sync mark has confirmed the phase. An agreeing window of more
  // than 20 zero decisions is data in true lock, so it ends the check and the
  // alternating context. The window after any phase step is not judged, because
  // the step itself leaves doubtful strobes.
  localparam int                LOCK_WINDOW  = 64;
  localparam logic signed [9:0] DOUBT_LEVEL  = 10'sd64;
  localparam logic signed [9:0] ABOVE_LEVEL  = 10'sd192;
  localparam int                LOCK_LIMIT   = 2;
  localparam int                UNLOCK_LIMIT = 16;
  localparam int                TONE_LIMIT   = 1;
  localparam int                CHECK_ZEROS  = 20;
  localparam int                AGREE_LIMIT  = 1;
  localparam int                CLASH_LIMIT  = 3;
  localparam int                NEAR_ZEROS   = 4;
  localparam int                SPARSE_ZEROS = 44;

  logic       doubtful;
  logic [5:0] lock_strobes;
  logic [6:0] doubt_count;
  logic [6:0] doubts;
  logic       last_zero;
  logic [6:0] repeat_count;
  logic [6:0] repeats;
  logic       window_last;
  logic       window_good;
  logic       window_bad;
  logic       window_tone;
  logic       locked_next;
  logic [1:0] bad_windows;
  logic       phase_step;
  logic [6:0] zero_count;
  logic [6:0] zeros;
  logic       window_few_zeros;
  logic       window_clean;
  logic       window_data;
  logic       window_stretch;
  logic       alternation_seen;
  logic       alternation_next;
  logic       phase_confirmed;
  logic       check_failed;
  logic       check_pending;
  logic       check_step;
  logic       step_settling;
  logic       clash;
  logic [6:0] clash_count;
  logic [6:0] clashes;
  logic       window_sparse;
  logic       window_agrees;
  logic       window_clashes;
  logic       last_clashes;
  logic signed [1:0] sign_older;  // last nonzero decision of this strobe's interleave
  logic signed [1:0] sign_newer;

  always_comb begin
    case (bit_decision)
      2'sd1:   doubtful = bit_residual <= -DOUBT_LEVEL || bit_residual >= ABOVE_LEVEL;
      -2'sd1:  doubtful = bit_residual >= DOUBT_LEVEL || bit_residual <= -ABOVE_LEVEL;
      default: doubtful = bit_residual >= DOUBT_LEVEL || bit_residual <= -DOUBT_LEVEL;
    endcase
  end

  assign clash = bit_decision != 2'sd0 && bit_decision == sign_older;

  assign doubts      = doubt_count + 7'(doubtful);
  assign clashes     = clash_count + 7'(clash);
  assign repeats     = repeat_count + 7'((bit_decision == 2'sd0) == last_zero);
  assign window_last = lock_strobes == 6'(LOCK_WINDOW - 1);
  assign window_bad  = window_clashes && (last_clashes || doubts > 7'(UNLOCK_LIMIT)) || window_sparse && doubts > 7'(UNLOCK_LIMIT);
  assign window_tone = repeats <= 7'(TONE_LIMIT);
  assign locked_next = locked ? ~window_bad : window_agrees && doubts <= 7'(LOCK_LIMIT) && !window_tone && window_good;

  assign window_sparse  = zeros > 7'(SPARSE_ZEROS);
  assign window_agrees  = clashes <= 7'(AGREE_LIMIT) && (!window_sparse || doubts <= 7'(LOCK_LIMIT));
  assign window_clashes = clashes > 7'(CLASH_LIMIT);

  assign zeros            = zero_count + 7'(bit_decision == 2'sd0);
  assign window_few_zeros = zeros <= 7'(NEAR_ZEROS) && doubts <= 7'(UNLOCK_LIMIT);
  assign window_data      = zeros > 7'(CHECK_ZEROS) && window_agrees;
  assign window_clean     = zeros <= 7'(NEAR_ZEROS) && doubts <= 7'(LOCK_LIMIT);
  assign window_stretch   = window_clashes || zeros > 7'(TONE_LIMIT) && zeros <= 7'(CHECK_ZEROS) && doubts > 7'(LOCK_LIMIT);
  assign alternation_next = step_settling ? alternation_seen : window_few_zeros || alternation_seen && !window_data;
  assign check_failed     = window_stretch && !step_settling && (locked || alternation_seen || check_pending);
  assign check_step       = !phase_confirmed && check_pending && window_clean && !sync_mark;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      lock_strobes <= '0;
      doubt_count  <= '0;
      last_zero    <= 1'b0;
      repeat_count <= '0;
      window_good  <= 1'b0;
      locked       <= 1'b0;
      bad_windows  <= '0;
      phase_step   <= 1'b0;
      zero_count       <= '0;
      alternation_seen <= 1'b0;
      phase_confirmed  <= 1'b0;
      check_pending    <= 1'b0;
      step_settling    <= 1'b0;
      sign_older       <= '0;
      sign_newer       <= '0;
      clash_count      <= '0;
      last_clashes     <= 1'b0;
    end else begin
      phase_step <= 1'b0;
      if (sync_mark)
        phase_confirmed <= 1'b1;
      if (phase_step)
        step_settling <= 1'b1;
      if (stopped) begin
        lock_strobes     <= '0;
        doubt_count      <= '0;
        last_zero        <= 1'b0;
        repeat_count     <= '0;
        window_good      <= 1'b0;
        locked           <= 1'b0;
        bad_windows      <= '0;
        zero_count       <= '0;
        alternation_seen <= 1'b0;
        phase_confirmed  <= 1'b1;
        check_pending    <= 1'b0;
        step_settling    <= 1'b0;
        sign_older       <= '0;
        sign_newer       <= '0;
        clash_count      <= '0;
        last_clashes     <= 1'b0;
      end else if (strobe) begin
        lock_strobes <= lock_strobes + 6'd1;
        last_zero    <= bit_decision == 2'sd0;
        sign_older   <= sign_newer;
        sign_newer   <= bit_decision != 2'sd0 ? bit_decision : sign_older;
        if (window_last) begin
          doubt_count      <= '0;
          repeat_count     <= '0;
          zero_count       <= '0;
          clash_count      <= '0;
          last_clashes     <= window_clashes;
          window_good      <= window_agrees && doubts <= 7'(LOCK_LIMIT) && !window_tone;
          alternation_seen <= alternation_next;
          check_pending    <= !phase_confirmed && (check_failed || check_pending && !window_clean && !window_data);
          step_settling    <= 1'b0;
          locked           <= locked_next;
          if (check_step) begin
            locked      <= 1'b1;
            bad_windows <= '0;
            phase_step  <= 1'b1;
          end else if (window_tone && !locked && !acquiring) begin
            bad_windows      <= '0;
            phase_step       <= 1'b1;
            alternation_seen <= 1'b1;
          end else if (locked_next || acquiring || window_agrees) begin
            bad_windows <= '0;
          end else begin
            bad_windows      <= bad_windows + 2'd1;
            phase_step       <= &bad_windows;
            alternation_seen <= alternation_next && !(&bad_windows);
          end
        end else begin
          doubt_count  <= doubts;
          repeat_count <= repeats;
          zero_count   <= zeros;
          clash_count  <= clashes;
        end
      end
    end
  end

  // SLICER AND TIMING ERROR
  // While acquiring, the detector uses the sign of y. On the preamble tone
  // the ternary decisions have a stable false lock half a bit off.
  logic signed [1:0]  decision;
  logic signed [1:0]  current;
  logic signed [1:0]  previous;
  logic signed [10:0] early;
  logic signed [10:0] late;
  logic signed [11:0] error;
  logic signed [11:0] ted_error;
  logic               ted_valid;

  always_comb begin
    if (interp_y >= 10'sd128)
      decision = 2'sd1;
    else if (interp_y <= -10'sd128)
      decision = -2'sd1;
    else
      decision = 2'sd0;

    if (acquiring) begin
      current  = interp_y[9] ? -2'sd1 : 2'sd1;
      previous = bit_y[9] ? -2'sd1 : 2'sd1;
    end else begin
      current  = decision;
      previous = bit_decision;
    end

    case (previous)
      2'sd1:   early = 11'(interp_y);
      -2'sd1:  early = -11'(interp_y);
      default: early = '0;
    endcase
    case (current)
      2'sd1:   late = 11'(bit_y);
      -2'sd1:  late = -11'(bit_y);
      default: late = '0;
    endcase
    error = 12'(early) - 12'(late);
  end

  always_ff @(posedge clk_front or negedge rst_n) begin
    if (!rst_n) begin
      bit_y        <= '0;
      bit_decision <= '0;
      bit_residual <= '0;
      ted_error    <= '0;
      ted_valid    <= 1'b0;
    end else begin
      if (interp_valid) begin
        bit_y        <= interp_y;
        bit_decision <= decision;
        bit_residual <= interp_y - {decision, 8'd0};
        ted_error    <= loop_enable ? error : '0;
      end
      ted_valid <= interp_valid;
    end
  end

  // LOOP FILTER
  // Proportional term in units of 2^-16 sample, integrator in 2^-24 sample.
  // With loop_enable low the error is zero, so the integrator holds. It
  // returns to zero at the restart, because the next track's tape speed need
  // not be the last one's.
  localparam logic signed [22:0] INTEGRATOR_LIMIT = 23'sd2097152;

  logic signed [21:0] proportional;
  logic signed [25:0] integral_step;
  logic               filter_valid;
  logic signed [22:0] integrator;
  logic signed [26:0] integrator_sum;
  logic signed [22:0] control_sum;
  logic signed [15:0] control;
  logic               control_valid;

  assign integrator_sum = 27'(integrator) + 27'(integral_step);
  assign control_sum    = 23'(proportional) + 23'(integrator >>> 8);

  always_ff @(posedge clk_front or negedge rst_n) begin
    if (!rst_n) begin
      proportional  <= '0;
      integral_step <= '0;
      filter_valid  <= 1'b0;
      integrator    <= '0;
      control       <= '0;
      control_valid <= 1'b0;
    end else begin
      if (ted_valid) begin
        proportional  <= (22'(ted_error) <<< 10) >>> kp_shift;
        integral_step <= (26'(ted_error) <<< 14) >>> ki_shift;
      end
      filter_valid <= ted_valid;

      if (filter_valid) begin
        if (integrator_sum > 27'(INTEGRATOR_LIMIT))
          integrator <= INTEGRATOR_LIMIT;
        else if (integrator_sum < -27'(INTEGRATOR_LIMIT))
          integrator <= -INTEGRATOR_LIMIT;
        else
          integrator <= 23'(integrator_sum);

        if (control_sum > 23'sd32767)
          control <= 16'sh7fff;
        else if (control_sum < -23'sd32768)
          control <= 16'sh8000;
        else
          control <= 16'(control_sum);
      end
      control_valid <= filter_valid;

      if (restart)
        integrator <= '0;
    end
  end

  // NCO
  // tau is the distance to the next bit in units of 2^-16 sample. It drops by
  // one sample a cycle, gains one bit period at each issue and takes the loop
  // correction as soon as it arrives. A bit falls between the current base
  // sample and the next one when tau is below one sample. A phase step adds
  // one sample, half a bit.
  localparam logic signed [19:0] ONE    = 20'sd65536;
  localparam logic signed [19:0] PERIOD = 20'sd131072;

  logic signed [18:0] tau;
  logic signed [19:0] tau_next;

  assign tau_next = 20'(tau) - ONE + (issue ? PERIOD : 20'sd0)
                    + (control_valid ? 20'(control) : 20'sd0) + (phase_step ? ONE : 20'sd0);

  always_ff @(posedge clk_front or negedge rst_n) begin
    if (!rst_n) begin
      tau   <= '0;
      issue <= 1'b0;
      mu    <= '0;
    end else begin
      tau   <= 19'(tau_next);
      issue <= tau_next < ONE;
      mu    <= tau_next[19] ? 8'd0 : tau_next[15:8];
    end
  end

endmodule
