module register_file #(
  parameter int TAPS = 3
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic [3:1]            region_reset,
  input  logic [1:0]            divider_phase,

  input  logic                  request,
  input  logic                  access_write,
  input  logic [11:2]           access_address,
  input  logic [31:0]           access_write_data,
  input  logic [3:0]            access_strobe,
  output logic                  acknowledge,
  output logic [31:0]           access_read_data,
  output logic                  access_error,

  output logic [3:0]            run,
  output logic [1:0]            read_copy,
  output logic [25:0]           step,
  output logic [8:0]            slicer_scale,
  output logic [15:0]           timing_scale,
  output logic [15:0]           carrier_scale,
  output logic [4:0]            offset_gain,
  output logic [23:0]           init_frequency,
  output logic [19:0]           init_drift,
  output logic [31:0]           timing_q0,
  output logic [31:0]           timing_q1,
  output logic [31:0]           timing_r,
  output logic [31:0]           timing_p0,
  output logic [31:0]           timing_p1,
  output logic [31:0]           carrier_q0,
  output logic [31:0]           carrier_q1,
  output logic [31:0]           carrier_r,
  output logic [31:0]           carrier_p0,
  output logic [31:0]           carrier_p1,

  input  logic                  drop,

  input  logic [31:0]           theta,
  input  logic [19:0]           drift,
  input  logic [23:0]           phase,
  input  logic [23:0]           frequency,
  input  logic [23:0]           polarization_offset,
  input  logic [15:0]           update_count,

  output logic                  coef_access,
  output logic                  coef_write,
  output logic [5:0]            coef_address,
  output logic [TAPS*7-1:0]     coef_write_data,
  input  logic [TAPS*7-1:0]     coef_read_data,
  output logic                  trig_access,
  output logic                  trig_write,
  output logic [7:0]            trig_address,
  output logic [31:0]           trig_write_data,
  input  logic [31:0]           trig_read_data
);

  typedef enum logic [2:0] {
    WAITING,
    DECODE,
    PERFORM,
    MEMORY,
    RELEASE
  } state_t;

  // register word indices (byte address / 4)
  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] STEP = 6'h02;
  localparam logic [5:0] SLICER_SCALE = 6'h03;
  localparam logic [5:0] TIMING_SCALE = 6'h04;
  localparam logic [5:0] CARRIER_SCALE = 6'h05;
  localparam logic [5:0] OFFSET_GAIN = 6'h06;
  localparam logic [5:0] INIT_FREQUENCY = 6'h07;
  localparam logic [5:0] INIT_DRIFT = 6'h08;
  localparam logic [5:0] TIMING_Q0 = 6'h09;
  localparam logic [5:0] TIMING_Q1 = 6'h0a;
  localparam logic [5:0] TIMING_R = 6'h0b;
  localparam logic [5:0] TIMING_P0 = 6'h0c;
  localparam logic [5:0] TIMING_P1 = 6'h0d;
  localparam logic [5:0] CARRIER_Q0 = 6'h0e;
  localparam logic [5:0] CARRIER_Q1 = 6'h0f;
  localparam logic [5:0] CARRIER_R = 6'h10;
  localparam logic [5:0] CARRIER_P0 = 6'h11;
  localparam logic [5:0] CARRIER_P1 = 6'h12;
  localparam logic [5:0] TELEMETRY_THETA = 6'h20;
  localparam logic [5:0] TELEMETRY_DRIFT = 6'h21;
  localparam logic [5:0] TELEMETRY_PHASE = 6'h22;
  localparam logic [5:0] TELEMETRY_FREQUENCY = 6'h23;
  localparam logic [5:0] TELEMETRY_OFFSET = 6'h24;
  localparam logic [5:0] TELEMETRY_COUNT = 6'h25;

  // memory read data is taken three edges after the strobe edge
  localparam logic [1:0] MEMORY_WAIT = 2'd2;

  state_t      state;
  logic        abandoned;
  logic [1:0]  memory_count;

  logic        write;
  logic [11:2] address;
  logic [31:0] write_data;
  logic [3:0]  strobe;

  logic [5:0]  index;
  logic        register_hit;
  logic        coefficient_hit;
  logic        trig_hit;
  logic        refused;

  logic        control_run;
  logic        idle;
  logic        drop_sticky;
  logic [4:0]  drain_count;
  logic        start;
  logic        run_next;

  logic [31:0] snapshot_theta;
  logic [19:0] snapshot_drift;
  logic [23:0] snapshot_phase;
  logic [23:0] snapshot_frequency;
  logic [23:0] snapshot_offset;
  logic [15:0] snapshot_count;

  logic [5:0]  decode_index;
  logic        decode_register;
  logic        decode_read_only;
  logic        decode_coefficient;
  logic        decode_trig;
  logic        memory_allowed;

  logic [31:0] read_value;
  logic [31:0] byte_mask;
  logic [31:0] write_value;
  logic        register_write;
  logic        finish;

  // address decode
  assign decode_index = address[7:2];
  assign decode_coefficient = address[11:8] == 4'h4;
  assign decode_trig = address[11:10] == 2'b10;
  assign memory_allowed = idle && !control_run;

  always_comb begin
    decode_register = 1'b0;
    decode_read_only = 1'b0;
    if (address[11:8] == 4'h0) begin
      if (decode_index <= CARRIER_P1) begin
        decode_register = 1'b1;
      end
      if (decode_index >= TELEMETRY_THETA && decode_index <= TELEMETRY_COUNT) begin
        decode_register = 1'b1;
        decode_read_only = 1'b1;
      end
    end
  end

  // read value of the decoded register
  always_comb begin
    read_value = 32'd0;
    case (index)
      CONTROL: read_value = {28'd0, read_copy, 1'b0, control_run};
      STATUS: read_value = {30'd0, drop_sticky, idle};
      STEP: read_value = {6'd0, step};
      SLICER_SCALE: read_value = {23'd0, slicer_scale};
      TIMING_SCALE: read_value = {16'd0, timing_scale};
      CARRIER_SCALE: read_value = {16'd0, carrier_scale};
      OFFSET_GAIN: read_value = {27'd0, offset_gain};
      INIT_FREQUENCY: read_value = {8'd0, init_frequency};
      INIT_DRIFT: read_value = {12'd0, init_drift};
      TIMING_Q0: read_value = timing_q0;
      TIMING_Q1: read_value = timing_q1;
      TIMING_R: read_value = timing_r;
      TIMING_P0: read_value = timing_p0;
      TIMING_P1: read_value = timing_p1;
      CARRIER_Q0: read_value = carrier_q0;
      CARRIER_Q1: read_value = carrier_q1;
      CARRIER_R: read_value = carrier_r;
      CARRIER_P0: read_value = carrier_p0;
      CARRIER_P1: read_value = carrier_p1;
      TELEMETRY_THETA: read_value = snapshot_theta;
      TELEMETRY_DRIFT: read_value = {{12{snapshot_drift[19]}}, snapshot_drift};
      TELEMETRY_PHASE: read_value = {8'd0, snapshot_phase};
      TELEMETRY_FREQUENCY: read_value = {{8{snapshot_frequency[23]}}, snapshot_frequency};
      TELEMETRY_OFFSET: read_value = {8'd0, snapshot_offset};
      TELEMETRY_COUNT: read_value = {16'd0, snapshot_count};
      default: read_value = 32'd0;
    endcase
  end

  // byte lanes of a register write
  assign byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  assign write_value = (read_value & ~byte_mask) | (write_data & byte_mask);
  assign register_write = state == PERFORM && !refused && register_hit && write;

  assign finish = (state == PERFORM && (refused || !(coefficient_hit || trig_hit)))
               || (state == MEMORY && memory_count == MEMORY_WAIT);

  // handshake sequencing
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= WAITING;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      memory_count <= 2'd0;
    end else begin
      if (state != WAITING && state != RELEASE && !request) begin
        abandoned <= 1'b1;
      end
      case (state)
        WAITING: begin
          abandoned <= 1'b0;
          if (request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= PERFORM;
        end
        PERFORM: begin
          memory_count <= 2'd0;
          if (!finish) begin
            state <= MEMORY;
          end
        end
        MEMORY: begin
          memory_count <= memory_count + 2'd1;
        end
        RELEASE: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= WAITING;
          end
        end
        default: begin
          state <= WAITING;
        end
      endcase

      // a request dropped before its acknowledge gets none, so the next one is seen as new
      if (finish) begin
        if (abandoned || !request) begin
          state <= WAITING;
        end else begin
          acknowledge <= 1'b1;
          state <= RELEASE;
        end
      end
    end
  end

  // access fields, stable in the apb domain while the request is high
  always_ff @(posedge clock) begin
    if (state == WAITING && request) begin
      write <= access_write;
      address <= access_address;
      write_data <= access_write_data;
      strobe <= access_strobe;
    end
  end

  // decode and admission, checked when the request arrives
  always_ff @(posedge clock) begin
    if (state == DECODE) begin
      index <= decode_index;
      register_hit <= decode_register;
      coefficient_hit <= decode_coefficient;
      trig_hit <= decode_trig;
      refused <= !(decode_register || decode_coefficient || decode_trig)
              || (decode_register && decode_read_only && write)
              || ((decode_coefficient || decode_trig) && !memory_allowed)
              || ((decode_coefficient || decode_trig) && write && strobe != 4'hf);
    end
  end

  // response
  always_ff @(posedge clock) begin
    if (state == PERFORM) begin
      access_error <= refused;
      if (refused || write) begin
        access_read_data <= 32'd0;
      end else if (index == TELEMETRY_THETA) begin
        access_read_data <= theta;
      end else begin
        access_read_data <= read_value;
      end
    end else if (state == MEMORY && memory_count == MEMORY_WAIT && !write) begin
      if (coefficient_hit) begin
        access_read_data <= {{(32 - TAPS * 7){1'b0}}, coef_read_data};
      end else begin
        access_read_data <= trig_read_data;
      end
    end
  end

  // memory port
  always_ff @(posedge clock) begin
    if (reset) begin
      coef_access <= 1'b0;
      trig_access <= 1'b0;
    end else begin
      coef_access <= state == PERFORM && !refused && coefficient_hit;
      trig_access <= state == PERFORM && !refused && trig_hit;
    end
  end

  always_ff @(posedge clock) begin
    if (state == PERFORM) begin
      coef_write <= write;
      coef_address <= address[7:2];
      coef_write_data <= write_data[TAPS*7-1:0];
      trig_write <= write;
      trig_address <= address[9:2];
      trig_write_data <= write_data;
    end
  end

  // telemetry snapshot, taken by a read of TELEMETRY_THETA
  always_ff @(posedge clock) begin
    if (reset) begin
      snapshot_theta <= 32'd0;
      snapshot_drift <= 20'd0;
      snapshot_phase <= 24'd0;
      snapshot_frequency <= 24'd0;
      snapshot_offset <= 24'd0;
      snapshot_count <= 16'd0;
    end else if (state == PERFORM && !refused && !write && index == TELEMETRY_THETA) begin
      snapshot_theta <= theta;
      snapshot_drift <= drift;
      snapshot_phase <= phase;
      snapshot_frequency <= frequency;
      snapshot_offset <= polarization_offset;
      snapshot_count <= update_count;
    end
  end

  // settings
  always_ff @(posedge clock) begin
    if (reset) begin
      control_run <= 1'b0;
      read_copy <= 2'd0;
      step <= 26'h1008312;
      slicer_scale <= 9'h040;
      timing_scale <= 16'hf800;
      carrier_scale <= 16'h28be;
      offset_gain <= 5'd9;
      init_frequency <= 24'd0;
      init_drift <= 20'd0;
      timing_q0 <= 32'h0002_0000;
      timing_q1 <= 32'h0004_0000;
      timing_r <= 32'h0200_0000;
      timing_p0 <= 32'h0800_0000;
      timing_p1 <= 32'h4000_0000;
      carrier_q0 <= 32'h0020_0000;
      carrier_q1 <= 32'h0000_8000;
      carrier_r <= 32'h0000_2986;
      carrier_p0 <= 32'h0080_0000;
      carrier_p1 <= 32'h0100_0000;
    end else if (register_write) begin
      case (index)
        CONTROL: begin
          control_run <= write_value[0];
          read_copy <= write_value[3:2];
        end
        STEP: step <= write_value[25:0];
        SLICER_SCALE: slicer_scale <= write_value[8:0];
        TIMING_SCALE: timing_scale <= write_value[15:0];
        CARRIER_SCALE: carrier_scale <= write_value[15:0];
        OFFSET_GAIN: offset_gain <= write_value[4:0];
        INIT_FREQUENCY: init_frequency <= write_value[23:0];
        INIT_DRIFT: init_drift <= write_value[19:0];
        TIMING_Q0: timing_q0 <= write_value;
        TIMING_Q1: timing_q1 <= write_value;
        TIMING_R: timing_r <= write_value;
        TIMING_P0: timing_p0 <= write_value;
        TIMING_P1: timing_p1 <= write_value;
        CARRIER_Q0: carrier_q0 <= write_value;
        CARRIER_Q1: carrier_q1 <= write_value;
        CARRIER_R: carrier_r <= write_value;
        CARRIER_P0: carrier_p0 <= write_value;
        CARRIER_P1: carrier_p1 <= write_value;
        default: begin
        end
      endcase
    end
  end

  // drop flag, a drop in the cycle of a clearing write keeps it set
  always_ff @(posedge clock) begin
    if (reset) begin
      drop_sticky <= 1'b0;
    end else if (drop) begin
      drop_sticky <= 1'b1;
    end else if (register_write && index == STATUS && write_data[1] && strobe[0]) begin
      drop_sticky <= 1'b0;
    end
  end

  // run and idle
  assign start = divider_phase == 2'd2 && control_run && idle;
  assign run_next = control_run && (run[0] || start);

  always_ff @(posedge clock) begin
    if (reset) begin
      idle <= 1'b1;
      drain_count <= 5'd0;
    end else if (run[0] || start) begin
      idle <= 1'b0;
      drain_count <= 5'd0;
    end else if (!idle) begin
      drain_count <= drain_count + 5'd1;
      if (drain_count == 5'd31) begin
        idle <= 1'b1;
      end
    end
  end

  // one run register per floorplan region, each cleared by its own region reset
  (* keep *)
  always_ff @(posedge clock) begin
    if (reset) begin
      run[0] <= 1'b0;
    end else begin
      run[0] <= run_next;
    end
  end

  for (genvar region = 1; region < 4; region++) begin : region_run
    (* keep *)
    always_ff @(posedge clock) begin
      if (region_reset[region]) begin
        run[region] <= 1'b0;
      end else begin
        run[region] <= run_next;
      end
    end
  end

endmodule
