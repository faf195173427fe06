module kalman_block #(
  parameter int WEIGHT_HIGH = 3,
  parameter int WEIGHT_LOW = 3,
  parameter int WEIGHT_BITS = 5,
  parameter int COUNT_BITS = 5
) (
  input  logic                   clock,
  input  logic                   start,
  input  logic                   first,
  input  logic                   second,
  input  logic [WEIGHT_BITS-1:0] weight,
  input  logic [COUNT_BITS-1:0]  count,
  input  logic [31:0]            noise_r,
  input  logic [31:0]            noise_q0,
  input  logic [31:0]            noise_q1,
  input  logic [31:0]            start_p0,
  input  logic [31:0]            start_p1,

  input  logic [11:0]            first_square,
  input  logic signed [19:0]     first_cross_a,
  input  logic signed [19:0]     first_cross_b,

  input  logic                   update,
  input  logic                   hold,
  input  logic [16:0]            update_p00,
  input  logic signed [17:0]     update_p01,
  input  logic [23:0]            update_p11,
  input  logic [4:0]             update_exponent,

  output logic [9:0]             k0,
  output logic signed [10:0]     k1,
  output logic [5:0]             g,
  output logic [16:0]            p00,
  output logic signed [17:0]     p01,
  output logic [23:0]            p11,
  output logic [4:0]             exponent,
  output logic [15:0]            remain,
  output logic [7:0]             weight_a,
  output logic [5:0]             count_a,
  output logic [15:0]            remain_a,
  output logic [16:0]            taken_a,
  output logic [11:0]            square_a,
  output logic signed [19:0]     cross_a,
  output logic signed [19:0]     cross_b,
  output logic [19:0]            q0_scaled,
  output logic [19:0]            q1_scaled
);

  // gain for the greatest weight from the covariance registers
  logic [45:0]        noise_shifted;
  logic [46:0]        denominator;
  logic [9:0]         inverse;
  logic [5:0]         position;
  logic               gain_zero;
  logic [20:0]        gain_product0;
  logic signed [22:0] gain_product1;
  logic [9:0]         fresh_k0;
  logic signed [10:0] fresh_k1;
  logic [5:0]         fresh_g;

  assign noise_shifted = {noise_r, 14'd0} >> exponent;
  assign denominator = (47'(p00) << WEIGHT_HIGH) + (47'(p00) << WEIGHT_LOW) + 47'(noise_shifted);

  reciprocal divider (
    .denominator(denominator),
    .inverse(inverse),
    .position(position)
  );

  assign gain_product0 = p00[16:6] * inverse;
  assign gain_product1 = 12'(p01 >>> 6) * $signed({1'b0, inverse});
  assign gain_zero = position < 6'd7;
  assign fresh_k0 = gain_zero ? 10'd0 : gain_product0[20:11];
  assign fresh_k1 = gain_zero ? 11'sd0 : gain_product1[21:11];
  assign fresh_g = gain_zero ? 6'd0 : position - 6'd7;

  // 1 - W k0, 16 fraction bits, for the block being captured; a start counts as an empty block
  logic [WEIGHT_BITS-1:0] block_weight;
  logic [17:0]            weight_k0;
  logic [33:0]            weight_k0_shifted;
  logic [16:0]            taken;

  assign block_weight = start ? '0 : weight;
  assign weight_k0 = 18'(block_weight) * 18'(k0);
  assign weight_k0_shifted = {weight_k0, 16'd0} >> g;

  always_comb begin
    if (weight_k0_shifted[33:16] != 18'd0) begin
      remain = 16'd0;
    end else if (weight_k0_shifted[15:0] == 16'd0) begin
      remain = 16'hFFFF;
    end else begin
      remain = -weight_k0_shifted[15:0];
    end
  end

  assign taken = 17'h10000 - 17'(remain);

  // Q in mantissa units with six fraction bits; at a start the same shifters scale P0 and P1
  logic [4:0]         start_exponent;
  logic [39:0]        q0_input;
  logic [39:0]        q1_input;
  logic [4:0]         q_shift;
  logic [39:0]        q0_shifted;
  logic [39:0]        q1_shifted;

  always_comb begin
    logic [5:0] bits0;
    logic [5:0] bits1;
    bits0 = 6'd0;
    bits1 = 6'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (start_p0[bit_index]) begin
        bits0 = 6'(bit_index + 1);
      end
      if (start_p1[bit_index]) begin
        bits1 = 6'(bit_index + 1);
      end
    end
    start_exponent = 5'd0;
    if (bits0 > 6'd9) begin
      start_exponent = 5'(bits0 - 6'd9);
    end
    if (bits1 > 6'd16 && 5'(bits1 - 6'd16) > start_exponent) begin
      start_exponent = 5'(bits1 - 6'd16);
    end
  end

  // a held update reloads the start covariance through the same shifters, in a cycle
  // without this block's stage 1
  logic reload;

  assign reload = start || (update && hold);
  assign q0_input = reload ? {start_p0, 8'd0} : {4'd0, noise_q0, 4'd0};
  assign q1_input = reload ? {start_p1, 8'd0} : {4'd0, noise_q1, 4'd0};
  assign q_shift = reload ? start_exponent : exponent;
  assign q0_shifted = q0_input >> q_shift;
  assign q1_shifted = q1_input >> q_shift;
  assign q0_scaled = (q0_shifted[39:20] != 20'd0) ? 20'hFFFFF : q0_shifted[19:0];
  assign q1_scaled = (q1_shifted[39:20] != 20'd0) ? 20'hFFFFF : q1_shifted[19:0];

  // registers
  always_ff @(posedge clock) begin
    if (start || first) begin
      weight_a <= 8'(block_weight);
      count_a <= start ? 6'd0 : 6'(count);
      remain_a <= remain;
      taken_a <= taken;
      square_a <= first_square;
      cross_a <= first_cross_a;
      cross_b <= first_cross_b;
    end

    if (start) begin
      k0 <= fresh_k0;
      k1 <= fresh_k1;
      g <= fresh_g;
      p00 <= q0_shifted[16:0];
      p01 <= 18'sd0;
      p11 <= q1_shifted[23:0];
      exponent <= start_exponent;
    end else begin
      if (second) begin
        k0 <= fresh_k0;
        k1 <= fresh_k1;
        g <= fresh_g;
      end
      if (update && hold) begin
        p00 <= q0_shifted[16:0];
        p01 <= 18'sd0;
        p11 <= q1_shifted[23:0];
        exponent <= start_exponent;
      end else if (update) begin
        p00 <= update_p00;
        p01 <= update_p01;
        p11 <= update_p11;
        exponent <= update_exponent;
      end
    end
  end

endmodule
