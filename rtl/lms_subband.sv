// ============================================================================
// lms_subband.sv
// Per-subband arithmetic of the LMS engine
// ============================================================================

module lms_subband (
  input  logic               clk,
  input  logic               rst,
  input  logic               active,
  input  logic [6:0]         phase,
  input  logic [3:0]         subband,
  input  logic               finish,
  input  logic               closing,
  input  logic [2:0]         mu,
  input  logic signed [43:0] c_i,
  input  logic signed [43:0] c_q,
  input  logic        [44:0] q,
  input  logic               loaded,
  input  logic               held,           // finish run: K of this subband is kept
  input  logic        [35:0] theta,
  input  logic        [31:0] reference,
  input  logic               turn,
  input  logic signed [20:0] turn_angle,
  input  logic signed [15:0] delay,
  output logic               result_valid,
  output logic        [35:0] result,
  output logic               result_updated,
  output logic               alarm_valid,
  output logic        [3:0]  alarm_subband,
  output logic               alarm,
  output logic               slope_valid,
  output logic               slope_alarm,
  output logic signed [15:0] delay_new,
  output logic signed [15:0] turn_new
);

  // ---------------------------------------------------------------- slot phases
  // The inputs are held for the whole slot, so most stages simply settle and
  // need no enable. Registers whose source changes before they are used do
  // take one: the quotient signs and the two parts of q x theta, because the
  // multipliers are reused, and the candidate test and alarm inputs, because
  // the CORDIC makes three passes. The alarm pass ends in the next slot and
  // carries its subband. The closing slot after the last subband vectors the
  // slope sum once the alarm pass of subband 15 is done.
  localparam int UPDATE_DIVIDE_PHASE = 12;
  localparam int FINISH_DIVIDE_PHASE = 15;
  localparam int WEIGHT_PHASE        = FINISH_DIVIDE_PHASE + 28;
  localparam int NEEDED_PHASE        = UPDATE_DIVIDE_PHASE + 31;
  localparam int PAIR_PHASE          = WEIGHT_PHASE + 4;
  localparam int CANDIDATE_PHASE     = NEEDED_PHASE + 4;
  localparam int CORDIC_CYCLES       = 17;
  localparam int TEST_PHASE          = CANDIDATE_PHASE + CORDIC_CYCLES;
  localparam int CLAMP_PHASE         = TEST_PHASE + 1;
  localparam int ROTATE_PHASE        = CLAMP_PHASE + 4;
  localparam int ALARM_PHASE         = ROTATE_PHASE + CORDIC_CYCLES;
  localparam int RESULT_PHASE        = ROTATE_PHASE + CORDIC_CYCLES + 2;
  localparam int SLOPE_PHASE         = 12;

  // Strobes are decoded a cycle ahead and registered.
  logic divide_load;
  logic candidate_load;
  logic test_strobe;
  logic clamping;
  logic rotate_load;
  logic needed_load;
  logic result_strobe;
  logic weighting;
  logic weight_real_load;
  logic weight_imag_load;
  logic pair_strobe;
  logic turn_load;
  logic slope_load;
  logic steady;
  logic skip;

  function automatic logic at(input logic [6:0] now, input int target);
    return now == 7'(target - 1);
  endfunction

  logic candidate_next;
  logic rotate_next;
  logic needed_next;
  logic slope_next;

  assign candidate_next = active && !finish && at(phase, CANDIDATE_PHASE);
  assign rotate_next    = active && !finish && at(phase, ROTATE_PHASE);
  assign needed_next    = active && !finish && at(phase, ALARM_PHASE);
  assign slope_next     = closing && at(phase, SLOPE_PHASE);

  always_ff @(posedge clk) begin
    divide_load      <= active && at(phase, finish ? FINISH_DIVIDE_PHASE : UPDATE_DIVIDE_PHASE);
    candidate_load   <= candidate_next;
    turn_load        <= candidate_next && skip && turn;
    test_strobe      <= at(phase, TEST_PHASE);
    clamping         <= !finish && phase >= 7'(CLAMP_PHASE - 1);
    rotate_load      <= rotate_next;
    needed_load      <= needed_next;
    result_strobe    <= active && at(phase, RESULT_PHASE);
    weighting        <= at(phase, WEIGHT_PHASE) || at(phase, WEIGHT_PHASE + 1);
    weight_real_load <= at(phase, WEIGHT_PHASE + 2);
    weight_imag_load <= at(phase, WEIGHT_PHASE + 3);
    pair_strobe      <= active && !finish && at(phase, PAIR_PHASE);
    slope_load       <= slope_next;
    steady           <= !closing && skip;
  end

  // ---------------------------------------------------------------- clamp constants
  localparam logic signed [24:0] RADIUS_MIN   = 25'sd726441;
  localparam logic signed [24:0] RADIUS_MAX   = 25'sd1026125;
  localparam logic signed [20:0] PHASE_LIMIT  = 21'sd58254;
  localparam logic signed [17:0] GAIN_INVERSE = 18'sd96667;
  localparam logic signed [20:0] DELAY_LIMIT  = 21'sd7767;

  // ---------------------------------------------------------------- operands
  logic signed [17:0] theta_i;
  logic signed [17:0] theta_q;
  logic signed [12:0] k_i;
  logic signed [12:0] k_q;
  logic signed [5:0]  k_exponent;

  assign theta_i    = theta[35:18];
  assign theta_q    = theta[17:0];
  assign k_exponent = reference[31:26];
  assign k_i        = reference[25:13];
  assign k_q        = reference[12:0];
  assign skip       = !loaded || (k_i == '0 && k_q == '0);

  // ---------------------------------------------------------------- C and Q bit lengths
  // The closing slot normalizes the slope sum in place of C.
  logic signed [37:0] slope_sum_i;
  logic signed [37:0] slope_sum_q;
  logic signed [43:0] c_value_i;
  logic signed [43:0] c_value_q;
  logic [43:0] c_magnitude;
  logic        c_zero;
  logic        q_zero;
  logic [6:0]  c_length;
  logic [6:0]  q_length;

  assign c_value_i = closing ? 44'(slope_sum_i) : c_i;
  assign c_value_q = closing ? 44'(slope_sum_q) : c_q;

  always_ff @(posedge clk) begin
    c_magnitude <= (c_value_i[43] ? 44'(-c_value_i) : 44'(c_value_i))
                 | (c_value_q[43] ? 44'(-c_value_q) : 44'(c_value_q));
    c_zero      <= c_value_i == '0 && c_value_q == '0;
    q_zero      <= q == '0;
  end

  lms_bit_length #(.WIDTH(44)) c_bit_length (.clk(clk), .value(c_magnitude), .length(c_length));
  lms_bit_length #(.WIDTH(45)) q_bit_length (.clk(clk), .value(q),           .length(q_length));

  // ---------------------------------------------------------------- normalize C and Q
  // C keeps 16 bits, rounded when it shrinks. A right shift by c_shift is
  // done as a shift by c_shift - 1, then the rounding step. Q keeps 17 bits,
  // truncated.
  logic               c_round_next;
  logic [5:0]         c_amount_next;
  logic               c_round;
  logic [2:0]         c_fine_amount;
  logic [2:0]         q_fine_amount;
  logic signed [25:0] c_coarse_i;
  logic signed [25:0] c_coarse_q;
  logic        [23:0] q_coarse;
  logic signed [18:0] c_fine_i;
  logic signed [18:0] c_fine_q;
  logic signed [17:0] cn_i;
  logic signed [17:0] cn_q;
  logic        [16:0] q_fine;
  logic        [16:0] qn;

  assign c_round_next  = c_length > 7'd16;
  assign c_amount_next = c_round_next ? 6'(c_length - 7'd1) : 6'(c_length);

  always_ff @(posedge clk) begin
    c_round       <= c_round_next;
    c_fine_amount <= c_amount_next[2:0];
    q_fine_amount <= q_length[2:0];
    c_coarse_i    <= 26'($signed({c_value_i, 16'b0}) >>> {c_amount_next[5:3], 3'b0});
    c_coarse_q    <= 26'($signed({c_value_q, 16'b0}) >>> {c_amount_next[5:3], 3'b0});
    q_coarse      <= 24'({q, 17'b0} >> {q_length[5:3], 3'b0});
  end

  always_ff @(posedge clk) begin
    c_fine_i <= 19'(c_coarse_i >>> c_fine_amount);
    c_fine_q <= 19'(c_coarse_q >>> c_fine_amount);
    q_fine   <= 17'(q_coarse >> q_fine_amount);
  end

  logic signed [17:0] cn_next_i;
  logic signed [17:0] cn_next_q;

  assign cn_next_i = c_round ? 18'((c_fine_i + 19'sd1) >>> 1) : 18'(c_fine_i);
  assign cn_next_q = c_round ? 18'((c_fine_q + 19'sd1) >>> 1) : 18'(c_fine_q);

  always_ff @(posedge clk) begin
    cn_i <= cn_next_i;
    cn_q <= cn_next_q;
    qn   <= q_fine;
  end

  // ---------------------------------------------------------------- shared multipliers
  // Until the clamp, K x Cn for an update and Cn^2, Qn x Cn for a calibration.
  // From CLAMP_PHASE on, an update uses two of them for r x GAIN_INVERSE,
  // split at bit 10 because r has 20 bits. From WEIGHT_PHASE two of them form
  // a complex product a x b over two cycles, b swapped in the second: the
  // quotient times theta in a calibration, and in an update the quarter of
  // e with its parts swapped times the quarter of e of the subband before,
  // which gives first the imaginary and then the real part of
  // f_s conj(f_(s-1)).
  logic        [19:0] radius_limited;
  logic signed [24:0] d_i;
  logic signed [24:0] d_q;
  logic signed [19:0] e_i;
  logic signed [19:0] e_q;
  logic signed [17:0] quarter_i;
  logic signed [17:0] quarter_q;
  logic signed [17:0] previous_i;
  logic signed [17:0] previous_q;
  logic signed [17:0] cross_a_i;
  logic signed [17:0] cross_a_q;
  logic signed [17:0] cross_b_i;
  logic signed [17:0] cross_b_q;
  logic signed [17:0] multiplier_a [4];
  logic signed [17:0] multiplier_b [4];
  logic signed [35:0] product [4];

  assign quarter_i = 18'(e_i >>> 2);
  assign quarter_q = 18'(e_q >>> 2);
  assign cross_a_i = finish ? 18'(d_i) : quarter_q;
  assign cross_a_q = finish ? 18'(d_q) : quarter_i;

  always_ff @(posedge clk) begin
    if (at(phase, WEIGHT_PHASE)) begin
      cross_b_i <= finish ? theta_i : previous_i;
      cross_b_q <= finish ? theta_q : previous_q;
    end else begin
      cross_b_i <= finish ? theta_q : previous_q;
      cross_b_q <= finish ? theta_i : previous_i;
    end
  end

  always_comb begin
    multiplier_a[0] = finish ? cn_i : clamping ? 18'({8'b0, radius_limited[19:10]}) : 18'(k_i);
    multiplier_b[0] = clamping ? GAIN_INVERSE : cn_i;
    multiplier_a[1] = finish ? cn_q : clamping ? 18'({8'b0, radius_limited[9:0]}) : 18'(k_q);
    multiplier_b[1] = clamping ? GAIN_INVERSE : cn_q;
    multiplier_a[2] = weighting ? cross_a_i : finish ? 18'({1'b0, qn}) : 18'(k_i);
    multiplier_b[2] = weighting ? cross_b_i : finish ? cn_i : cn_q;
    multiplier_a[3] = weighting ? cross_a_q : finish ? 18'({1'b0, qn}) : 18'(k_q);
    multiplier_b[3] = weighting ? cross_b_q : finish ? cn_q : cn_i;
  end

  for (genvar m = 0; m < 4; m++) begin : multipliers
    dsp_mult #(.A_WIDTH(18), .B_WIDTH(18)) multiplier (
      .clk            (clk),
      .a              (multiplier_a[m]),
      .b              (multiplier_b[m]),
      .product        (product[m])
    );
  end

  // ---------------------------------------------------------------- numerators
  // Update: M = K Cn. Calibration: N = Qn conj(Cn) and |Cn|^2.
  logic signed [35:0] numerator_i;
  logic signed [35:0] numerator_q;
  logic        [35:0] power;
  logic        [34:0] magnitude_i;
  logic        [34:0] magnitude_q;
  logic               negative_i;
  logic               negative_q;
  logic        [6:0]  p_length;

  always_ff @(posedge clk) begin
    numerator_i <= finish ? product[2] : product[0] - product[1];
    numerator_q <= finish ? -product[3] : product[2] + product[3];
    power       <= 36'(product[0] + product[1]);
  end

  always_ff @(posedge clk) begin
    magnitude_i <= 35'(numerator_i[35] ? -numerator_i : numerator_i);
    magnitude_q <= 35'(numerator_q[35] ? -numerator_q : numerator_q);
    negative_i  <= numerator_i[35];
    negative_q  <= numerator_q[35];
  end

  lms_bit_length #(.WIDTH(36)) p_bit_length (.clk(clk), .value(power), .length(p_length));

  // ---------------------------------------------------------------- normalize |Cn|^2
  logic [23:0] p_coarse;
  logic [16:0] pn;

  always_ff @(posedge clk) begin
    p_coarse <= 24'({power, 17'b0} >> {p_length[5:3], 3'b0});
    pn       <= 17'(p_coarse >> p_length[2:0]);
  end

  // ---------------------------------------------------------------- dividers
  // A zero C or Q gives a zero result whatever the quotient, so the dividers
  // then get 0 / 1 and keep within their operand range. The signs are taken
  // with the operands, because the clamp later reuses the multipliers.
  logic        zero;
  logic [40:0] dividend_i;
  logic [40:0] dividend_q;
  logic [16:0] divisor;
  logic [23:0] quotient_i;
  logic [23:0] quotient_q;
  logic        quotient_negative_i;
  logic        quotient_negative_q;

  assign zero        = c_zero || q_zero;
  assign divisor     = zero ? 17'd1 : finish ? pn : qn;
  assign dividend_i  = zero ? '0 : finish ? 41'(magnitude_i) : {magnitude_i[30:0], 10'b0};
  assign dividend_q  = zero ? '0 : finish ? 41'(magnitude_q) : {magnitude_q[30:0], 10'b0};

  always_ff @(posedge clk) begin
    if (divide_load) begin
      quotient_negative_i <= negative_i;
      quotient_negative_q <= negative_q;
    end
  end

  serial_divider #(.DIVISOR_BITS(17), .QUOTIENT_BITS(24)) divider_i (
    .clk      (clk),
    .load     (divide_load),
    .dividend (dividend_i),
    .divisor  (divisor),
    .quotient (quotient_i)
  );

  serial_divider #(.DIVISOR_BITS(17), .QUOTIENT_BITS(24)) divider_q (
    .clk      (clk),
    .load     (divide_load),
    .dividend (dividend_q),
    .divisor  (divisor),
    .quotient (quotient_q)
  );

  // ---------------------------------------------------------------- quotients
  logic [6:0]         d_length;

  always_ff @(posedge clk) begin
    d_i <= quotient_negative_i ? -25'(quotient_i) : 25'(quotient_i);
    d_q <= quotient_negative_q ? -25'(quotient_q) : 25'(quotient_q);
  end

  lms_bit_length #(.WIDTH(24)) d_bit_length (.clk(clk), .value(quotient_i | quotient_q), .length(d_length));

  // ---------------------------------------------------------------- calibration reference
  // W = q x theta is exact in 37 bits. K keeps 12 magnitude bits of W,
  // truncated, and its exponent is q_shift - c_shift - p_shift + t - 16
  // written with the bit lengths. The quotient lies in [2^14, 2^17), so it
  // meets the 18-bit multiplier, and a nonzero theta puts the trim t = L - 12
  // between 3 and 24.
  logic signed [36:0] weighted_i;
  logic signed [36:0] weighted_q;
  logic        [35:0] weighted_magnitude_i;
  logic        [35:0] weighted_magnitude_q;
  logic               weighted_negative_i;
  logic               weighted_negative_q;
  logic [6:0]         w_length;
  logic [4:0]         k_trim_amount;
  logic [35:0]        k_coarse_i;
  logic [35:0]        k_coarse_q;
  logic [11:0]        k_trim_i;
  logic [11:0]        k_trim_q;
  logic signed [8:0]  k_new_exponent;
  logic [31:0]        reference_new;

  always_ff @(posedge clk) begin
    if (weight_real_load) weighted_i <= 37'(product[2]) - 37'(product[3]);
    if (weight_imag_load) weighted_q <= 37'(product[2]) + 37'(product[3]);
  end

  // ---------------------------------------------------------------- slope sum
  // S sums f_s conj(f_(s-1)) over the pairs of adjacent subbands that are
  // both updated in the run. The products arrive swapped, imaginary first.
  logic previous_updated;
  logic pair_seen;

  always_ff @(posedge clk) begin
    if (active && subband == '0 && phase == '0) begin
      slope_sum_i <= '0;
      slope_sum_q <= '0;
      pair_seen   <= 1'b0;
    end else if (pair_strobe && !skip && previous_updated && subband != '0) begin
      slope_sum_i <= slope_sum_i + 38'(weighted_q);
      slope_sum_q <= slope_sum_q + 38'(weighted_i);
      pair_seen   <= 1'b1;
    end
    if (pair_strobe) begin
      previous_i       <= quarter_i;
      previous_q       <= quarter_q;
      previous_updated <= !skip;
    end
  end

  always_ff @(posedge clk) begin
    weighted_magnitude_i <= 36'(weighted_i[36] ? -weighted_i : weighted_i);
    weighted_magnitude_q <= 36'(weighted_q[36] ? -weighted_q : weighted_q);
    weighted_negative_i  <= weighted_i[36];
    weighted_negative_q  <= weighted_q[36];
  end

  lms_bit_length #(.WIDTH(36)) w_bit_length (
    .clk    (clk),
    .value  (weighted_magnitude_i | weighted_magnitude_q),
    .length (w_length)
  );

  always_ff @(posedge clk) begin
    k_trim_amount  <= 5'(w_length - 7'd12);
    k_new_exponent <= 9'(q_length) - 9'(c_length) - 9'(p_length) + 9'(w_length) - 9'sd12;
  end

  always_ff @(posedge clk) begin
    k_coarse_i <= weighted_magnitude_i >> {k_trim_amount[4:3], 3'b0};
    k_coarse_q <= weighted_magnitude_q >> {k_trim_amount[4:3], 3'b0};
  end

  always_ff @(posedge clk) begin
    k_trim_i <= 12'(k_coarse_i >> k_trim_amount[2:0]);
    k_trim_q <= 12'(k_coarse_q >> k_trim_amount[2:0]);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (finish && result_strobe && !zero && (d_length < 7'd15 || d_length > 7'd17))
      $error("lms_subband: calibration quotient of %0d bits", d_length);
  end
`endif

  always_ff @(posedge clk) begin
    if (zero || w_length == '0 || k_new_exponent < -9'sd32 || k_new_exponent > 9'sd31)
      reference_new <= '0;
    else
      reference_new <= {k_new_exponent[5:0],
                        weighted_negative_i ? -13'(k_trim_i) : 13'(k_trim_i),
                        weighted_negative_q ? -13'(k_trim_q) : 13'(k_trim_q)};
  end

  // ---------------------------------------------------------------- needed correction
  // x = K_E + c_shift - q_shift + 6 is brought down to 18 - L on overflow. A
  // right shift of 25 bits or more rounds every quotient to zero, so it is
  // capped at 31. Both shift amounts are prepared before L is known.
  logic signed [8:0] align;
  logic signed [8:0] overflow_limit;
  logic              plain_round;
  logic [5:0]        plain_amount;
  logic              overflow;
  logic              e_round;
  logic [5:0]        e_amount;

  always_ff @(posedge clk) begin
    align          <= 9'(k_exponent) + 9'(c_length) - 9'(q_length) + 9'sd7;
    overflow_limit <= 9'sd11 - 9'(k_exponent) - 9'(c_length) + 9'(q_length);
  end

  always_ff @(posedge clk) begin
    plain_round <= align < 0;
    if (align >= 0)       plain_amount <= 6'(9'sd18 - align);
    else if (align < -31) plain_amount <= 6'd48;
    else                  plain_amount <= 6'(9'sd17 - align);
  end

  assign overflow = !zero && d_length != '0 && $signed({2'b0, d_length}) > overflow_limit;

  always_ff @(posedge clk) begin
    if (overflow) begin
      e_round  <= d_length > 7'd18;
      e_amount <= d_length > 7'd18 ? 6'(d_length - 7'd1) : 6'(d_length);
    end else begin
      e_round  <= plain_round;
      e_amount <= plain_amount;
    end
  end

  logic               needed_overflow;
  logic signed [27:0] e_coarse_i;
  logic signed [27:0] e_coarse_q;
  logic signed [20:0] e_fine_i;
  logic signed [20:0] e_fine_q;

  always_ff @(posedge clk) begin
    needed_overflow <= overflow;
    e_coarse_i      <= 28'($signed({d_i, 18'b0}) >>> {e_amount[5:3], 3'b0});
    e_coarse_q      <= 28'($signed({d_q, 18'b0}) >>> {e_amount[5:3], 3'b0});
  end

  always_ff @(posedge clk) begin
    e_fine_i <= 21'(e_coarse_i >>> e_amount[2:0]);
    e_fine_q <= 21'(e_coarse_q >>> e_amount[2:0]);
  end

  logic signed [19:0] e_next_i;
  logic signed [19:0] e_next_q;

  assign e_next_i = zero ? '0 : e_round ? 20'((e_fine_i + 21'sd1) >>> 1) : 20'(e_fine_i);
  assign e_next_q = zero ? '0 : e_round ? 20'((e_fine_q + 21'sd1) >>> 1) : 20'(e_fine_q);

  always_ff @(posedge clk) begin
    e_i <= e_next_i;
    e_q <= e_next_q;
  end

  // ---------------------------------------------------------------- LMS step
  // A subband that is not updated steps by zero, so its candidate is theta
  // for the turn. In the closing slot the same step filters the delay: the
  // slope angle takes the place of e, delta that of theta, and mu is d - 1.
  logic signed [20:0] cordic_angle;
  logic signed [20:0] target_i;
  logic signed [17:0] base_i;
  logic signed [20:0] difference_i;
  logic signed [20:0] difference_q;
  logic signed [20:0] step_pre_i;
  logic signed [20:0] step_pre_q;
  logic signed [20:0] step_i;
  logic signed [20:0] step_q;
  logic signed [20:0] v_i;
  logic signed [17:0] v_q;

  assign target_i = closing ? cordic_angle : 21'(e_i);
  assign base_i   = closing ? 18'(delay) : theta_i;

  always_ff @(posedge clk) begin
    if (steady) begin
      difference_i <= '0;
      difference_q <= '0;
    end else begin
      difference_i <= target_i - 21'(base_i);
      difference_q <= 21'(e_q) - 21'(theta_q);
    end
  end

  always_ff @(posedge clk) begin
    step_pre_i <= mu == '0 ? difference_i : difference_i >>> (mu - 3'd1);
    step_pre_q <= mu == '0 ? difference_q : difference_q >>> (mu - 3'd1);
  end

  always_ff @(posedge clk) begin
    step_i <= mu == '0 ? step_pre_i : (step_pre_i + 21'sd1) >>> 1;
    step_q <= mu == '0 ? step_pre_q : (step_pre_q + 21'sd1) >>> 1;
  end

  logic signed [20:0] v_next_i;
  logic signed [20:0] v_next_q;

  assign v_next_i = 21'(base_i) + step_i;
  assign v_next_q = 21'(theta_q) + step_q;

  always_ff @(posedge clk) begin
    v_i <= v_next_i;
    v_q <= 18'(v_next_q);
  end

  // ---------------------------------------------------------------- delay filter
  // The closing slot holds its inputs, so these settle and are taken by the
  // engine at the end of the run.
  always_ff @(posedge clk) begin
    slope_valid <= pair_seen && !c_zero;
    slope_alarm <= cordic_angle > DELAY_LIMIT || cordic_angle < -DELAY_LIMIT;
    if (v_i > DELAY_LIMIT)       delay_new <= 16'(DELAY_LIMIT);
    else if (v_i < -DELAY_LIMIT) delay_new <= -16'(DELAY_LIMIT);
    else                         delay_new <= 16'(v_i);
    turn_new <= delay_new - delay;
  end

  // ---------------------------------------------------------------- CORDIC passes
  // The candidate is vectored, then a clamped value rotated into place, and
  // last the needed correction vectored for the alarm. A subband that turns
  // starts its candidate pass at its turn angle. The closing slot vectors the
  // normalized slope sum.
  logic signed [24:0] cordic_x;
  logic signed [24:0] cordic_y;
  logic signed [20:0] cordic_in_x;
  logic signed [20:0] cordic_in_y;
  logic signed [20:0] cordic_in_angle;
  logic               candidate_in_range;
  logic signed [20:0] angle_limited;
  logic        [37:0] scaled_radius;
  logic        [19:0] start_radius;

  // The input is selected a cycle ahead, from the values that the source
  // registers take in the load cycle, so that the CORDIC's load negation
  // starts from a register.
  always_ff @(posedge clk) begin
    if (rotate_next) begin
      cordic_in_x <= 21'(start_radius);
      cordic_in_y <= '0;
    end else if (needed_next) begin
      cordic_in_x <= 21'(e_next_i);
      cordic_in_y <= 21'(e_next_q);
    end else if (slope_next) begin
      cordic_in_x <= 21'(cn_next_i);
      cordic_in_y <= 21'(cn_next_q);
    end else begin
      cordic_in_x <= v_next_i;
      cordic_in_y <= v_next_q;
    end
  end

  assign cordic_in_angle = rotate_load ? angle_limited : turn_load ? turn_angle : '0;

  cordic #(.INPUT_WIDTH(21), .WIDTH(25), .ANGLE_WIDTH(21)) passes (
    .clk         (clk),
    .vector_load (candidate_load || needed_load || slope_load),
    .rotate_load (rotate_load),
    .in_x        (cordic_in_x),
    .in_y        (cordic_in_y),
    .in_angle    (cordic_in_angle),
    .x           (cordic_x),
    .y           (cordic_y),
    .angle       (cordic_angle)
  );

  // ---------------------------------------------------------------- range test and clamp
  logic radius_low;
  logic radius_high;
  logic angle_low;
  logic angle_high;
  logic in_range;

  assign radius_low  = cordic_x < RADIUS_MIN;
  assign radius_high = cordic_x > RADIUS_MAX;
  assign angle_low   = cordic_angle < -PHASE_LIMIT;
  assign angle_high  = cordic_angle > PHASE_LIMIT;
  assign in_range    = !(radius_low || radius_high || angle_low || angle_high);

  always_ff @(posedge clk) begin
    if (test_strobe) begin
      candidate_in_range <= in_range;
      if (radius_low)       radius_limited <= 20'(RADIUS_MIN);
      else if (radius_high) radius_limited <= 20'(RADIUS_MAX);
      else                  radius_limited <= 20'(cordic_x);
      if (angle_low)        angle_limited <= -PHASE_LIMIT;
      else if (angle_high)  angle_limited <= PHASE_LIMIT;
      else                  angle_limited <= cordic_angle;
    end
  end

  // x0 = round18(r x GAIN_INVERSE), truncated in a turn
  assign start_radius = 20'((scaled_radius + {20'b0, !(skip && turn), 17'b0}) >> 18);

  always_ff @(posedge clk) begin
    scaled_radius <= 38'({product[0], 10'b0}) + 38'(product[1]);
  end

  // ---------------------------------------------------------------- result
  logic signed [17:0] clamped_i;
  logic signed [17:0] clamped_q;

  always_ff @(posedge clk) begin
    clamped_i <= 18'((cordic_x + 25'sd4) >>> 3);
    clamped_q <= 18'((cordic_y + 25'sd4) >>> 3);
  end

  assign result_valid = result_strobe;

  always_ff @(posedge clk) begin
    if (finish) begin
      result         <= loaded && !held ? {4'b0, reference_new} : {4'b0, reference};
      result_updated <= loaded && !held;
    end else begin
      if (skip && !turn)           result <= theta;
      else if (skip)               result <= {clamped_i, clamped_q};
      else if (candidate_in_range) result <= {18'(v_i), v_q};
      else                         result <= {clamped_i, clamped_q};
      result_updated <= !skip;
    end
  end

  // ---------------------------------------------------------------- alarm
  logic [4:0] alarm_wait;
  logic       alarm_overflow;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      alarm_wait  <= '0;
      alarm_valid <= 1'b0;
    end else begin
      if (needed_load)            alarm_wait <= 5'(CORDIC_CYCLES);
      else if (alarm_wait != '0)  alarm_wait <= alarm_wait - 1'b1;
      alarm_valid <= alarm_wait == 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (needed_load) begin
      alarm_overflow <= needed_overflow;
      alarm_subband  <= subband;
    end
    alarm <= alarm_overflow || !in_range;
  end

endmodule
