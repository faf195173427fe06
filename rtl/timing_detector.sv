module timing_detector (
  input  logic        clock,
  input  logic        run,
  input  logic [1:0]  symbol_lane_valid,
  input  logic [79:0] symbol_lane_data,
  input  logic [1:0]  midpoint_lane_valid,
  input  logic [79:0] midpoint_lane_data,
  input  logic        midpoint_first,
  output logic [23:0] timing_sum,
  output logic [2:0]  timing_count,
  output logic [13:0] strobe_margin
);

  // last symbol and midpoint of earlier words
  logic [39:0] held_symbol;
  logic [39:0] held_midpoint;
  logic        have_symbol;
  logic        midpoint_fresh;

  // pairing of each symbol lane with its previous symbol and midpoint
  logic [1:0][39:0] current;
  logic [1:0][39:0] previous;
  logic [1:0][39:0] middle;
  logic [1:0]       term_valid;

  assign current[0] = symbol_lane_data[39:0];
  assign current[1] = symbol_lane_data[79:40];
  assign previous[0] = held_symbol;
  assign previous[1] = symbol_lane_data[39:0];
  assign middle[0] = midpoint_first ? midpoint_lane_data[39:0] : held_midpoint;
  assign middle[1] = midpoint_first ? midpoint_lane_data[79:40] : midpoint_lane_data[39:0];
  assign term_valid[0] = run & symbol_lane_valid[0] & have_symbol & (midpoint_first ? midpoint_lane_valid[0] : midpoint_fresh);
  assign term_valid[1] = run & symbol_lane_valid[1] & (midpoint_first ? midpoint_lane_valid[1] : midpoint_lane_valid[0]);

  function automatic logic [10:0] magnitude(input logic [9:0] sample);
    magnitude = sample[9] ? -{1'b1, sample} : {1'b0, sample};
  endfunction

  // E7 operands, zero for a missing term
  logic [1:0][3:0][10:0] difference;
  logic [1:0][3:0][9:0]  midpoint;
  logic [2:0]            count_operand;
  logic [1:0][3:0][11:0] excess;

  always_ff @(posedge clock) begin
    for (int t = 0; t < 2; t++) begin
      for (int field = 0; field < 4; field++) begin
        if (term_valid[t]) begin
          difference[t][field] <= $signed(current[t][10*field +: 10]) - $signed(previous[t][10*field +: 10]);
          midpoint[t][field] <= middle[t][10*field +: 10];
          excess[t][field] <= 12'(magnitude(current[t][10*field +: 10])) - 12'(magnitude(middle[t][10*field +: 10]));
        end else begin
          difference[t][field] <= '0;
          midpoint[t][field] <= '0;
          excess[t][field] <= '0;
        end
      end
    end
    count_operand <= {term_valid[0] & term_valid[1], term_valid[0] ^ term_valid[1], 1'b0};
  end

  // detector state
  logic last_midpoint;

  always_comb begin
    if (symbol_lane_valid[1] != midpoint_lane_valid[1])
      last_midpoint = midpoint_lane_valid[1];
    else if (symbol_lane_valid[0] != midpoint_lane_valid[0])
      last_midpoint = midpoint_lane_valid[0];
    else
      last_midpoint = ~midpoint_first;
  end

  always_ff @(posedge clock) begin
    if (!run) begin
      have_symbol <= 1'b0;
      midpoint_fresh <= 1'b0;
    end else begin
      if (|symbol_lane_valid)
        have_symbol <= 1'b1;
      if (|symbol_lane_valid || |midpoint_lane_valid)
        midpoint_fresh <= last_midpoint;
    end
  end

  always_ff @(posedge clock) begin
    if (run && |symbol_lane_valid)
      held_symbol <= symbol_lane_valid[1] ? symbol_lane_data[79:40] : symbol_lane_data[39:0];
    if (run && |midpoint_lane_valid)
      held_midpoint <= midpoint_lane_valid[1] ? midpoint_lane_data[79:40] : midpoint_lane_data[39:0];
  end

  // E8 partial products, split at bit 5 of the midpoint sample
  logic [1:0][3:0][15:0] partial_high;
  logic [1:0][3:0][15:0] partial_low;
  logic [2:0]            count_partial;

  always_ff @(posedge clock) begin
    for (int t = 0; t < 2; t++) begin
      for (int field = 0; field < 4; field++) begin
        partial_high[t][field] <= $signed(difference[t][field]) * $signed(midpoint[t][field][9:5]);
        partial_low[t][field] <= $signed(difference[t][field]) * $signed({1'b0, midpoint[t][field][4:0]});
      end
    end
    count_partial <= run ? count_operand : 3'd0;
  end

  // E9 term per symbol lane and polarization
  logic [1:0][1:0][21:0] term;
  logic [2:0]            count_term;

  always_ff @(posedge clock) begin
    for (int t = 0; t < 2; t++) begin
      for (int polarization = 0; polarization < 2; polarization++) begin
        term[t][polarization] <= (22'($signed(partial_high[t][2*polarization])) <<< 5) + 22'($signed(partial_low[t][2*polarization])) + (22'($signed(partial_high[t][2*polarization+1])) <<< 5) + 22'($signed(partial_low[t][2*polarization+1]));
      end
    end
    count_term <= run ? count_partial : 3'd0;
  end

  // E10 both polarizations
  logic [1:0][22:0] pair;
  logic [2:0]       count_pair;

  always_ff @(posedge clock) begin
    for (int t = 0; t < 2; t++) begin
      pair[t] <= $signed(term[t][0]) + $signed(term[t][1]);
    end
    count_pair <= run ? count_term : 3'd0;
  end

  // E8 to E10 strobe margin of the word, the sum of |symbol| - |midpoint| over its terms
  logic [13:0] margin_word;
  logic [13:0] margin_delay;
  logic [13:0] margin_pair;

  always_ff @(posedge clock) begin
    logic signed [13:0] total;
    total = '0;
    for (int t = 0; t < 2; t++) begin
      for (int field = 0; field < 4; field++) begin
        total = total + 14'($signed(excess[t][field]));
      end
    end
    margin_word <= total;
    margin_delay <= margin_word;
    margin_pair <= margin_delay;
  end

  // E11 word sum
  always_ff @(posedge clock) begin
    if (!run) begin
      timing_sum <= '0;
      timing_count <= '0;
      strobe_margin <= '0;
    end else begin
      timing_sum <= $signed(pair[0]) + $signed(pair[1]);
      timing_count <= count_pair;
      strobe_margin <= margin_pair;
    end
  end

endmodule
