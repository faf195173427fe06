module error_accumulator (
  input  logic               clk_core,
  input  logic               run,
  input  logic [1:0]         divider_phase,
  input  logic signed [12:0] carrier_sum_x,
  input  logic signed [12:0] carrier_sum_y,
  input  logic [5:0]         carrier_weight,
  input  logic [1:0]         symbol_count,
  input  logic signed [23:0] timing_error_sum,
  input  logic [2:0]         timing_error_count,
  input  logic signed [13:0] strobe_margin,
  output logic               block_valid,
  output logic signed [25:0] block_timing_sum,
  output logic [4:0]         block_timing_weight,
  output logic signed [17:0] block_carrier_sum_x,
  output logic signed [17:0] block_carrier_sum_y,
  output logic [7:0]         block_carrier_weight,
  output logic [3:0]         block_symbol_count,
  output logic signed [15:0] block_strobe_margin
);

  localparam logic [1:0] BLOCKS_BEFORE_FIRST = 2'd3;

  logic               restart;
  logic               finish;
  logic [1:0]         blocks_seen;
  logic signed [25:0] partial_timing_sum;
  logic [4:0]         partial_timing_weight;
  logic signed [17:0] partial_carrier_sum_x;
  logic signed [17:0] partial_carrier_sum_y;
  logic [7:0]         partial_carrier_weight;
  logic [3:0]         partial_symbol_count;
  logic signed [15:0] partial_strobe_margin;
  logic signed [25:0] timing_sum;
  logic [4:0]         timing_weight;
  logic signed [17:0] carrier_x;
  logic signed [17:0] carrier_y;
  logic [7:0]         weight;
  logic [3:0]         count;
  logic signed [15:0] margin;
  logic signed [25:0] word_timing_sum;
  logic [4:0]         word_timing_weight;
  logic signed [17:0] word_carrier_x;
  logic signed [17:0] word_carrier_y;
  logic [7:0]         word_weight;
  logic [3:0]         word_count;
  logic signed [15:0] word_margin;

  // the first word of a block is at E11 when d = 3, the last when d = 2
  assign restart = divider_phase == 2'd3;
  assign finish = divider_phase == 2'd2;

  assign word_timing_sum = {{2{timing_error_sum[23]}}, timing_error_sum};
  assign word_timing_weight = {2'b00, timing_error_count};
  assign word_carrier_x = {{5{carrier_sum_x[12]}}, carrier_sum_x};
  assign word_carrier_y = {{5{carrier_sum_y[12]}}, carrier_sum_y};
  assign word_weight = {2'b00, carrier_weight};
  assign word_count = {2'b00, symbol_count};
  assign word_margin = {{2{strobe_margin[13]}}, strobe_margin};

  assign timing_sum = partial_timing_sum + word_timing_sum;
  assign timing_weight = partial_timing_weight + word_timing_weight;
  assign carrier_x = partial_carrier_sum_x + word_carrier_x;
  assign carrier_y = partial_carrier_sum_y + word_carrier_y;
  assign weight = partial_carrier_weight + word_weight;
  assign count = partial_symbol_count + word_count;
  assign margin = partial_strobe_margin + word_margin;

  // partial sums of the block
  always_ff @(posedge clk_core) begin
    if (restart) begin
      partial_timing_sum <= word_timing_sum;
      partial_timing_weight <= word_timing_weight;
      partial_carrier_sum_x <= word_carrier_x;
      partial_carrier_sum_y <= word_carrier_y;
      partial_carrier_weight <= word_weight;
      partial_symbol_count <= word_count;
      partial_strobe_margin <= word_margin;
    end else begin
      partial_timing_sum <= timing_sum;
      partial_timing_weight <= timing_weight;
      partial_carrier_sum_x <= carrier_x;
      partial_carrier_sum_y <= carrier_y;
      partial_carrier_weight <= weight;
      partial_symbol_count <= count;
      partial_strobe_margin <= margin;
    end
  end

  // block result
  always_ff @(posedge clk_core) begin
    if (finish) begin
      block_timing_sum <= timing_sum;
      block_timing_weight <= timing_weight;
      block_carrier_sum_x <= carrier_x;
      block_carrier_sum_y <= carrier_y;
      block_carrier_weight <= weight;
      block_symbol_count <= count;
      block_strobe_margin <= margin;
    end
  end

  // blocks 0 and on are those that start after run rises
  always_ff @(posedge clk_core) begin
    if (!run) begin
      blocks_seen <= '0;
      block_valid <= 1'b0;
    end else if (finish) begin
      block_valid <= blocks_seen == BLOCKS_BEFORE_FIRST;
      if (blocks_seen != BLOCKS_BEFORE_FIRST) begin
        blocks_seen <= blocks_seen + 2'd1;
      end
    end
  end

endmodule
