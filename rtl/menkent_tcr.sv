module menkent_tcr #(
  parameter int TAPS = 3
) (
  input  logic         clk_core,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         presetn,

  input  logic         sample_valid,
  input  logic [127:0] sample_data,

  output logic [7:0]   symbol_valid,
  output logic [127:0] symbol_data,
  output logic         symbol_phase,

  input  logic         apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         apb_pready,
  output logic [31:0]  apb_prdata,
  output logic         apb_pslverr,

  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic       clk_core_tree;
  logic       pclk_tree;
  logic       clk_div2;
  logic       clk_div4;
  logic [1:0] divider_phase;
  logic       divider_odd;
  logic       reset_west;
  logic       reset_middle;
  logic       reset_derotator;
  logic       reset_east;
  logic       apb_reset;
  logic       core_in_reset;

  // settings and run, run[0] west, [1] middle, [2] derotator, [3] east
  logic [3:0]          run;
  logic [1:0]          read_copy;
  logic [25:0]         step;
  logic [8:0]          slicer_scale;
  logic [15:0]         timing_scale;
  logic [15:0]         carrier_scale;
  logic [4:0]          offset_gain;
  logic [23:0]         init_frequency;
  logic [19:0]         init_drift;
  logic [31:0]         timing_q0;
  logic [31:0]         timing_q1;
  logic [31:0]         timing_r;
  logic [31:0]         timing_p0;
  logic [31:0]         timing_p1;
  logic [31:0]         carrier_q0;
  logic [31:0]         carrier_q1;
  logic [31:0]         carrier_r;
  logic [31:0]         carrier_p0;
  logic [31:0]         carrier_p1;

  // memory port
  logic                coef_access;
  logic                coef_write;
  logic [5:0]          coef_address;
  logic [TAPS*7-1:0]   coef_write_data;
  logic [TAPS*7-1:0]   coef_read_data;
  logic                trig_access;
  logic                trig_write;
  logic [7:0]          trig_address;
  logic [31:0]         trig_write_data;
  logic [31:0]         trig_read_data;

  // datapath
  logic                drop_event;
  logic [3:0]          position_valid;
  logic [3:0]          position_symbol;
  logic [159:0]        position_data;
  logic [1:0]          symbol_lane_valid;
  logic [79:0]         symbol_lane_data;
  logic [1:0]          midpoint_lane_valid;
  logic [79:0]         midpoint_lane_data;
  logic                midpoint_first;
  logic [39:0]         symbol_lane_x;
  logic [39:0]         symbol_lane_y;
  logic [23:0]         timing_sum;
  logic [2:0]          timing_count;
  logic signed [13:0]  strobe_margin;
  logic [1:0]          derotated_valid;
  logic [39:0]         derotated_x;
  logic [39:0]         derotated_y;
  logic signed [12:0]  carrier_sum_x;
  logic signed [12:0]  carrier_sum_y;
  logic [5:0]          carrier_weight;
  logic [1:0]          symbol_count;

  // block sums and filter state
  logic                block_valid;
  logic signed [25:0]  block_timing_sum;
  logic [4:0]          block_timing_weight;
  logic signed [17:0]  block_carrier_sum_x;
  logic signed [17:0]  block_carrier_sum_y;
  logic [7:0]          block_carrier_weight;
  logic [3:0]          block_symbol_count;
  logic signed [15:0]  block_strobe_margin;
  logic [27:0]         timing_correction;
  logic [19:0]         drift;
  logic [23:0]         phase_correction;
  logic [23:0]         frequency;
  logic [31:0]         theta;
  logic [23:0]         phase;
  logic [15:0]         update_count;
  logic [23:0]         polarization_offset;

  // chains are stitched by the flow, so the scan inputs stay open in RTL
  assign scan_out = 16'd0;

  clock_reset clocks (
    .clk_core(clk_core),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .presetn(presetn),
    .clk_core_tree(clk_core_tree),
    .pclk_tree(pclk_tree),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .divider_phase(divider_phase),
    .divider_odd(divider_odd),
    .reset_west(reset_west),
    .reset_middle(reset_middle),
    .reset_derotator(reset_derotator),
    .reset_east(reset_east),
    .apb_reset(apb_reset),
    .core_in_reset(core_in_reset)
  );

  apb_interface #(
    .TAPS(TAPS)
  ) control (
    .pclk(pclk_tree),
    .apb_reset(apb_reset),
    .core_in_reset(core_in_reset),
    .apb_psel(apb_psel),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[11:2]),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .clk_core(clk_core_tree),
    .reset(reset_west),
    .region_reset({reset_east, reset_derotator, reset_middle}),
    .divider_phase(divider_phase),
    .run(run),
    .read_copy(read_copy),
    .step(step),
    .slicer_scale(slicer_scale),
    .timing_scale(timing_scale),
    .carrier_scale(carrier_scale),
    .offset_gain(offset_gain),
    .init_frequency(init_frequency),
    .init_drift(init_drift),
    .timing_q0(timing_q0),
    .timing_q1(timing_q1),
    .timing_r(timing_r),
    .timing_p0(timing_p0),
    .timing_p1(timing_p1),
    .carrier_q0(carrier_q0),
    .carrier_q1(carrier_q1),
    .carrier_r(carrier_r),
    .carrier_p0(carrier_p0),
    .carrier_p1(carrier_p1),
    .drop(drop_event),
    .theta(theta),
    .drift(drift),
    .phase(phase),
    .frequency(frequency),
    .polarization_offset(polarization_offset),
    .update_count(update_count),
    .coef_access(coef_access),
    .coef_write(coef_write),
    .coef_address(coef_address),
    .coef_write_data(coef_write_data),
    .coef_read_data(coef_read_data),
    .trig_access(trig_access),
    .trig_write(trig_write),
    .trig_address(trig_address),
    .trig_write_data(trig_write_data),
    .trig_read_data(trig_read_data)
  );

  // west: input register, window, phase accumulator, coefficient banks, FIR
  interpolator #(
    .TAPS(TAPS)
  ) interpolator (
    .clock(clk_core_tree),
    .run(run[0]),
    .divider_phase(divider_phase),
    .step(step),
    .init_drift(init_drift),
    .timing_correction(timing_correction),
    .drift(drift),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .coef_access(coef_access),
    .coef_write(coef_write),
    .coef_address(coef_address),
    .coef_write_data(coef_write_data),
    .read_copy(read_copy),
    .coef_read_data(coef_read_data),
    .drop_event(drop_event),
    .position_valid(position_valid),
    .position_symbol(position_symbol),
    .position_data(position_data)
  );

  // middle: lanes, Gardner detector, Kalman filter, offset tracker
  lane_steering lane_steering (
    .clock(clk_core_tree),
    .run(run[1]),
    .position_valid(position_valid),
    .position_symbol(position_symbol),
    .position_data(position_data),
    .symbol_lane_valid(symbol_lane_valid),
    .symbol_lane_data(symbol_lane_data),
    .midpoint_lane_valid(midpoint_lane_valid),
    .midpoint_lane_data(midpoint_lane_data),
    .midpoint_first(midpoint_first)
  );

  timing_detector timing_detector (
    .clock(clk_core_tree),
    .run(run[1]),
    .symbol_lane_valid(symbol_lane_valid),
    .symbol_lane_data(symbol_lane_data),
    .midpoint_lane_valid(midpoint_lane_valid),
    .midpoint_lane_data(midpoint_lane_data),
    .midpoint_first(midpoint_first),
    .timing_sum(timing_sum),
    .timing_count(timing_count),
    .strobe_margin(strobe_margin)
  );

  kalman_filter kalman_filter (
    .clock(clk_div4),
    .run(run[1]),
    .block_valid(block_valid),
    .block_timing_sum(block_timing_sum),
    .block_timing_weight(block_timing_weight),
    .block_carrier_sum_x(block_carrier_sum_x),
    .block_carrier_sum_y(block_carrier_sum_y),
    .block_carrier_weight(block_carrier_weight),
    .block_symbol_count(block_symbol_count),
    .block_strobe_margin(block_strobe_margin),
    .timing_scale(timing_scale),
    .carrier_scale(carrier_scale),
    .init_drift(init_drift),
    .init_frequency(init_frequency),
    .timing_q0(timing_q0),
    .timing_q1(timing_q1),
    .timing_r(timing_r),
    .timing_p0(timing_p0),
    .timing_p1(timing_p1),
    .carrier_q0(carrier_q0),
    .carrier_q1(carrier_q1),
    .carrier_r(carrier_r),
    .carrier_p0(carrier_p0),
    .carrier_p1(carrier_p1),
    .timing_correction(timing_correction),
    .drift(drift),
    .phase_correction(phase_correction),
    .frequency(frequency),
    .theta(theta),
    .phase(phase),
    .update_count(update_count)
  );

  offset_tracker offset_tracker (
    .clock(clk_div4),
    .run(run[1]),
    .block_valid(block_valid),
    .block_carrier_sum_x(block_carrier_sum_x),
    .block_carrier_sum_y(block_carrier_sum_y),
    .offset_gain(offset_gain),
    .polarization_offset(polarization_offset)
  );

  // derotator region: carrier phase, trig tables, derotation
  assign symbol_lane_x = {symbol_lane_data[40 +: 20], symbol_lane_data[0 +: 20]};
  assign symbol_lane_y = {symbol_lane_data[60 +: 20], symbol_lane_data[20 +: 20]};

  derotator derotator (
    .clk_core(clk_core_tree),
    .run(run[2]),
    .divider_phase(divider_phase),
    .init_frequency(init_frequency),
    .phase_correction(phase_correction),
    .frequency(frequency),
    .polarization_offset(polarization_offset),
    .position_valid(position_valid),
    .position_symbol(position_symbol),
    .symbol_lane_valid(symbol_lane_valid),
    .symbol_lane_x(symbol_lane_x),
    .symbol_lane_y(symbol_lane_y),
    .trig_access(trig_access),
    .trig_write(trig_write),
    .trig_address(trig_address),
    .trig_write_data(trig_write_data),
    .read_copy(read_copy),
    .trig_read_data(trig_read_data),
    .derotated_valid(derotated_valid),
    .derotated_x(derotated_x),
    .derotated_y(derotated_y)
  );

  // east: slicer, block sums, output word
  slicer slicer (
    .clk_core(clk_core_tree),
    .run(run[3]),
    .slicer_scale(slicer_scale),
    .derotated_valid(derotated_valid),
    .derotated_x(derotated_x),
    .derotated_y(derotated_y),
    .carrier_sum_x(carrier_sum_x),
    .carrier_sum_y(carrier_sum_y),
    .carrier_weight(carrier_weight),
    .symbol_count(symbol_count)
  );

  error_accumulator error_accumulator (
    .clk_core(clk_core_tree),
    .run(run[3]),
    .divider_phase(divider_phase),
    .carrier_sum_x(carrier_sum_x),
    .carrier_sum_y(carrier_sum_y),
    .carrier_weight(carrier_weight),
    .symbol_count(symbol_count),
    .timing_error_sum(timing_sum),
    .timing_error_count(timing_count),
    .strobe_margin(strobe_margin),
    .block_valid(block_valid),
    .block_timing_sum(block_timing_sum),
    .block_timing_weight(block_timing_weight),
    .block_carrier_sum_x(block_carrier_sum_x),
    .block_carrier_sum_y(block_carrier_sum_y),
    .block_carrier_weight(block_carrier_weight),
    .block_symbol_count(block_symbol_count),
    .block_strobe_margin(block_strobe_margin)
  );

  symbol_packer symbol_packer (
    .clk_core(clk_core_tree),
    .clk_div2(clk_div2),
    .run(run[3]),
    .divider_odd(divider_odd),
    .derotated_valid(derotated_valid),
    .derotated_x(derotated_x),
    .derotated_y(derotated_y),
    .symbol_valid(symbol_valid),
    .symbol_data(symbol_data),
    .symbol_phase(symbol_phase)
  );

endmodule
