module offset_tracker (
  input  logic               clock,
  input  logic               run,
  input  logic               block_valid,
  input  logic signed [17:0] block_carrier_sum_x,
  input  logic signed [17:0] block_carrier_sum_y,
  input  logic [4:0]         offset_gain,
  output logic [23:0]        polarization_offset
);

  logic               captured_valid;
  logic signed [17:0] captured_sum_x;
  logic signed [17:0] captured_sum_y;
  logic [4:0]         captured_gain;

  always_ff @(posedge clock) begin
    captured_valid <= block_valid && run;
    captured_sum_x <= block_carrier_sum_x;
    captured_sum_y <= block_carrier_sum_y;
    captured_gain <= offset_gain;
  end

  logic signed [18:0] difference;
  logic signed [31:0] scaled;
  logic signed [31:0] step;

  assign difference = 19'(captured_sum_y) - 19'(captured_sum_x);
  assign scaled = {difference, 13'd0};
  assign step = scaled >>> captured_gain;

  always_ff @(posedge clock) begin
    if (!run) begin
      polarization_offset <= 24'd0;
    end else if (captured_valid) begin
      polarization_offset <= polarization_offset + step[23:0];
    end
  end

endmodule
