module kalman_filter (
  input  logic               clock,
  input  logic               run,

  input  logic               block_valid,
  input  logic signed [25:0] block_timing_sum,
  input  logic [4:0]         block_timing_weight,
  input  logic signed [17:0] block_carrier_sum_x,
  input  logic signed [17:0] block_carrier_sum_y,
  input  logic [7:0]         block_carrier_weight,
  input  logic [3:0]         block_symbol_count,
  input  logic signed [15:0] block_strobe_margin,

  input  logic signed [15:0] timing_scale,
  input  logic signed [15:0] carrier_scale,
  input  logic signed [19:0] init_drift,
  input  logic signed [23:0] init_frequency,
  input  logic [31:0]        timing_q0,
  input  logic [31:0]        timing_q1,
  input  logic [31:0]        timing_r,
  input  logic [31:0]        timing_p0,
  input  logic [31:0]        timing_p1,
  input  logic [31:0]        carrier_q0,
  input  logic [31:0]        carrier_q1,
  input  logic [31:0]        carrier_r,
  input  logic [31:0]        carrier_p0,
  input  logic [31:0]        carrier_p1,

  output logic signed [27:0] timing_correction,
  output logic signed [19:0] drift,
  output logic signed [23:0] phase_correction,
  output logic signed [23:0] frequency,
  output logic signed [31:0] theta,
  output logic [23:0]        phase,
  output logic [15:0]        update_count
);

  // block capture
  logic               captured_valid;
  logic signed [25:0] captured_timing_sum;
  logic [4:0]         captured_timing_weight;
  logic signed [17:0] captured_sum_x;
  logic signed [17:0] captured_sum_y;
  logic [7:0]         captured_carrier_weight;
  logic [3:0]         captured_symbol_count;
  logic signed [15:0] captured_strobe_margin;

  always_ff @(posedge clock) begin
    captured_valid <= block_valid && run;
    captured_timing_sum <= block_timing_sum;
    captured_timing_weight <= block_timing_weight;
    captured_sum_x <= block_carrier_sum_x;
    captured_sum_y <= block_carrier_sum_y;
    captured_carrier_weight <= block_carrier_weight;
    captured_symbol_count <= block_symbol_count;
    captured_strobe_margin <= block_strobe_margin;
  end

  // settings and run, captured at every edge because paths from clk_core are timed at one clk_core
  // period and must not reach the arithmetic directly
  logic               captured_run;
  logic signed [15:0] captured_timing_scale;
  logic signed [15:0] captured_carrier_scale;
  logic signed [19:0] captured_init_drift;
  logic signed [23:0] captured_init_frequency;
  logic [31:0]        captured_timing_q0;
  logic [31:0]        captured_timing_q1;
  logic [31:0]        captured_timing_r;
  logic [31:0]        captured_timing_p0;
  logic [31:0]        captured_timing_p1;
  logic [31:0]        captured_carrier_q0;
  logic [31:0]        captured_carrier_q1;
  logic [31:0]        captured_carrier_r;
  logic [31:0]        captured_carrier_p0;
  logic [31:0]        captured_carrier_p1;

  always_ff @(posedge clock) begin
    captured_run <= run;
    captured_timing_scale <= timing_scale;
    captured_carrier_scale <= carrier_scale;
    captured_init_drift <= init_drift;
    captured_init_frequency <= init_frequency;
    captured_timing_q0 <= timing_q0;
    captured_timing_q1 <= timing_q1;
    captured_timing_r <= timing_r;
    captured_timing_p0 <= timing_p0;
    captured_timing_p1 <= timing_p1;
    captured_carrier_q0 <= carrier_q0;
    captured_carrier_q1 <= carrier_q1;
    captured_carrier_r <= carrier_r;
    captured_carrier_p0 <= carrier_p0;
    captured_carrier_p1 <= carrier_p1;
  end

  // states and pending corrections
  logic signed [27:0] drift_fine;
  logic signed [31:0] frequency_fine;
  logic signed [27:0] timing_history [1:4];
  logic signed [23:0] carrier_history [1:3];
  logic signed [30:0] timing_pending;
  logic signed [25:0] carrier_pending;
  logic               pair_open;

  // strobe margin averaged over about eight blocks, times eight; it is negative while the
  // strobes sit more than a quarter symbol from the symbol centers
  logic signed [19:0] margin_average;

  // valid blocks in a row with a non-negative margin average; the timing acquisition hold
  // ends for good at 32, because a hold in tracking would reload the start gain
  logic [5:0]         settled_count;

  logic               start;
  logic               valid;
  logic               second;
  logic               first;

  // the covariance path starts one edge after the state registers, which load theirs straight
  // from run, because its start values pass through shifters
  assign start = !captured_run;

  // the carrier pairs lag the timing pairs by one block, the start counting as an empty carrier block
  assign valid = captured_valid;
  assign second = captured_valid && pair_open;
  assign first = captured_valid && !pair_open;

  // covariance of each loop, gain of its current pair k = (k0, k1) * 2^-g, first block of its pair
  logic [9:0]         timing_k0;
  logic signed [10:0] timing_k1;
  logic [5:0]         timing_g;
  logic [16:0]        timing_p00;
  logic signed [17:0] timing_p01;
  logic [23:0]        timing_p11;
  logic [4:0]         timing_exponent;
  logic [15:0]        timing_remain;
  logic [7:0]         timing_weight_a;
  logic [5:0]         timing_count_a;
  logic [15:0]        timing_remain_a;
  logic [16:0]        timing_taken_a;
  logic [11:0]        timing_square_a;
  logic signed [19:0] timing_cross_a;
  logic signed [19:0] timing_cross_b;
  logic [19:0]        timing_q0_scaled;
  logic [19:0]        timing_q1_scaled;

  logic [9:0]         carrier_k0;
  logic signed [10:0] carrier_k1;
  logic [5:0]         carrier_g;
  logic [16:0]        carrier_p00;
  logic signed [17:0] carrier_p01;
  logic [23:0]        carrier_p11;
  logic [4:0]         carrier_exponent;
  logic [15:0]        carrier_remain;
  logic [7:0]         carrier_weight_a;
  logic [5:0]         carrier_count_a;
  logic [15:0]        carrier_remain_a;
  logic [16:0]        carrier_taken_a;
  logic [11:0]        carrier_square_a;
  logic signed [19:0] carrier_cross_a;
  logic signed [19:0] carrier_cross_b;
  logic [19:0]        carrier_q0_scaled;
  logic [19:0]        carrier_q1_scaled;

  // pair update results for the loop in stage 2
  logic               update_pending;
  logic               update_carrier;
  logic [16:0]        update_p00;
  logic signed [17:0] update_p01;
  logic [23:0]        update_p11;
  logic [4:0]         update_exponent;

  // first block terms for the loop whose pair opens
  logic [11:0]        first_square;
  logic signed [19:0] first_cross_a;
  logic signed [19:0] first_cross_b;

  kalman_block #(
    .WEIGHT_HIGH(3),
    .WEIGHT_LOW(3),
    .WEIGHT_BITS(5),
    .COUNT_BITS(5)
  ) timing_block (
    .clock(clock),
    .start(start),
    .first(first),
    .second(second),
    .weight(captured_timing_weight),
    .count({captured_symbol_count, 1'b0}),
    .noise_r(captured_timing_r),
    .noise_q0(captured_timing_q0),
    .noise_q1(captured_timing_q1),
    .start_p0(captured_timing_p0),
    .start_p1(captured_timing_p1),
    .first_square(first_square),
    .first_cross_a(first_cross_a),
    .first_cross_b(first_cross_b),
    .update(update_pending && !update_carrier),
    .hold(!settled_count[5] && margin_average[19]),
    .update_p00(update_p00),
    .update_p01(update_p01),
    .update_p11(update_p11),
    .update_exponent(update_exponent),
    .k0(timing_k0),
    .k1(timing_k1),
    .g(timing_g),
    .p00(timing_p00),
    .p01(timing_p01),
    .p11(timing_p11),
    .exponent(timing_exponent),
    .remain(timing_remain),
    .weight_a(timing_weight_a),
    .count_a(timing_count_a),
    .remain_a(timing_remain_a),
    .taken_a(timing_taken_a),
    .square_a(timing_square_a),
    .cross_a(timing_cross_a),
    .cross_b(timing_cross_b),
    .q0_scaled(timing_q0_scaled),
    .q1_scaled(timing_q1_scaled)
  );

  kalman_block #(
    .WEIGHT_HIGH(7),
    .WEIGHT_LOW(4),
    .WEIGHT_BITS(8),
    .COUNT_BITS(4)
  ) carrier_block (
    .clock(clock),
    .start(start),
    .first(second),
    .second(first),
    .weight(captured_carrier_weight),
    .count(captured_symbol_count),
    .noise_r(captured_carrier_r),
    .noise_q0(captured_carrier_q0),
    .noise_q1(captured_carrier_q1),
    .start_p0(captured_carrier_p0),
    .start_p1(captured_carrier_p1),
    .first_square(first_square),
    .first_cross_a(first_cross_a),
    .first_cross_b(first_cross_b),
    .update(update_pending && update_carrier),
    .hold(1'b0),
    .update_p00(update_p00),
    .update_p01(update_p01),
    .update_p11(update_p11),
    .update_exponent(update_exponent),
    .k0(carrier_k0),
    .k1(carrier_k1),
    .g(carrier_g),
    .p00(carrier_p00),
    .p01(carrier_p01),
    .p11(carrier_p11),
    .exponent(carrier_exponent),
    .remain(carrier_remain),
    .weight_a(carrier_weight_a),
    .count_a(carrier_count_a),
    .remain_a(carrier_remain_a),
    .taken_a(carrier_taken_a),
    .square_a(carrier_square_a),
    .cross_a(carrier_cross_a),
    .cross_b(carrier_cross_b),
    .q0_scaled(carrier_q0_scaled),
    .q1_scaled(carrier_q1_scaled)
  );

  // W k0^2 and the drift gain terms of the loop whose pair opens, the carrier at a start
  logic               first_carrier;
  logic [7:0]         first_weight;
  logic [16:0]        first_taken;
  logic [9:0]         first_k0;
  logic signed [10:0] first_k1;
  logic [5:0]         first_g;
  logic [26:0]        taken_k0;
  logic [26:0]        square_shifted;
  logic signed [27:0] taken_k1;

  assign first_carrier = start || pair_open;
  assign first_weight = start ? 8'd0 : first_carrier ? captured_carrier_weight : 8'(captured_timing_weight);
  assign first_taken = 17'h10000 - 17'(first_carrier ? carrier_remain : timing_remain);
  assign first_k0 = first_carrier ? carrier_k0 : timing_k0;
  assign first_k1 = first_carrier ? carrier_k1 : timing_k1;
  assign first_g = first_carrier ? carrier_g : timing_g;
  assign taken_k0 = first_taken * first_k0;
  assign square_shifted = taken_k0 >> first_g;
  assign taken_k1 = $signed({1'b0, first_taken}) * first_k1;
  // below 2^16 / W_max, because the gain never exceeds 1 / W_max
  assign first_square = square_shifted[11:0];
  assign first_cross_a = 20'($signed({1'b0, first_weight}) * first_k1);
  assign first_cross_b = 20'($signed({first_k1, 8'd0})) - 20'(taken_k1 >>> 8);

  // one pair update serves both loops: a valid block closes the pair of exactly one loop, so
  // stage 1 works for that loop while stage 2 finishes the other one
  logic               stage_carrier;
  logic [7:0]         weight;
  logic [5:0]         count;
  logic [9:0]         k0;
  logic signed [10:0] k1;
  logic [5:0]         g;
  logic [4:0]         exponent;
  logic [15:0]        remain;
  logic [7:0]         weight_a;
  logic [5:0]         count_a;
  logic [15:0]        remain_a;
  logic [16:0]        taken_a;
  logic [11:0]        square_a;
  logic signed [19:0] cross_a;
  logic signed [19:0] cross_b;
  logic [19:0]        q0_scaled;
  logic [19:0]        q1_scaled;
  logic [31:0]        noise_r;
  logic [6:0]         rate_offset;

  assign stage_carrier = !pair_open;
  assign weight = stage_carrier ? captured_carrier_weight : 8'(captured_timing_weight);
  assign count = stage_carrier ? 6'(captured_symbol_count) : 6'({captured_symbol_count, 1'b0});
  assign k0 = stage_carrier ? carrier_k0 : timing_k0;
  assign k1 = stage_carrier ? carrier_k1 : timing_k1;
  assign g = stage_carrier ? carrier_g : timing_g;
  assign exponent = stage_carrier ? carrier_exponent : timing_exponent;
  assign remain = stage_carrier ? carrier_remain : timing_remain;
  assign weight_a = stage_carrier ? carrier_weight_a : timing_weight_a;
  assign count_a = stage_carrier ? carrier_count_a : timing_count_a;
  assign remain_a = stage_carrier ? carrier_remain_a : timing_remain_a;
  assign taken_a = stage_carrier ? carrier_taken_a : timing_taken_a;
  assign square_a = stage_carrier ? carrier_square_a : timing_square_a;
  assign cross_a = stage_carrier ? carrier_cross_a : timing_cross_a;
  assign cross_b = stage_carrier ? carrier_cross_b : timing_cross_b;
  assign q0_scaled = stage_carrier ? carrier_q0_scaled : timing_q0_scaled;
  assign q1_scaled = stage_carrier ? carrier_q1_scaled : timing_q1_scaled;
  assign noise_r = stage_carrier ? captured_carrier_r : captured_timing_r;

  // rate shift 6 (carrier) or 12 (timing), less 6
  assign rate_offset = stage_carrier ? 7'd0 : 7'd6;

  // stage 1: a = (1 - Wa k0)(1 - Wb k0) - beta e, e = k1 (Wa + Wb (1 - Wa k0)), beta = m 2^-rate
  logic [23:0]        scale_product;
  logic signed [28:0] cross_sum;
  logic [5:0]         pair_steps;
  logic signed [35:0] drift_product;
  logic signed [37:0] drift_term;
  logic signed [38:0] scale_sum;
  logic signed [32:0] cross_shifted;

  assign scale_product = remain_a[15:4] * remain[15:4];
  assign cross_sum = 29'($signed({cross_a, 8'd0})) + $signed({1'b0, weight}) * cross_b;
  assign pair_steps = 6'(count_a) + 6'(count);
  assign drift_product = $signed({1'b0, pair_steps}) * cross_sum;
  assign drift_term = $signed({drift_product, 2'b0}) >>> (7'(g) + rate_offset);
  assign scale_sum = 39'($signed({1'b0, scale_product[23:8]})) - 39'(drift_term);
  assign cross_shifted = $signed({cross_sum, 4'b0}) >>> g;

  // rho = Wa (1 - Wb k0)^2 + Wb, 16 fraction bits, as mantissa and exponent
  logic [15:0]        weight_square;
  logic [27:0]        square_product;
  logic signed [33:0] excess;
  logic [32:0]        rho;
  logic [5:0]         rho_top;
  logic [32:0]        rho_normalized;
  logic [19:0]        noise_product;

  assign weight_square = 16'(weight) * 16'(weight);
  assign square_product = weight_square * square_a;
  assign excess = 34'({weight_a, 16'd0}) - 34'({weight, 1'b0} * taken_a) + 34'(square_product);
  assign rho = 33'({weight, 16'd0}) + (excess[33] ? 33'd0 : 33'(excess));

  always_comb begin
    rho_top = 6'd0;
    for (int bit_index = 0; bit_index < 33; bit_index++) begin
      if (rho[bit_index]) begin
        rho_top = 6'(bit_index);
      end
    end
  end

  assign rho_normalized = rho << (6'd32 - rho_top);

  // R with its ten leading bits, mantissa and exponent in covariance units
  logic [4:0]         noise_msb;
  logic [31:0]        noise_normalized;
  logic [9:0]         noise_mantissa;
  logic [4:0]         noise_exponent;
  logic signed [8:0]  shift_raw;

  always_comb begin
    noise_msb = 5'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (noise_r[bit_index]) begin
        noise_msb = 5'(bit_index);
      end
    end
  end

  assign noise_normalized = noise_r << (5'd31 - noise_msb);
  assign noise_mantissa = (noise_r[31:4] == 28'd0) ? {noise_r[3:0], 6'd0} : noise_normalized[31:22];
  assign noise_exponent = (noise_r[31:4] == 28'd0) ? 5'd0 : noise_msb - 5'd3;
  assign noise_product = rho_normalized[32:23] * noise_mantissa;

  // exponent of S = rho R u u', clamped to a right shift of 0 to 31
  assign shift_raw = (rho == 33'd0) ? 9'($signed({1'b0, noise_exponent})) - 9'($signed({1'b0, exponent}))
                                      - 9'($signed({1'b0, g, 1'b0})) + 9'sd8
                                    : 9'($signed({1'b0, rho_top})) - 9'sd9 + 9'($signed({1'b0, noise_exponent}))
                                      - 9'($signed({1'b0, exponent})) - 9'($signed({1'b0, g, 1'b0})) + 9'sd8;

  // u = F k
  logic signed [17:0] steps_k1;
  logic signed [11:0] u0;
  logic signed [9:0]  v0;
  logic signed [8:0]  v1;
  logic signed [19:0] u0_square;
  logic signed [18:0] u0_k1;
  logic signed [17:0] k1_square;

  assign steps_k1 = $signed({1'b0, pair_steps}) * k1;
  assign u0 = 12'($signed({2'b0, k0})) + (stage_carrier ? 12'(steps_k1 >>> 6) : 12'(steps_k1 >>> 12));
  assign v0 = u0[11:2];
  assign v1 = k1[10:2];
  assign u0_square = v0 * v0;
  assign u0_k1 = v0 * v1;
  assign k1_square = v1 * v1;

  // Q over the pair
  logic [21:0]        q0_product;
  logic [21:0]        q1_product;

  assign q0_product = pair_steps * q0_scaled[19:4];
  assign q1_product = pair_steps * q1_scaled[19:4];

  // stage 1 registers
  logic signed [17:0] scale;
  logic signed [15:0] coupling;
  logic [5:0]         steps;
  logic [13:0]        u00;
  logic signed [14:0] u01;
  logic [12:0]        u11;
  logic [11:0]        noise_m;
  logic [4:0]         noise_shift;
  logic [19:0]        q0_step;
  logic [19:0]        q1_step;

  always_ff @(posedge clock) begin
    update_pending <= valid && !start;
    update_carrier <= stage_carrier;
    if (valid) begin
      if (scale_sum > 39'sd131071) begin
        scale <= 18'sd131071;
      end else if (scale_sum < -39'sd131071) begin
        scale <= -18'sd131071;
      end else begin
        scale <= scale_sum[17:0];
      end
      if (cross_shifted > 33'sd32767) begin
        coupling <= 16'sd32767;
      end else if (cross_shifted < -33'sd32767) begin
        coupling <= -16'sd32767;
      end else begin
        coupling <= cross_shifted[15:0];
      end
      steps <= pair_steps;
      u00 <= u0_square[17:4];
      u01 <= u0_k1[18:4];
      u11 <= k1_square[16:4];
      noise_m <= noise_product[19:8];
      if (shift_raw > 9'sd0) begin
        noise_shift <= 5'd0;
      end else if (shift_raw < -9'sd31) begin
        noise_shift <= 5'd31;
      end else begin
        noise_shift <= 5'(-shift_raw);
      end
      q0_step <= q0_product[21:2];
      q1_step <= q1_product[21:2];
    end
  end

  // covariance of the loop in stage 2
  logic [16:0]        pair_p00;
  logic signed [17:0] pair_p01;
  logic [23:0]        pair_p11;
  logic [4:0]         pair_exponent;

  assign pair_p00 = update_carrier ? carrier_p00 : timing_p00;
  assign pair_p01 = update_carrier ? carrier_p01 : timing_p01;
  assign pair_p11 = update_carrier ? carrier_p11 : timing_p11;
  assign pair_exponent = update_carrier ? carrier_exponent : timing_exponent;

  // stage 2: X = M P
  logic signed [10:0] p00_top;
  logic signed [10:0] p01_top;
  logic signed [28:0] scale_p00;
  logic signed [17:0] steps_p01;
  logic signed [28:0] scale_p01;
  logic [22:0]        steps_p11;
  logic signed [26:0] cross_p00;
  logic signed [26:0] cross_p01;
  logic signed [20:0] x00_sum;
  logic signed [21:0] x10_sum;
  logic signed [18:0] x00;
  logic signed [25:0] x01;
  logic signed [18:0] x10;
  logic signed [25:0] x11;

  // the products take the covariance without its seven low bits
  assign p00_top = $signed({1'b0, pair_p00[16:7]});
  assign p01_top = pair_p01[17:7];
  assign scale_p00 = scale * p00_top;
  assign steps_p01 = $signed({1'b0, steps}) * p01_top;
  assign scale_p01 = scale * p01_top;
  assign steps_p11 = steps * pair_p11[23:7];
  assign cross_p00 = coupling * p00_top;
  assign cross_p01 = coupling * p01_top;
  assign x00_sum = 21'(scale_p00 >>> 9) + (update_carrier ? 21'(steps_p01 <<< 1) : 21'(steps_p01 >>> 5));
  assign x01 = 26'(scale_p01 >>> 9) + (update_carrier ? 26'(steps_p11 << 1) : 26'(steps_p11 >> 5));
  assign x10_sum = 22'(pair_p01) - 22'(cross_p00 >>> 5);
  assign x11 = 26'($signed({1'b0, pair_p11})) - 26'(cross_p01 >>> 5);

  always_comb begin
    x00 = (x00_sum[20:18] != {3{x00_sum[20]}}) ? {x00_sum[20], {18{!x00_sum[20]}}} : x00_sum[18:0];
    x10 = (x10_sum[21:18] != {4{x10_sum[21]}}) ? {x10_sum[21], {18{!x10_sum[21]}}} : x10_sum[18:0];
  end

  // noise term S = rho R u u'
  logic [25:0]        s00_product;
  logic signed [26:0] s01_product;
  logic [24:0]        s11_product;
  logic [25:0]        s00;
  logic signed [26:0] s01;
  logic [24:0]        s11;

  assign s00_product = noise_m * u00;
  assign s01_product = $signed({1'b0, noise_m}) * u01;
  assign s11_product = noise_m * u11;
  assign s00 = s00_product >> noise_shift;
  assign s01 = s01_product >>> noise_shift;
  assign s11 = s11_product >> noise_shift;

  // N = X M' + S + Q
  logic signed [29:0] scale_x00;
  logic signed [25:0] steps_x01;
  logic signed [27:0] cross_x00;
  logic signed [27:0] cross_x10;
  logic signed [27:0] n00_sum;
  logic [27:0]        n00;
  logic signed [27:0] n01;
  logic signed [27:0] n11_sum;
  logic [27:0]        n11;

  assign scale_x00 = scale * $signed(x00[18:7]);
  assign steps_x01 = $signed({1'b0, steps}) * $signed(x01[25:7]);
  assign cross_x00 = coupling * $signed(x00[18:7]);
  assign cross_x10 = coupling * $signed(x10[18:7]);
  assign n00_sum = 28'(scale_x00 >>> 9) + (update_carrier ? 28'(steps_x01 <<< 1) : 28'(steps_x01 >>> 5))
                   + 28'(s00) + 28'(q0_step);
  assign n01 = 28'(x01) - 28'(cross_x00 >>> 5) + 28'(s01);
  assign n11_sum = 28'(x11) - 28'(cross_x10 >>> 5) + 28'(s11) + 28'(q1_step);
  assign n00 = n00_sum[27] ? 28'd0 : n00_sum;
  assign n11 = n11_sum[27] ? 28'd0 : n11_sum;

  // normalization: P00 and P01 carry the gain, P11 only needs room
  logic [5:0]         bits00;
  logic [5:0]         bits01;
  logic [5:0]         bits11;
  logic [5:0]         largest;
  logic               down;
  logic [2:0]         up;
  logic [27:0]        normalized00;
  logic signed [27:0] normalized01;
  logic [27:0]        normalized11;
  logic [4:0]         normalized_exponent;

  always_comb begin
    logic [27:0] magnitude01;
    logic [5:0]  room;
    magnitude01 = n01 ^ {28{n01[27]}};
    bits00 = 6'd0;
    bits01 = 6'd0;
    bits11 = 6'd0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (n00[bit_index]) begin
        bits00 = 6'(bit_index + 1);
      end
      if (magnitude01[bit_index]) begin
        bits01 = 6'(bit_index + 1);
      end
      if (n11[bit_index]) begin
        bits11 = 6'(bit_index + 1);
      end
    end
    largest = (bits00 > bits01) ? bits00 : bits01;
    down = (largest > 6'd17 || bits11 > 6'd24) && pair_exponent != 5'd31;
    room = 6'd7;
    if (largest <= 6'd17 && 6'd17 - largest < room) begin
      room = 6'd17 - largest;
    end
    if (bits11 <= 6'd23 && 6'd23 - bits11 < room) begin
      room = 6'd23 - bits11;
    end
    if (bits11 > 6'd23 || largest > 6'd17) begin
      room = 6'd0;
    end
    if ({1'b0, pair_exponent} < room) begin
      room = {1'b0, pair_exponent};
    end
    up = down ? 3'd0 : room[2:0];
  end

  always_comb begin
    if (down) begin
      normalized00 = n00 >> 1;
      normalized01 = n01 >>> 1;
      normalized11 = n11 >> 1;
      normalized_exponent = pair_exponent + 5'd1;
    end else begin
      normalized00 = n00 << up;
      normalized01 = n01 <<< up;
      normalized11 = n11 << up;
      normalized_exponent = pair_exponent - 5'(up);
    end
  end

  // Saturation is decided on the sums before the shift, with one compare for each shift
  // count, so that only the final select waits for the count. A left shift of up to seven
  // never overflows here, since the count is zero unless the largest sum has 17 bits or fewer.
  logic [7:0] over00;
  logic [7:0] over01;
  logic [7:0] under01;
  logic [7:0] over11;
  logic       saturate00;
  logic       saturate01_high;
  logic       saturate01_low;
  logic       saturate11;

  for (genvar amount = 0; amount < 8; amount++) begin : g_saturation
    assign over00[amount] = n00 > (28'd131071 >> amount);
    assign over01[amount] = n01 > $signed(28'd131071 >> amount);
    assign under01[amount] = n01 < -$signed(28'd131071 >> amount);
    assign over11[amount] = n11 > (28'd16777215 >> amount);
  end

  assign saturate00 = down ? n00 > 28'd262143 : over00[up];
  assign saturate01_high = down ? n01 > 28'sd262143 : over01[up];
  assign saturate01_low = down ? n01 < -28'sd262142 : under01[up];
  assign saturate11 = down ? n11 > 28'd33554431 : over11[up];

  assign update_p00 = saturate00 ? 17'd131071 : normalized00[16:0];
  assign update_p11 = saturate11 ? 24'd16777215 : normalized11[23:0];
  assign update_exponent = normalized_exponent;

  always_comb begin
    if (saturate01_high) begin
      update_p01 = 18'sd131071;
    end else if (saturate01_low) begin
      update_p01 = -18'sd131071;
    end else begin
      update_p01 = normalized01[17:0];
    end
  end

  // timing innovation, LSB 2^-6 samples times the weight
  logic signed [35:0] timing_product;
  logic signed [24:0] timing_removed;
  logic signed [29:0] timing_difference;
  logic signed [23:0] timing_shifted;
  logic signed [11:0] timing_innovation;

  assign timing_product = $signed(captured_timing_sum[25:6]) * captured_timing_scale;
  assign timing_removed = $signed({1'b0, captured_timing_weight}) * $signed(timing_pending[30:12]);
  assign timing_difference = 30'(timing_product >>> 7) - 30'(timing_removed) + 30'sd32;
  assign timing_shifted = timing_difference[29:6];

  always_comb begin
    if (timing_shifted[23:11] != {13{timing_shifted[23]}}) begin
      timing_innovation = timing_shifted[23] ? -12'sd2048 : 12'sd2047;
    end else begin
      timing_innovation = timing_shifted[11:0];
    end
  end

  // carrier innovation, LSB 2^-8 turns times the weight
  logic signed [18:0] carrier_sum;
  logic signed [34:0] carrier_product;
  logic signed [22:0] carrier_removed;
  logic signed [25:0] carrier_difference;
  logic signed [21:0] carrier_shifted;
  logic signed [11:0] carrier_innovation;

  assign carrier_sum = 19'(captured_sum_x) + 19'(captured_sum_y);
  assign carrier_product = carrier_sum * captured_carrier_scale;
  assign carrier_removed = $signed({1'b0, captured_carrier_weight}) * $signed(carrier_pending[25:12]);
  assign carrier_difference = 26'(carrier_product >>> 10) - 26'(carrier_removed) + 26'sd8;
  assign carrier_shifted = carrier_difference[25:4];

  always_comb begin
    if (carrier_shifted[21:11] != {11{carrier_shifted[21]}}) begin
      carrier_innovation = carrier_shifted[21] ? -12'sd2048 : 12'sd2047;
    end else begin
      carrier_innovation = carrier_shifted[11:0];
    end
  end

  // corrections and rates; the gain bound W_max k0 < 1 keeps both corrections in range
  logic signed [21:0] timing_gain_product;
  logic signed [22:0] drift_gain_product;
  logic signed [21:0] carrier_gain_product;
  logic signed [22:0] frequency_gain_product;
  logic signed [39:0] timing_step_full;
  logic signed [36:0] drift_step;
  logic signed [37:0] carrier_step_full;
  logic signed [40:0] frequency_step_full;
  logic signed [27:0] timing_step;
  logic signed [23:0] carrier_step;
  logic signed [37:0] drift_sum;
  logic signed [27:0] drift_next;

  assign timing_gain_product = $signed({1'b0, timing_k0}) * timing_innovation;
  assign drift_gain_product = timing_k1 * timing_innovation;
  assign carrier_gain_product = $signed({1'b0, carrier_k0}) * carrier_innovation;
  assign frequency_gain_product = carrier_k1 * carrier_innovation;
  assign timing_step_full = $signed({timing_gain_product, 18'd0}) >>> timing_g;
  assign drift_step = $signed({drift_gain_product, 14'd0}) >>> timing_g;
  assign carrier_step_full = $signed({carrier_gain_product, 16'd0}) >>> carrier_g;
  assign frequency_step_full = $signed({frequency_gain_product, 18'd0}) >>> carrier_g;
  assign timing_step = timing_step_full[27:0];
  assign carrier_step = carrier_step_full[23:0];
  assign drift_sum = 38'(drift_fine) + 38'(drift_step);

  always_comb begin
    if (drift_sum[37:27] != {11{drift_sum[37]}}) begin
      drift_next = drift_sum[37] ? -28'sd134217728 : 28'sd134217727;
    end else begin
      drift_next = drift_sum[27:0];
    end
  end

  // prediction over the block
  logic signed [25:0] theta_advance;
  logic signed [28:0] phase_advance;

  assign theta_advance = drift * $signed({1'b0, captured_symbol_count, 1'b0});
  assign phase_advance = frequency * $signed({1'b0, captured_symbol_count});

  // registers
  always_ff @(posedge clock) begin
    if (!run) begin
      theta <= 32'sd0;
      drift_fine <= {captured_init_drift, 8'd0};
      phase <= 24'd0;
      frequency_fine <= {captured_init_frequency, 8'd0};
      timing_correction <= 28'sd0;
      phase_correction <= 24'sd0;
      for (int index = 1; index <= 4; index++) begin
        timing_history[index] <= 28'sd0;
      end
      for (int index = 1; index <= 3; index++) begin
        carrier_history[index] <= 24'sd0;
      end
      timing_pending <= 31'sd0;
      carrier_pending <= 26'sd0;
      update_count <= 16'd0;
      margin_average <= 20'sd0;
      settled_count <= 6'd0;
      pair_open <= 1'b0;
    end else begin
      if (valid) begin
        theta <= theta + 32'(theta_advance) + 32'(timing_step);
        drift_fine <= drift_next;
        phase <= phase + phase_advance[23:0] + carrier_step;
        frequency_fine <= frequency_fine + frequency_step_full[31:0];
        update_count <= update_count + 16'd1;
        if (!settled_count[5]) begin
          settled_count <= margin_average[19] ? 6'd0 : settled_count + 6'd1;
        end
        margin_average <= margin_average + 20'(captured_strobe_margin) - (margin_average >>> 3);
        pair_open <= !pair_open;
      end

      // a skipped block issues a zero correction, which the consumers then add
      timing_correction <= valid ? timing_step : 28'sd0;
      phase_correction <= valid ? carrier_step : 24'sd0;
      timing_history[1] <= timing_correction;
      for (int index = 2; index <= 4; index++) begin
        timing_history[index] <= timing_history[index - 1];
      end
      carrier_history[1] <= phase_correction;
      for (int index = 2; index <= 3; index++) begin
        carrier_history[index] <= carrier_history[index - 1];
      end
      timing_pending <= timing_pending + 31'(valid ? timing_step : 28'sd0) - 31'(timing_history[4]);
      carrier_pending <= carrier_pending + 26'(valid ? carrier_step : 24'sd0) - 26'(carrier_history[3]);
    end
  end

  assign drift = drift_fine[27:8];
  assign frequency = frequency_fine[31:8];

endmodule
