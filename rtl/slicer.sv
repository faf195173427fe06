module slicer (
  input  logic               clk_core,
  input  logic               run,
  input  logic [8:0]         slicer_scale,
  input  logic [1:0]         derotated_valid,
  input  logic [39:0]        derotated_x,
  input  logic [39:0]        derotated_y,
  output logic signed [12:0] carrier_sum_x,
  output logic signed [12:0] carrier_sum_y,
  output logic [5:0]         carrier_weight,
  output logic [1:0]         symbol_count
);

  logic [8:0]         scale;
  logic [3:0][9:0]    levels;
  logic [10:0]        inner_limit;
  logic [11:0]        outer_limit;
  logic [1:0]         stage10_valid;
  logic [1:0][11:0]   term_x;
  logic [1:0][11:0]   term_y;
  logic [1:0][4:0]    weight;

  // a level is outer when the component lies beyond 2A, -2A itself being inner as in a decision
  function automatic logic outer_level(input logic [9:0] component, input logic [10:0] threshold);
    logic signed [10:0] extended;
    begin
      extended = {component[9], component};
      if (component[9]) begin
        outer_level = extended < -$signed(threshold);
      end else begin
        outer_level = extended >= $signed(threshold);
      end
    end
  endfunction

  // a slope is {middle, outer}: 1, 3 and 0 are 00, 01 and 10; a symbol counts only where its
  // decision is a diagonal point of the ring that its radius gives
  function automatic logic [1:0] ring(input logic [9:0] real_part, input logic [9:0] imaginary_part, input logic [10:0] inner, input logic [11:0] outer);
    logic [9:0] magnitude_real;
    logic [9:0] magnitude_imaginary;
    logic [9:0] larger;
    logic [9:0] smaller;
    logic [10:0] radius;
    logic        outer_real;
    logic        outer_imaginary;
    begin
      magnitude_real = real_part[9] ? -real_part : real_part;
      magnitude_imaginary = imaginary_part[9] ? -imaginary_part : imaginary_part;
      if (magnitude_imaginary > magnitude_real) begin
        larger = magnitude_imaginary;
        smaller = magnitude_real;
      end else begin
        larger = magnitude_real;
        smaller = magnitude_imaginary;
      end
      radius = {1'b0, larger} + 11'(smaller >> 1);
      outer_real = outer_level(real_part, inner);
      outer_imaginary = outer_level(imaginary_part, inner);
      if (radius < inner && !outer_real && !outer_imaginary) begin
        ring = 2'b00;
      end else if ({1'b0, radius} >= outer && outer_real && outer_imaginary) begin
        ring = 2'b01;
      end else begin
        ring = 2'b10;
      end
    end
  endfunction

  // Decision error of the observed component, turned by the sign of the other decision, in
  // ten bits. Both levels are formed side by side, each in one adder with the turn as its
  // carry, so that the ring compare runs beside them.
  function automatic logic [9:0] decision_error(input logic [9:0] observed, input logic turn, input logic outer,
                                                input logic [3:0][9:0] constants);
    logic       toward;
    logic [9:0] flipped;
    logic [9:0] single;
    logic [9:0] triple;
    logic [10:0] single_sum;
    logic [10:0] triple_sum;
    begin
      toward = observed[9] ^ turn;
      flipped = turn ? ~observed : observed;
      single = toward ? constants[0] : constants[1];
      triple = toward ? constants[2] : constants[3];
      single_sum = {flipped, 1'b1} + {single, turn};
      triple_sum = {flipped, 1'b1} + {triple, turn};
      decision_error = outer ? triple_sum[10:1] : single_sum[10:1];
    end
  endfunction

  function automatic logic [11:0] weighted_error(input logic [1:0] slope, input logic [9:0] error);
    logic signed [11:0] extended;
    begin
      extended = {{2{error[9]}}, error};
      if (slope[1]) begin
        weighted_error = '0;
      end else if (slope[0]) begin
        weighted_error = extended + (extended <<< 1);
      end else begin
        weighted_error = extended;
      end
    end
  endfunction

  function automatic logic [4:0] slope_weight(input logic [1:0] slope);
    slope_weight = slope[1] ? 5'd0 : slope[0] ? 5'd9 : 5'd1;
  endfunction

  // The scale and its levels A, -A, 3A and -3A (modulo 2^10) are registered here, one edge
  // after the register file, because the register file lies too far away for the E10 stage.
  always_ff @(posedge clk_core) begin
    scale <= slicer_scale;
    levels[0] <= 10'(slicer_scale);
    levels[1] <= 10'(-{1'b0, slicer_scale});
    levels[2] <= 10'({1'b0, slicer_scale} + {slicer_scale, 1'b0});
    levels[3] <= 10'(-({1'b0, slicer_scale} + {slicer_scale, 1'b0}));
  end

  // ring limits 2A and 4A
  assign inner_limit = {1'b0, scale, 1'b0};
  assign outer_limit = {1'b0, scale, 2'b0};

  always_ff @(posedge clk_core) begin
    stage10_valid <= derotated_valid & {2{run}};
  end

  for (genvar index = 0; index < 2; index++) begin : lanes
    logic [9:0] real_x;
    logic [9:0] imaginary_x;
    logic [9:0] real_y;
    logic [9:0] imaginary_y;
    logic [1:0] slope_x;
    logic [1:0] slope_y;
    logic [9:0] error_x;
    logic [9:0] error_y;

    assign real_x = derotated_x[20*index +: 10];
    assign imaginary_x = derotated_x[20*index + 10 +: 10];
    assign real_y = derotated_y[20*index +: 10];
    assign imaginary_y = derotated_y[20*index + 10 +: 10];

    // E10 ring slopes and decision errors, X from its imaginary and Y from its real component
    always_ff @(posedge clk_core) begin
      if (derotated_valid[index]) begin
        slope_x <= ring(real_x, imaginary_x, inner_limit, outer_limit);
        error_x <= decision_error(imaginary_x, real_x[9], outer_level(imaginary_x, inner_limit), levels);
        slope_y <= ring(real_y, imaginary_y, inner_limit, outer_limit);
        error_y <= decision_error(real_y, !imaginary_y[9], outer_level(real_y, inner_limit), levels);
      end
    end

    assign term_x[index] = stage10_valid[index] ? weighted_error(slope_x, error_x) : '0;
    assign term_y[index] = stage10_valid[index] ? weighted_error(slope_y, error_y) : '0;
    assign weight[index] = stage10_valid[index] ? slope_weight(slope_x) + slope_weight(slope_y) : '0;
  end

  // E11 word sums
  always_ff @(posedge clk_core) begin
    carrier_sum_x <= {term_x[0][11], term_x[0]} + {term_x[1][11], term_x[1]};
    carrier_sum_y <= {term_y[0][11], term_y[0]} + {term_y[1][11], term_y[1]};
    carrier_weight <= {1'b0, weight[0]} + {1'b0, weight[1]};
    symbol_count <= {1'b0, stage10_valid[0]} + {1'b0, stage10_valid[1]};
  end

endmodule
