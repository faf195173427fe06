`timescale 1ns/1ps

module menkent_tcr_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int SYMBOL_DEPTH = 65536;
  localparam int CONFIG_DEPTH = 64;
  localparam int RING = 64;
  localparam int ERROR_LIMIT = 5;
  localparam int APB_TIMEOUT = 64;
  localparam int IDLE_POLLS = 40;
  localparam logic [43:0] CONFIG_END = 44'hfff_ffffffff;

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] STEP = 12'h008;
  localparam logic [11:0] SLICER_SCALE = 12'h00c;
  localparam logic [11:0] TIMING_SCALE = 12'h010;
  localparam logic [11:0] INIT_FREQUENCY = 12'h01c;
  localparam logic [11:0] INIT_DRIFT = 12'h020;
  localparam logic [11:0] TIMING_R = 12'h02c;
  localparam logic [11:0] TIMING_P0 = 12'h030;
  localparam logic [11:0] TIMING_P1 = 12'h034;
  localparam logic [11:0] CARRIER_R = 12'h040;
  localparam logic [11:0] TELEMETRY_THETA = 12'h080;
  localparam logic [11:0] TELEMETRY_DRIFT = 12'h084;
  localparam logic [11:0] TELEMETRY_PHASE = 12'h088;
  localparam logic [11:0] TELEMETRY_FREQUENCY = 12'h08c;
  localparam logic [11:0] TELEMETRY_OFFSET = 12'h090;
  localparam logic [11:0] TELEMETRY_COUNT = 12'h094;
  localparam logic [11:0] COEFFICIENT = 12'h400;
  localparam logic [11:0] TRIG = 12'h800;

  // capture states of an input word
  localparam int NONE = 0;
  localparam int ACCEPT = 1;
  localparam int UNKNOWN = 2;

  // input drive modes
  localparam int QUIET = 0;
  localparam int FILLER = 1;
  localparam int STIMULUS = 2;

  logic clk_core;
  logic pclk;
  logic scan_clk;
  logic rst_n;
  logic presetn;
  logic sample_valid;
  // Loop bounds add this run-time zero, so Verilator keeps the loops whose bodies wait on
  // clocks as loops. Unrolled, they made the bench take half an hour to compile.
  int loop_bound_offset;

  initial loop_bound_offset = $urandom_range(0, 0);

  logic [127:0] sample_data;
  logic [7:0] symbol_valid;
  logic [127:0] symbol_data;
  logic symbol_phase;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  menkent_tcr dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .presetn(presetn),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .symbol_valid(symbol_valid),
    .symbol_data(symbol_data),
    .symbol_phase(symbol_phase),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test;
  string folder;
  real period_ns;
  realtime core_high;
  realtime core_low;
  int unsigned random_state;
  int errors;
  string first_error;
  bit started;
  bit dispatched;

  // vectors
  logic [43:0] config_memory [0:CONFIG_DEPTH-1];
  // three taps of 7 bits at the interpolator's planned size; the bits above read zero
  localparam logic [31:0] COEFFICIENT_MASK = 32'h001f_ffff;

  logic [27:0] coefficient_memory [0:63];
  logic [31:0] trig_memory [0:255];
  logic [128:0] stimulus_memory [0:STIM_DEPTH-1];
  logic [31:0] expect_memory [0:SYMBOL_DEPTH-1];
  logic [31:0] openloop_memory [0:SYMBOL_DEPTH-1];
  logic [31:0] meta_memory [0:15];
  int stimulus_lines;
  int expect_lines;
  int openloop_lines;
  int config_lines;

  // clocking and reset bookkeeping
  longint cycle;
  longint release_edge;
  longint assert_edge;
  bit release_seen;
  bit pclk_hold;
  realtime pclk_half;
  bit pclk_parked;
  realtime rephase_delay;

  // drive state, set by the main thread ahead of the edges it concerns
  int drive_mode;
  int filler_state;
  int tail_mode;
  longint stimulus_start;
  longint cut_edge;
  int cut_state;

  // per captured word
  longint ring_edge [0:RING-1];
  int ring_state [0:RING-1];
  bit ring_first [0:RING-1];
  int ring_line [0:RING-1];

  // output checking
  bit comparing;
  bit constant_on;
  logic [31:0] constant_symbol;
  int constant_symbols;
  bit openloop_on;
  bit truncated;
  int symbol_index;
  int stimulus_symbols;
  bit departed;
  longint departure_edge;
  int departure_index;
  logic [135:0] last_output;
  bit last_output_known;
  bit watch_first;
  longint first_output_edge;
  logic [7:0] first_output_valid;
  longint count_from;
  longint count_to;
  longint counted_symbols;
  int mismatches;

  // decision error of the received symbols, per window of symbols
  localparam int QUALITY_WINDOW = 128;
  localparam int QUALITY_WINDOWS = SYMBOL_DEPTH / QUALITY_WINDOW;
  localparam real SETTLED_EVM_DB = -16.0;
  bit quality_on;
  int quality_scale;
  longint window_error [0:QUALITY_WINDOWS-1];
  longint window_edge [0:QUALITY_WINDOWS-1];

  // decisions against the transmitted symbols from the acquisition deadline on
  localparam int OFFSET_SPAN = 8;
  localparam int BLOCK_WORDS = 4;
  localparam int JUDGED_MINIMUM = 1000;
  bit acquisition_on;
  int deadline_blocks;
  int truth_lines;
  logic [31:0] truth_memory [0:SYMBOL_DEPTH-1];
  logic [31:0] received_memory [0:SYMBOL_DEPTH-1];
  int received_line [0:SYMBOL_DEPTH-1];
  int accepted_before [0:STIM_DEPTH-1];

  // telemetry by update, the model's {theta, phase, offset} and the snapshots'
  localparam int TELEMETRY_DEPTH = 256;
  localparam int FIRST_UPDATE_EDGE = 20;
  localparam int UPDATE_EDGES = 4;
  localparam int SAMPLING_STARTS = 24;
  int telemetry_lines;
  logic [79:0] telemetry_memory [0:TELEMETRY_DEPTH-1];
  bit update_seen [0:TELEMETRY_DEPTH-1];
  logic [31:0] seen_theta [0:TELEMETRY_DEPTH-1];
  logic [23:0] seen_offset [0:TELEMETRY_DEPTH-1];

  // limits of the acquisition tests
  localparam int OBSERVATION_SEGMENTS = 8;
  localparam int OFFSET_SEGMENTS = 4;
  localparam int OFFSET_FIRST_UPDATE = 96;
  localparam int OFFSET_LAST_UPDATE = 160;
  localparam int TIMING_STARTS = 10;
  localparam real SETTLED_BAND_SAMPLES = 0.1;
  localparam real SETTLED_MEDIAN_UPDATES = 40.0;

  // settings as written, for read-back
  logic [31:0] control_value;
  localparam int REGISTERS = 19;
  logic [11:0] register_address [0:REGISTERS-1];
  logic [31:0] register_reset [0:REGISTERS-1];
  logic [31:0] register_mask [0:REGISTERS-1];
  logic [31:0] register_value [0:REGISTERS-1];
  string register_name [0:REGISTERS-1];

  // pseudo-random numbers of the bench's own, so that gate-level reseeding of $urandom changes nothing
  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state ^ (random_state >> 15);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random() % limit;
  endfunction

  // verdict
  function automatic void finish_bench();
    if (errors != 0) begin
      $display("BENCH FAIL test=%s: %0d error(s), first: %s", test, errors, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("error: [%s] cycle %0d: %s", test, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("error: stopping after %0d errors", errors);
      finish_bench();
    end
  endfunction

  function automatic string slot_text(logic [15:0] slot);
    return $sformatf("(I %0d, Q %0d)", $signed(slot[7:0]), $signed(slot[15:8]));
  endfunction

  // divider value after edge t, once the core reset has been released
  function automatic int divider(longint t);
    return int'((t - release_edge - 2) % 4);
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    period_ns = 0.941176;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941176;
    end
    core_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low = period_ns - core_high;
    #(1.3);
    forever begin
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  end

  // pclk runs at 10 ns and can be held low and restarted at a chosen clk_core phase
  initial begin
    pclk = 1'b0;
    pclk_parked = 1'b0;
    #(2.7);
    forever begin
      if (pclk_hold) begin
        pclk_parked = 1'b1;
        wait (pclk_hold == 1'b0);
        pclk_parked = 1'b0;
      end
      #(pclk_half);
      pclk = 1'b1;
      #(pclk_half);
      pclk = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (rst_n && !release_seen) begin
      release_seen = 1'b1;
      release_edge = cycle;
    end
  end

  // input word for the next edge
  function automatic void drive_next();
    longint edge_index;
    logic [128:0] word;
    int state;
    bit first;
    int line;
    int slot;
    edge_index = cycle + 1;
    word = '0;
    state = NONE;
    first = 1'b0;
    line = -1;
    case (drive_mode)
      FILLER: begin
        word = {1'b1, next_random(), next_random(), next_random(), next_random()};
        state = filler_state;
      end
      STIMULUS: begin
        if (edge_index < stimulus_start) begin
          word = {1'b1, next_random(), next_random(), next_random(), next_random()};
          state = filler_state;
        end else if (edge_index - stimulus_start < longint'(stimulus_lines)) begin
          line = int'(edge_index - stimulus_start);
          word = stimulus_memory[line];
          state = word[128] ? ACCEPT : NONE;
          first = word[128] && (line == 0 || !stimulus_memory[line - 1][128]);
        end else if (tail_mode == FILLER) begin
          word = {1'b1, next_random(), next_random(), next_random(), next_random()};
          state = UNKNOWN;
        end
      end
      default: begin
        word = '0;
      end
    endcase
    if (edge_index >= cut_edge && word[128]) begin
      state = cut_state;
      first = 1'b0;
    end
    sample_valid = word[128];
    sample_data = word[127:0];
    slot = int'(edge_index % RING);
    ring_edge[slot] = edge_index;
    ring_state[slot] = state;
    ring_first[slot] = first;
    ring_line[slot] = line;
  endfunction

  // squared distance of one output component from its 16QAM level, with the levels at half of SLICER_SCALE and the
  // error in half LSBs
  function automatic longint decision_error(logic [7:0] component, int scale);
    int value;
    int level;
    value = 2 * int'($signed(component));
    if (value >= 2 * scale) begin
      level = 3;
    end else if (value >= 0) begin
      level = 1;
    end else if (value >= -2 * scale) begin
      level = -1;
    end else begin
      level = -3;
    end
    return longint'(value - level * scale) * longint'(value - level * scale);
  endfunction

  function automatic void note_quality(int index, logic [31:0] symbol, longint source);
    int window;
    window = index / QUALITY_WINDOW;
    if (window < QUALITY_WINDOWS) begin
      for (int component = 0; component < 4 + loop_bound_offset; component++) begin
        window_error[window] += decision_error(symbol[8 * component +: 8], quality_scale);
      end
      window_edge[window] = source;
    end
  endfunction

  // error vector magnitude over windows first to last - 1, against the mean 16QAM symbol energy of 10 levels squared
  function automatic real window_evm_db(int first, int last);
    longint total;
    total = 0;
    for (int window = first; window < last + loop_bound_offset; window++) begin
      total += window_error[window];
    end
    return 10.0 * $log10(real'(total) / (real'(2 * QUALITY_WINDOW * (last - first)) * 10.0 * real'(quality_scale) *
                                         real'(quality_scale)));
  endfunction

  // one symbol received in slot s, from the word captured at edge source
  function automatic void receive_symbol(longint t, int s, longint source);
    logic [31:0] got;
    got = {symbol_data[16 * (s + 4) +: 16], symbol_data[16 * s +: 16]};
    if (constant_on) begin
      if (source > stimulus_start && source < stimulus_start + longint'(stimulus_lines)) begin
        constant_symbols++;
        if (got !== constant_symbol) begin
          fail($sformatf("edge %0d slot %0d (word captured at edge %0d): expected X %s Y %s, got X %s Y %s", t, s, source,
                         slot_text(constant_symbol[15:0]), slot_text(constant_symbol[31:16]), slot_text(got[15:0]),
                         slot_text(got[31:16])));
        end
      end
      return;
    end
    if (comparing) begin
      if (symbol_index < expect_lines) begin
        if (quality_on) begin
          note_quality(symbol_index, got, source);
        end
        if (acquisition_on) begin
          received_memory[symbol_index] = got;
          received_line[symbol_index] = int'(source - stimulus_start);
        end
        if (got !== expect_memory[symbol_index]) begin
          mismatches++;
          fail($sformatf("symbol %0d at edge %0d slot %0d (word captured at edge %0d, stimulus line %0d): expected X %s Y %s, got X %s Y %s",
                         symbol_index, t, s, source, source - stimulus_start,
                         slot_text(expect_memory[symbol_index][15:0]), slot_text(expect_memory[symbol_index][31:16]),
                         slot_text(got[15:0]), slot_text(got[31:16])));
        end
        if (openloop_on && !departed && symbol_index < openloop_lines && got !== openloop_memory[symbol_index]) begin
          departed = 1'b1;
          departure_edge = source;
          departure_index = symbol_index;
        end
      end else if (source < stimulus_start + longint'(stimulus_lines)) begin
        fail($sformatf("symbol %0d at edge %0d slot %0d is beyond the %0d expected", symbol_index, t, s, expect_lines));
      end
      symbol_index++;
      if (source >= stimulus_start && source < stimulus_start + longint'(stimulus_lines)) begin
        stimulus_symbols++;
      end
    end
    if (source >= count_from && source < count_to) begin
      counted_symbols++;
    end
  endfunction

  // output word loaded at edge t (divider value 0 or 2)
  function automatic void check_output_word(longint t);
    longint source;
    int slot;
    int state;
    bit any;
    for (int half = 0; half < 2 + loop_bound_offset; half++) begin
      source = t - 11 + half;
      slot = int'(source % RING);
      if (ring_edge[slot] != source) begin
        state = UNKNOWN;
      end else begin
        state = ring_state[slot];
      end
      any = 1'b0;
      for (int lane = 0; lane < 2 + loop_bound_offset; lane++) begin
        int s;
        s = 2 * half + lane;
        if (symbol_valid[s] !== symbol_valid[s + 4]) begin
          fail($sformatf("edge %0d: symbol_valid[%0d] = %b but symbol_valid[%0d] = %b", t, s, symbol_valid[s], s + 4, symbol_valid[s + 4]));
        end
        if (!symbol_valid[s] && (symbol_data[16 * s +: 16] !== 16'h0 || symbol_data[16 * (s + 4) +: 16] !== 16'h0)) begin
          fail($sformatf("edge %0d: empty slot %0d carries X %h Y %h, not zero", t, s, symbol_data[16 * s +: 16], symbol_data[16 * (s + 4) +: 16]));
        end
        any = any | symbol_valid[s];
      end
      if (symbol_valid[2 * half + 1] && !symbol_valid[2 * half]) begin
        fail($sformatf("edge %0d: slot %0d valid with slot %0d empty (a word's one symbol goes in lane S0)", t, 2 * half + 1, 2 * half));
      end
      if (state == NONE && any) begin
        fail($sformatf("edge %0d: slots %0d,%0d valid (%b) for the word captured at edge %0d, which was not accepted",
                       t, 2 * half, 2 * half + 1, symbol_valid[2 * half +: 2], source));
      end
      if (state == ACCEPT && !any && ring_first[slot] && !truncated) begin
        fail($sformatf("edge %0d: no symbol in slots %0d,%0d for the word captured at edge %0d (d = %0d, stimulus line %0d) %0d cycles earlier",
                       t, 2 * half, 2 * half + 1, source, divider(source), ring_line[slot], t - source));
      end
      if (watch_first && any) begin
        watch_first = 1'b0;
        first_output_edge = t;
        first_output_valid = symbol_valid;
      end
      for (int lane = 0; lane < 2 + loop_bound_offset; lane++) begin
        if (symbol_valid[2 * half + lane]) begin
          receive_symbol(t, 2 * half + lane, source);
        end
      end
    end
  endfunction

  function automatic void monitor_edge();
    longint t;
    int d;
    logic [135:0] output_now;
    t = cycle;
    output_now = {symbol_valid, symbol_data};

    // symbol_phase during a core reset: every edge up to R + 2 is a clk_div2 edge
    if (!release_seen || t < release_edge + 2) begin
      if (t >= assert_edge + 4 && symbol_phase !== 1'b1) begin
        fail($sformatf("symbol_phase is %b during the core reset (edge %0d, release edge %0d, assertion edge %0d), expected 1",
                       symbol_phase, t, release_seen ? release_edge : -1, assert_edge));
      end
      if (t >= assert_edge + 4 && symbol_valid !== 8'h0) begin
        fail($sformatf("symbol_valid is %h during the core reset", symbol_valid));
      end
      last_output_known = 1'b0;
      return;
    end

    d = divider(t);
    if (symbol_phase !== d[0]) begin
      fail($sformatf("symbol_phase is %b after edge %0d with divider value %0d, expected %b", symbol_phase, t, d, d[0]));
    end
    if (d[0] == 1'b1) begin
      if (last_output_known && output_now !== last_output) begin
        fail($sformatf("symbol outputs changed at edge %0d with divider value %0d, not a clk_div2 edge", t, d));
      end
    end else if (t >= release_edge + 4) begin
      check_output_word(t);
    end
    last_output = output_now;
    last_output_known = 1'b1;
  endfunction

  always @(negedge clk_core) begin
    if (started) begin
      monitor_edge();
      drive_next();
    end
  end

  // APB master
  realtime apb_edge_time;

  longint apb_setup_end_cycle;
  int apb_wait_states;
  realtime apb_skew;
  int apb_timeout;

  // One process runs the APB protocol, and the tasks that call it only pass a request.
  // Inlined at every call, the protocol made the bench take minutes to compile.
  bit apb_request;
  bit apb_complete;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [3:0] apb_request_strobe;
  bit apb_request_now;
  logic [31:0] apb_result_data;
  bit apb_result_error;

  // one transfer; the setup phase starts at once when now is set, else after the next pclk edge
  initial begin
    int waited;
    bit ready;
    apb_complete = 1'b0;
    forever begin
      wait (apb_request);
      if (!apb_request_now) begin
        @(posedge pclk);
        #(apb_skew);
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_data : 32'h0;
      apb_pstrb = apb_request_write ? apb_request_strobe : 4'h0;
      @(posedge pclk);
      apb_setup_end_cycle = cycle;
      #(apb_skew);
      apb_penable = 1'b1;
      waited = 0;
      ready = 1'b0;
      apb_result_data = 32'h0;
      apb_result_error = 1'b0;
      while (!ready) begin
        @(negedge pclk);
        ready = apb_pready;
        apb_result_data = apb_prdata;
        apb_result_error = apb_pslverr;
        @(posedge pclk);
        waited++;
        if (!ready && waited > apb_timeout) begin
          fail($sformatf("APB %s of %h: no apb_pready in %0d pclk cycles", apb_request_write ? "write" : "read", apb_request_address, apb_timeout));
          finish_bench();
        end
      end
      apb_wait_states = waited - 1;
      #(apb_skew);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_edge_time = $realtime;
      if (apb_result_error && apb_result_data !== 32'h0) begin
        fail($sformatf("refused APB %s of %h returned apb_prdata %h, not zero", apb_request_write ? "write" : "read", apb_request_address, apb_result_data));
      end
      apb_complete = 1'b1;
      wait (!apb_request);
      apb_complete = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input bit now, output logic [31:0] read_data, output bit error);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_strobe = strobe;
    apb_request_now = now;
    apb_request = 1'b1;
    wait (apb_complete);
    read_data = apb_result_data;
    error = apb_result_error;
    apb_request = 1'b0;
    wait (!apb_complete);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [31:0] read_data, output bit error);
    apb_transfer(write, address, data, strobe, apb_edge_time == $realtime, read_data, error);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, 4'hf, unused, error);
    if (error) begin
      fail($sformatf("APB write of %h to %h answered with apb_pslverr", data, address));
    end
    note_write(address, data, 4'hf);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, 4'h0, data, error);
    if (error) begin
      fail($sformatf("APB read of %h answered with apb_pslverr", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
    end
  endtask

  // vectors
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string vector_file(string segment, string name);
    if (file_exists({segment, "/", name})) begin
      return {segment, "/", name};
    end
    if (file_exists({folder, "/", name})) begin
      return {folder, "/", name};
    end
    return "";
  endfunction

  // settings and memory contents of a segment
  task automatic load_settings(input string segment);
    string path;
    for (int i = 0; i < CONFIG_DEPTH + loop_bound_offset; i++) begin
      config_memory[i] = CONFIG_END;
    end
    path = vector_file(segment, "config.hex");
    if (path == "") begin
      fail($sformatf("no config.hex for %s", segment));
      finish_bench();
    end
    $readmemh(path, config_memory);
    config_lines = 0;
    while (config_lines < CONFIG_DEPTH && config_memory[config_lines] !== CONFIG_END) begin
      config_lines++;
    end

    path = vector_file(segment, "coef.hex");
    if (path == "") begin
      fail($sformatf("no coef.hex for %s", segment));
      finish_bench();
    end
    $readmemh(path, coefficient_memory);
    path = vector_file(segment, "trig.hex");
    if (path == "") begin
      fail($sformatf("no trig.hex for %s", segment));
      finish_bench();
    end
    $readmemh(path, trig_memory);
  endtask

  task automatic load_vectors(input string segment);
    string path;
    for (int i = 0; i < 16 + loop_bound_offset; i++) begin
      meta_memory[i] = 32'h0;
    end
    load_settings(segment);
    path = vector_file(segment, "meta.hex");
    if (path == "") begin
      fail($sformatf("no meta.hex in %s", segment));
      finish_bench();
    end
    $readmemh(path, meta_memory);
    stimulus_lines = int'(meta_memory[0]);
    expect_lines = int'(meta_memory[1]);
    openloop_lines = int'(meta_memory[2]);
    if (stimulus_lines > STIM_DEPTH || expect_lines > SYMBOL_DEPTH || openloop_lines > SYMBOL_DEPTH) begin
      fail($sformatf("%s: %0d stimulus lines, %0d expected and %0d open-loop symbols exceed the bench's arrays",
                     segment, stimulus_lines, expect_lines, openloop_lines));
      finish_bench();
    end


    path = vector_file(segment, "stim.hex");
    if (path == "") begin
      fail($sformatf("no stim.hex in %s", segment));
      finish_bench();
    end
    $readmemh(path, stimulus_memory, 0, stimulus_lines - 1);
    path = vector_file(segment, "expect.hex");
    if (path == "") begin
      fail($sformatf("no expect.hex in %s", segment));
      finish_bench();
    end
    if (expect_lines > 0) begin
      $readmemh(path, expect_memory, 0, expect_lines - 1);
    end
    path = vector_file(segment, "openloop.hex");
    if (path != "" && openloop_lines > 0) begin
      $readmemh(path, openloop_memory, 0, openloop_lines - 1);
    end else begin
      openloop_lines = 0;
    end

    telemetry_lines = int'(meta_memory[7]);
    if (telemetry_lines != 0) begin
      if (telemetry_lines > TELEMETRY_DEPTH || !file_exists({segment, "/telemetry.hex"})) begin
        fail($sformatf("%s: telemetry of %0d updates, but no telemetry.hex of that length", segment, telemetry_lines));
        finish_bench();
      end
      $readmemh({segment, "/telemetry.hex"}, telemetry_memory, 0, telemetry_lines - 1);
    end

    // the segment's own truth.hex, never the run's
    deadline_blocks = int'(meta_memory[5]);
    truth_lines = int'(meta_memory[6]);
    if (deadline_blocks != 0) begin
      if (truth_lines == 0 || truth_lines > SYMBOL_DEPTH || !file_exists({segment, "/truth.hex"})) begin
        fail($sformatf("%s: an acquisition deadline of %0d blocks, but no truth.hex of %0d lines", segment, deadline_blocks,
                       truth_lines));
        finish_bench();
      end else begin
        $readmemh({segment, "/truth.hex"}, truth_memory, 0, truth_lines - 1);
      end
      accepted_before[0] = 0;
      for (int i = 1; i < stimulus_lines + loop_bound_offset; i++) begin
        accepted_before[i] = accepted_before[i - 1] + int'(stimulus_memory[i - 1][128]);
      end
    end
    $display("vectors %s: %0d stimulus lines, %0d symbols, %0d open-loop symbols, %0d settings",
             segment, stimulus_lines, expect_lines, openloop_lines, config_lines);
  endtask

  // register map: CONTROL and STATUS first, then the settings
  function automatic void define_register(int index, string name, logic [11:0] address, logic [31:0] reset_value, logic [31:0] mask);
    register_name[index] = name;
    register_address[index] = address;
    register_reset[index] = reset_value;
    register_mask[index] = mask;
    register_value[index] = reset_value;
  endfunction

  function automatic void define_registers();
    define_register(0, "CONTROL", 12'h000, 32'h0, 32'h0000_000d);
    define_register(1, "STATUS", 12'h004, 32'h1, 32'h0);
    define_register(2, "STEP", 12'h008, 32'h0100_8312, 32'h03ff_ffff);
    define_register(3, "SLICER_SCALE", 12'h00c, 32'h40, 32'h1ff);
    define_register(4, "TIMING_SCALE", 12'h010, 32'hf800, 32'hffff);
    define_register(5, "CARRIER_SCALE", 12'h014, 32'h28be, 32'hffff);
    define_register(6, "OFFSET_GAIN", 12'h018, 32'h09, 32'h1f);
    define_register(7, "INIT_FREQUENCY", 12'h01c, 32'h0, 32'h00ff_ffff);
    define_register(8, "INIT_DRIFT", 12'h020, 32'h0, 32'h000f_ffff);
    define_register(9, "TIMING_Q0", 12'h024, 32'h0002_0000, 32'hffff_ffff);
    define_register(10, "TIMING_Q1", 12'h028, 32'h0004_0000, 32'hffff_ffff);
    define_register(11, "TIMING_R", 12'h02c, 32'h0200_0000, 32'hffff_ffff);
    define_register(12, "TIMING_P0", 12'h030, 32'h0800_0000, 32'hffff_ffff);
    define_register(13, "TIMING_P1", 12'h034, 32'h4000_0000, 32'hffff_ffff);
    define_register(14, "CARRIER_Q0", 12'h038, 32'h0020_0000, 32'hffff_ffff);
    define_register(15, "CARRIER_Q1", 12'h03c, 32'h0000_8000, 32'hffff_ffff);
    define_register(16, "CARRIER_R", 12'h040, 32'h0000_2986, 32'hffff_ffff);
    define_register(17, "CARRIER_P0", 12'h044, 32'h0080_0000, 32'hffff_ffff);
    define_register(18, "CARRIER_P1", 12'h048, 32'h0100_0000, 32'hffff_ffff);
  endfunction

  function automatic int register_index(logic [11:0] address);
    for (int i = 0; i < REGISTERS + loop_bound_offset; i++) begin
      if (register_address[i] == address) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int index;
    logic [31:0] lanes;
    index = register_index(address);
    lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (index >= 2) begin
      register_value[index] = (register_value[index] & ~lanes) | (data & lanes & register_mask[index]);
    end
  endfunction

  function automatic void reset_values();
    for (int i = 0; i < REGISTERS + loop_bound_offset; i++) begin
      register_value[i] = register_reset[i];
    end
  endfunction

  // every setting against the value last written, CONTROL with RUN low
  task automatic check_settings(input string what);
    logic [31:0] data;
    for (int i = 2; i < REGISTERS + loop_bound_offset; i++) begin
      read_register(register_address[i], data);
      if (data !== register_value[i]) begin
        fail($sformatf("%s: %s reads %h, expected %h", what, register_name[i], data, register_value[i]));
      end
    end
  endtask

  // configuration
  task automatic apply_settings();
    for (int i = 0; i < config_lines; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = config_memory[i][43:32];
      data = config_memory[i][31:0];
      if (address == CONTROL) begin
        data[0] = 1'b0;
        control_value = data;
      end
      write_register(address, data);
    end
  endtask

  // memories keep their contents through either reset, so a word is written only when it differs from the last write
  logic [27:0] coefficient_written [0:63];
  logic [31:0] trig_written [0:255];
  bit memories_written;

  task automatic write_memories();
    for (int i = 0; i < 64 + loop_bound_offset; i++) begin
      if (!memories_written || coefficient_written[i] !== coefficient_memory[i]) begin
        write_register(COEFFICIENT + 12'(4 * i), 32'(coefficient_memory[i]));
        coefficient_written[i] = coefficient_memory[i];
      end
    end
    for (int i = 0; i < 256 + loop_bound_offset; i++) begin
      if (!memories_written || trig_written[i] !== trig_memory[i]) begin
        write_register(TRIG + 12'(4 * i), trig_memory[i]);
        trig_written[i] = trig_memory[i];
      end
    end
    memories_written = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_edge(input longint target);
    while (cycle < target) begin
      @(posedge clk_core);
    end
  endtask

  // resets, released between clock edges
  task automatic assert_core_reset();
    #(0.2);
    rst_n = 1'b0;
    release_seen = 1'b0;
    assert_edge = cycle + 1;
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    #(core_low * 0.3);
    rst_n = 1'b1;
    wait (release_seen);
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    assert_edge = 1;
    release_seen = 1'b0;
    wait_cycles(24);
    @(posedge pclk);
    #(3.0);
    presetn = 1'b1;
    wait_cycles(5 + int'(random_below(8)));
    release_core_reset();
    wait_edge(release_edge + 4);
    repeat (3) @(posedge pclk);
  endtask

  // pclk restarted 5 ns after a chosen point of a clk_core cycle with divider value 0
  task automatic rephase_pclk(output longint reference);
    pclk_hold = 1'b1;
    wait (pclk_parked);
    @(negedge clk_core);
    while (divider(cycle) != 0) begin
      @(negedge clk_core);
    end
    reference = cycle;
    rephase_delay = choose_rephase_delay();
    #(rephase_delay);
    pclk_hold = 1'b0;
    apb_edge_time = -1.0;
  endtask

  function automatic realtime choose_rephase_delay();
    int core_ps;
    int start_ps;
    int half_ps;
    bit clash;
    core_ps = int'($floor(period_ns * 1000.0 + 0.5));
    half_ps = int'($floor(pclk_half * 1000.0 + 0.5));
    for (int delay = 100; delay < 400 + loop_bound_offset; delay += 13) begin
      clash = 1'b0;
      start_ps = int'($floor(core_high * 1000.0 + 0.5)) + delay + half_ps;
      for (int k = 0; k < 64 + loop_bound_offset; k++) begin
        int phase;
        phase = (start_ps + 2 * half_ps * k) % core_ps;
        if (phase < 40 || phase > core_ps - 40) begin
          clash = 1'b1;
        end
      end
      if (!clash) begin
        return realtime'(delay) / 1000.0;
      end
    end
    return 0.2;
  endfunction

  task automatic wait_idle(input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    data = 32'h0;
    while (data[0] !== 1'b1) begin
      read_register(STATUS, data);
      polls++;
      if (polls > IDLE_POLLS) begin
        fail($sformatf("%s: STATUS.IDLE still low after %0d reads", what, IDLE_POLLS));
        finish_bench();
      end
    end
  endtask

  // run start: the edge of the first accepted word follows the RUN write by a number of clk_core edges that depends only
  // on the phase of pclk, so a first start with random words measures it and pclk is restarted at the same phase later
  longint run_offset;
  bit calibrated;

  task automatic clear_run(input string what);
    cut_state = UNKNOWN;
    cut_edge = cycle + 1;
    write_register(CONTROL, control_value & ~32'h1);
    wait_idle(what);
    wait_cycles(2);
    cut_state = NONE;
    wait_cycles(14);
  endtask

  task automatic calibrate();
    longint reference;
    longint calibration_setup_end;
    longint start_edge;
    comparing = 1'b0;
    filler_state = UNKNOWN;
    cut_edge = 64'h7fffffffffffffff;
    drive_mode = FILLER;
    rephase_pclk(reference);
    watch_first = 1'b1;
    write_register(CONTROL, control_value | 32'h1);
    calibration_setup_end = apb_setup_end_cycle;
    for (int waited = 0; waited < 400 && watch_first; waited++) begin
      @(posedge clk_core);
    end
    if (watch_first) begin
      watch_first = 1'b0;
      fail("calibration: no symbol within 400 cycles of setting RUN with valid words at the input");
      finish_bench();
    end
    start_edge = first_output_edge - 10;
    if (divider(start_edge) != 0 || first_output_valid[1:0] != 2'b00 || first_output_valid[2] !== 1'b1) begin
      fail($sformatf("calibration: first symbols at edge %0d in slots %b, expected slot 2 of the word captured at an edge with d = 0",
                     first_output_edge, first_output_valid));
    end
    if (start_edge - calibration_setup_end < 7 || start_edge - calibration_setup_end > 11) begin
      fail($sformatf("calibration: first accepted edge %0d edges after the pclk edge that ended the setup phase of the RUN write, expected 7 to 11",
                     start_edge - calibration_setup_end));
    end
    run_offset = start_edge - reference;
    calibrated = 1'b1;
    $display("run start: first accepted word %0d edges after the pclk restart point", run_offset);
    clear_run("calibration");
  endtask

  // one traffic segment against the model
  task automatic start_segment(input bit compare_openloop, input int tail);
    longint reference;
    if (!calibrated) begin
      calibrate();
    end
    comparing = 1'b0;
    filler_state = NONE;
    cut_edge = 64'h7fffffffffffffff;
    cut_state = NONE;
    drive_mode = FILLER;
    wait_cycles(2);
    rephase_pclk(reference);
    symbol_index = 0;
    stimulus_symbols = 0;
    mismatches = 0;
    departed = 1'b0;
    truncated = 1'b0;
    openloop_on = compare_openloop && openloop_lines > 0;
    tail_mode = tail;
    stimulus_start = reference + run_offset;
    drive_mode = STIMULUS;
    comparing = 1'b1;
    watch_first = 1'b1;
    write_register(CONTROL, control_value | 32'h1);
  endtask

  task automatic finish_segment(input string what);
    wait_edge(stimulus_start + longint'(stimulus_lines) + 14);
    if (!truncated && stimulus_symbols != expect_lines) begin
      fail($sformatf("%s: %0d symbols received, %0d expected", what, stimulus_symbols, expect_lines));
    end
    comparing = 1'b0;
  endtask

  task automatic check_drop(input bit expected, input string what);
    logic [31:0] data;
    if (meta_memory[4] !== 32'(expected)) begin
      fail($sformatf("%s: the model ends the segment with DROP = %0d, but the run requires %b", what, meta_memory[4], expected));
    end
    read_register(STATUS, data);
    if (data[1] !== expected) begin
      fail($sformatf("%s: STATUS.DROP is %b, expected %b", what, data[1], expected));
    end
  endtask

  // latency of the first accepted word of the segment, from its capture edge to the first output word holding a symbol
  function automatic longint first_word_edge();
    for (int i = 0; i < stimulus_lines; i++) begin
      if (stimulus_memory[i][128]) begin
        return stimulus_start + longint'(i);
      end
    end
    return -1;
  endfunction

  task automatic prepare(input string segment);
    load_vectors(segment);
    control_value = 32'h0;
    apply_settings();
    write_memories();
  endtask

  task automatic run_segment(input string segment, input bit drop_expected, input string what);
    prepare(segment);
    start_segment(1'b0, QUIET);
    finish_segment(what);
    check_drop(drop_expected, what);
    clear_run(what);
  endtask

  // tests
  task automatic test_workload();
    real rate;
    prepare(folder);
    for (int i = 0; i < stimulus_lines; i++) begin
      if (!stimulus_memory[i][128]) begin
        fail($sformatf("workload stimulus has a gap at line %0d", i));
        break;
      end
    end
    start_segment(1'b0, QUIET);
    count_from = stimulus_start + 64;
    count_to = stimulus_start + longint'(stimulus_lines) - 16;
    counted_symbols = 0;
    finish_segment("workload");
    rate = real'(counted_symbols) / real'(count_to - count_from);
    $display("FIGURE symbols_per_cycle %0.4f", rate);
    check_drop(1'b0, "workload");
  endtask

  task automatic test_gaps();
    longint latency;
    prepare(folder);
    start_segment(1'b1, QUIET);
    finish_segment("gaps");
    if (!departed) begin
      fail("gaps: the symbols never depart from the open-loop ones, so the loop latency cannot be measured");
    end else begin
      latency = departure_edge - stimulus_start;
      $display("first symbol departing from the open loop: %0d, from the word captured at edge %0d", departure_index, departure_edge);
      $display("FIGURE loop_latency_cycles %0d", latency);
    end
    check_drop(1'b0, "gaps");
  endtask

  // segments from acquisition_from on are also judged against the transmitted symbols
  task automatic test_segments(input int segments, input bit drop_expected, input int acquisition_from);
    for (int segment = 0; segment < segments + loop_bound_offset; segment++) begin
      string path;
      path = $sformatf("%s/seg%0d", folder, segment);
      if (segment >= acquisition_from) begin
        run_acquisition_segment(path, $sformatf("%s segment %0d", test, segment));
      end else begin
        run_segment(path, drop_expected, $sformatf("%s segment %0d", test, segment));
      end
    end
  endtask

  task automatic run_acquisition_segment(input string segment, input string what);
    prepare(segment);
    if (deadline_blocks == 0) begin
      fail($sformatf("%s: meta.hex gives no acquisition deadline, so the decisions cannot be judged", what));
    end
    acquisition_on = 1'b1;
    start_segment(1'b0, QUIET);
    finish_segment(what);
    acquisition_on = 1'b0;
    check_drop(1'b0, what);
    if (deadline_blocks != 0) begin
      check_acquisition(what);
    end
    clear_run(what);
  endtask

  // 16QAM level of one output component, with the decision thresholds at 0 and +-SLICER_SCALE
  function automatic int decision_level(logic [7:0] component, int scale);
    int value;
    value = int'($signed(component));
    if (value >= scale) begin
      return 3;
    end else if (value >= 0) begin
      return 1;
    end else if (value >= -scale) begin
      return -1;
    end
    return -3;
  endfunction

  // decision of one slot against a transmitted symbol turned by quarter-turns
  function automatic bit decision_right(logic [15:0] slot, logic [15:0] sent, int quarter_turns, int scale);
    int in_phase;
    int quadrature;
    int swap;
    in_phase = int'($signed(sent[7:0]));
    quadrature = int'($signed(sent[15:8]));
    for (int turn = 0; turn < quarter_turns + loop_bound_offset; turn++) begin
      swap = in_phase;
      in_phase = -quadrature;
      quadrature = swap;
    end
    return decision_level(slot[7:0], scale) == in_phase && decision_level(slot[15:8], scale) == quadrature;
  endfunction

  // From the deadline block on, every decision of a polarization must equal the transmitted symbol at one fixed symbol
  // offset and one fixed quarter-turn. The offset and turn that leave the fewest wrong decisions are searched, so a
  // loop held at a false phase fails at all of them.
  task automatic check_acquisition(input string what);
    int scale;
    int received;
    int first;
    int judged;
    int best_wrong [0:1];
    int best_offset [0:1];
    int best_turns [0:1];
    int best_first [0:1];
    scale = int'(register_value[3]);
    received = symbol_index < expect_lines ? symbol_index : expect_lines;
    first = received;
    for (int k = 0; k < received + loop_bound_offset; k++) begin
      if (accepted_before[received_line[k]] >= deadline_blocks * BLOCK_WORDS) begin
        first = k;
        break;
      end
    end
    judged = received - first;
    if (judged < JUDGED_MINIMUM) begin
      fail($sformatf("%s: %0d decisions from block %0d on, fewer than the %0d needed to judge acquisition", what, judged,
                     deadline_blocks, JUDGED_MINIMUM));
      return;
    end
    for (int polarization = 0; polarization < 2 + loop_bound_offset; polarization++) begin
      best_wrong[polarization] = -1;
      for (int offset = -OFFSET_SPAN; offset <= OFFSET_SPAN + loop_bound_offset; offset++) begin
        if (first + offset < 0 || received - 1 + offset >= truth_lines) begin
          continue;
        end
        for (int turns = 0; turns < 4 + loop_bound_offset; turns++) begin
          int wrong;
          int first_wrong;
          wrong = 0;
          first_wrong = -1;
          for (int k = first; k < received + loop_bound_offset; k++) begin
            if (!decision_right(received_memory[k][16 * polarization +: 16], truth_memory[k + offset][16 * polarization +: 16],
                                turns, scale)) begin
              wrong++;
              if (first_wrong < 0) begin
                first_wrong = k;
              end
            end
          end
          if (best_wrong[polarization] < 0 || wrong < best_wrong[polarization]) begin
            best_wrong[polarization] = wrong;
            best_offset[polarization] = offset;
            best_turns[polarization] = turns;
            best_first[polarization] = first_wrong;
          end
        end
      end
    end
    for (int polarization = 0; polarization < 2 + loop_bound_offset; polarization++) begin
      string name;
      name = polarization == 0 ? "X" : "Y";
      if (best_wrong[polarization] < 0) begin
        fail($sformatf("%s: %s: truth.hex has %0d symbols, too few for %0d decisions at any offset within %0d", what, name,
                       truth_lines, received, OFFSET_SPAN));
      end else if (best_wrong[polarization] > 0) begin
        fail($sformatf("%s: %s: %0d of %0d decisions from block %0d (symbol %0d) on differ from the transmitted symbols at every quarter-turn and symbol offset within %0d; fewest at %0d quarter-turns and offset %0d, the first at symbol %0d, received %s for %s",
                       what, name, best_wrong[polarization], judged, deadline_blocks, first, OFFSET_SPAN,
                       best_turns[polarization], best_offset[polarization], best_first[polarization],
                       slot_text(received_memory[best_first[polarization]][16 * polarization +: 16]),
                       slot_text(truth_memory[best_first[polarization] + best_offset[polarization]][16 * polarization +: 16])));
      end else begin
        int right_from;
        right_from = 0;
        for (int k = 0; k < first + loop_bound_offset; k++) begin
          if (k + best_offset[polarization] < 0 ||
              !decision_right(received_memory[k][16 * polarization +: 16],
                              truth_memory[k + best_offset[polarization]][16 * polarization +: 16], best_turns[polarization],
                              scale)) begin
            right_from = accepted_before[received_line[k + 1]] / BLOCK_WORDS;
          end
        end
        $display("%s: %s: %0d decisions from block %0d (symbol %0d) on right at %0d quarter-turns and offset %0d, every decision right from block %0d",
                 what, name, judged, deadline_blocks, first, best_turns[polarization], best_offset[polarization], right_from);
      end
    end
    if (best_wrong[0] == 0 && best_wrong[1] == 0 && best_offset[0] != best_offset[1]) begin
      fail($sformatf("%s: X decisions follow the transmitted symbols at offset %0d and Y at offset %0d, though both share the timing",
                     what, best_offset[0], best_offset[1]));
    end
  endtask

  // only the settings that differ
  task automatic prepare_changed(input string segment);
    int index;
    load_vectors(segment);
    control_value = 32'h0;
    for (int i = 0; i < config_lines; i++) begin
      index = register_index(config_memory[i][43:32]);
      if (index < 2 || register_value[index] !== (config_memory[i][31:0] & register_mask[index])) begin
        write_register(config_memory[i][43:32], config_memory[i][31:0]);
      end
    end
    write_memories();
  endtask

  // The snapshots run at a pclk of 1.5 clk_core periods, so that one takes fewer updates. Its edges then keep clear of
  // the clk_core edges at the start, and the run start is measured at that rate apart from the one at 10 ns.
  longint nominal_offset;
  bit nominal_calibrated;
  longint sampling_offset;
  bit sampling_calibrated;

  task automatic sampling_pclk(input bit on);
    if (on) begin
      nominal_offset = run_offset;
      nominal_calibrated = calibrated;
      set_pclk(0.75 * period_ns);
      run_offset = sampling_offset;
      calibrated = sampling_calibrated;
    end else begin
      sampling_offset = run_offset;
      sampling_calibrated = calibrated;
      set_pclk(5.0);
      run_offset = nominal_offset;
      calibrated = nominal_calibrated;
    end
  endtask

  function automatic longint update_edge(int count);
    return stimulus_start + longint'(FIRST_UPDATE_EDGE + UPDATE_EDGES * (count - 1));
  endfunction

  function automatic int signed_offset(logic [23:0] offset);
    return int'($signed(offset));
  endfunction

  // one telemetry snapshot
  task automatic take_snapshot(input bit with_offset, output logic [31:0] theta, output logic [23:0] offset,
                               output int count);
    logic [31:0] data;
    read_register(TELEMETRY_THETA, theta);
    offset = 24'h0;
    if (with_offset) begin
      read_register(TELEMETRY_OFFSET, data);
      offset = data[23:0];
    end
    read_register(TELEMETRY_COUNT, data);
    count = int'(data[15:0]);
  endtask

  function automatic void note_snapshot(string what, int count, logic [31:0] theta, bit with_offset, logic [23:0] offset);
    logic [79:0] model;
    model = telemetry_memory[count - 1];
    if (theta !== model[79:48] || (with_offset && offset !== model[23:0])) begin
      fail($sformatf("%s: snapshot of update %0d reads theta %h offset %h, the model gives %h and %h", what, count, theta,
                     with_offset ? offset : 24'h0, model[79:48], with_offset ? model[23:0] : 24'h0));
    end
    update_seen[count - 1] = 1'b1;
    seen_theta[count - 1] = theta;
    seen_offset[count - 1] = offset;
  endfunction

  function automatic int first_unseen();
    for (int i = 0; i < telemetry_lines + loop_bound_offset; i++) begin
      if (!update_seen[i]) begin
        return i + 1;
      end
    end
    return 0;
  endfunction

  // A snapshot takes several updates, so the segment is started until every update has been seen. Each start aims
  // its first snapshot at the first update not yet seen, corrected by how far the last start's first one missed.
  task automatic sample_updates(input string what, input bit with_offset, output bit complete);
    int target;
    int first_count;
    int count;
    int starts;
    longint lead;
    logic [31:0] theta;
    logic [23:0] offset;
    complete = 1'b0;
    if (telemetry_lines == 0) begin
      fail($sformatf("%s: meta.hex gives no telemetry, so the updates cannot be judged", what));
      return;
    end
    for (int i = 0; i < telemetry_lines + loop_bound_offset; i++) begin
      update_seen[i] = 1'b0;
    end
    lead = 8;
    starts = 0;
    target = 1;
    while (target != 0 && starts < SAMPLING_STARTS) begin
      start_segment(1'b0, QUIET);
      wait_edge(update_edge(target) - lead);
      first_count = -1;
      while (cycle < update_edge(telemetry_lines + 1)) begin
        take_snapshot(with_offset, theta, offset, count);
        if (first_count < 0) begin
          first_count = count;
        end
        if (count >= 1 && count <= telemetry_lines) begin
          note_snapshot(what, count, theta, with_offset, offset);
        end
      end
      finish_segment(what);
      check_drop(1'b0, what);
      clear_run(what);
      lead += longint'(UPDATE_EDGES * (first_count - target));
      starts++;
      target = first_unseen();
    end
    complete = target == 0;
    if (!complete) begin
      fail($sformatf("%s: update %0d of %0d not seen in a snapshot after %0d starts", what, target, telemetry_lines, starts));
    end else begin
      $display("%s: every update from 1 to %0d seen in %0d starts", what, telemetry_lines, starts);
    end
  endtask

  // The segment ends with the words of its last update, after which the state holds.
  task automatic run_observation_segment(input string segment, input string what, output logic [23:0] phase);
    logic [31:0] theta;
    logic [31:0] data;
    logic [79:0] model;
    prepare_changed(segment);
    phase = 24'h0;
    if (telemetry_lines == 0) begin
      fail($sformatf("%s: meta.hex gives no telemetry, so the carrier phase cannot be judged", what));
    end
    start_segment(1'b0, QUIET);
    finish_segment(what);
    wait_edge(update_edge(telemetry_lines + 1));
    read_register(TELEMETRY_THETA, theta);
    read_register(TELEMETRY_PHASE, data);
    phase = data[23:0];
    read_register(TELEMETRY_COUNT, data);
    if (telemetry_lines != 0) begin
      model = telemetry_memory[telemetry_lines - 1];
      if (int'(data[15:0]) < telemetry_lines) begin
        fail($sformatf("%s: snapshot after update %0d, before the last of the segment's %0d", what, data[15:0], telemetry_lines));
      end
      if (theta !== model[79:48] || phase !== model[47:24]) begin
        fail($sformatf("%s: after update %0d theta reads %h and TELEMETRY_PHASE %h, the model gives %h and %h", what,
                       telemetry_lines, theta, phase, model[79:48], model[47:24]));
      end
    end
    check_drop(1'b0, what);
    clear_run(what);
  endtask

  // x observes its imaginary component, y its real one
  task automatic judge_observation(input logic [23:0] phases [0:OBSERVATION_SEGMENTS-1]);
    string names [0:3];
    bit observed [0:3];
    names[0] = "X real";
    names[1] = "X imaginary";
    names[2] = "Y real";
    names[3] = "Y imaginary";
    observed[0] = 1'b0;
    observed[1] = 1'b1;
    observed[2] = 1'b1;
    observed[3] = 1'b0;
    for (int pair = 0; pair < 4 + loop_bound_offset; pair++) begin
      bit equal;
      string rule;
      equal = phases[2 * pair] === phases[2 * pair + 1];
      rule = observed[pair] ? "differ" : "be equal";
      $display("%s observation: %s moved, TELEMETRY_PHASE after update 10 %h and %h", test, names[pair], phases[2 * pair],
               phases[2 * pair + 1]);
      if (equal == observed[pair]) begin
        fail($sformatf("%s observation: with the %s component moved the carrier phase after update 10 is %h and %h, which must %s",
                       test, names[pair], phases[2 * pair], phases[2 * pair + 1], rule));
      end
    end
  endtask

  // offset time constant
  task automatic run_offset_segment(input string segment, input string what);
    int turn;
    real reached;
    int first;
    bit complete;
    prepare_changed(segment);
    turn = int'(meta_memory[8]);
    if (turn == 0) begin
      fail($sformatf("%s: meta.hex gives no X to Y turn", what));
      return;
    end
    sample_updates(what, 1'b1, complete);
    if (!complete) begin
      return;
    end
    first = 0;
    reached = 0.0;
    for (int count = 1; count <= telemetry_lines + loop_bound_offset && first == 0; count++) begin
      if (update_seen[count - 1]) begin
        reached = real'(signed_offset(seen_offset[count - 1])) / real'(turn);
        if (reached >= 1.0 - $exp(-1.0)) begin
          first = count;
        end
      end
    end
    if (first == 0) begin
      fail($sformatf("%s: TELEMETRY_OFFSET has gone %0.3f of the way to a turn of %0.4f by update %0d, short of 1 - 1/e",
                     what, reached, real'(turn) / 16777216.0, telemetry_lines));
    end else begin
      $display("%s: TELEMETRY_OFFSET reaches 1 - 1/e of a turn of %0.4f at update %0d", what, real'(turn) / 16777216.0, first);
      if (first < OFFSET_FIRST_UPDATE || first > OFFSET_LAST_UPDATE) begin
        fail($sformatf("%s: TELEMETRY_OFFSET reaches 1 - 1/e of the turn at update %0d, outside %0d to %0d", what, first,
                       OFFSET_FIRST_UPDATE, OFFSET_LAST_UPDATE));
      end
    end
  endtask

  // first update of theta's settled run
  function automatic int settled_update();
    real mean;
    real theta;
    int last_outside;
    mean = 0.0;
    for (int count = telemetry_lines / 2 + 1; count <= telemetry_lines + loop_bound_offset; count++) begin
      mean += real'($signed(seen_theta[count - 1])) / 16777216.0;
    end
    mean /= real'(telemetry_lines - telemetry_lines / 2);
    last_outside = 0;
    for (int count = 1; count <= telemetry_lines + loop_bound_offset; count++) begin
      theta = real'($signed(seen_theta[count - 1])) / 16777216.0;
      if (theta - mean > SETTLED_BAND_SAMPLES || mean - theta > SETTLED_BAND_SAMPLES) begin
        last_outside = count;
      end
    end
    return last_outside + 1;
  endfunction

  // timing acquisition from ten starts
  task automatic test_timing_starts(input int first_segment);
    int settled [0:TIMING_STARTS-1];
    int swap;
    real median;
    bit complete;
    sampling_pclk(1'b1);
    for (int start = 0; start < TIMING_STARTS + loop_bound_offset; start++) begin
      string what;
      what = $sformatf("%s segment %0d", test, first_segment + start);
      prepare_changed($sformatf("%s/seg%0d", folder, first_segment + start));
      sample_updates(what, 1'b0, complete);

      // a start not seen at every update never settles
      settled[start] = complete ? settled_update() : TELEMETRY_DEPTH + 1;
      if (complete) begin
        $display("%s: theta within %0.2f samples of its settled value from update %0d", what, SETTLED_BAND_SAMPLES,
                 settled[start]);
      end
    end
    sampling_pclk(1'b0);

    for (int i = 1; i < TIMING_STARTS + loop_bound_offset; i++) begin
      for (int j = i; j > 0 && settled[j - 1] > settled[j]; j--) begin
        swap = settled[j];
        settled[j] = settled[j - 1];
        settled[j - 1] = swap;
      end
    end
    median = real'(settled[TIMING_STARTS / 2 - 1] + settled[TIMING_STARTS / 2]) / 2.0;
    $display("%s timing starts: settled from update %0d to %0d, median %0.1f", test, settled[0], settled[TIMING_STARTS - 1],
             median);
    if (median > SETTLED_MEDIAN_UPDATES) begin
      fail($sformatf("%s timing starts: theta settles from update %0.1f in the median of %0d starts, later than %0.0f", test,
                     median, TIMING_STARTS, SETTLED_MEDIAN_UPDATES));
    end
  endtask

  task automatic test_xy_offset();
    logic [23:0] phases [0:OBSERVATION_SEGMENTS-1];
    run_segment({folder, "/seg0"}, 1'b0, "xy_offset segment 0");
    for (int i = 0; i < OBSERVATION_SEGMENTS + loop_bound_offset; i++) begin
      run_observation_segment($sformatf("%s/seg%0d", folder, 1 + i), $sformatf("%s segment %0d", test, 1 + i), phases[i]);
    end
    judge_observation(phases);
    sampling_pclk(1'b1);
    for (int i = 0; i < OFFSET_SEGMENTS + loop_bound_offset; i++) begin
      run_offset_segment($sformatf("%s/seg%0d", folder, 1 + OBSERVATION_SEGMENTS + i),
                         $sformatf("%s segment %0d", test, 1 + OBSERVATION_SEGMENTS + i));
    end
    sampling_pclk(1'b0);
  endtask

  task automatic test_resets();
    longint earliest [0:1];
    longint latest [0:1];
    longint latency;
    longint spread;
    longint first_edge;
    int phase;
    earliest[0] = 64'h7fffffffffffffff;
    earliest[1] = 64'h7fffffffffffffff;
    latest[0] = -1;
    latest[1] = -1;
    prepare(folder);
    filler_state = UNKNOWN;
    drive_mode = FILLER;
    for (int release_number = 0; release_number < 20 + loop_bound_offset; release_number++) begin
      // reset at a random cycle with words at the input, held over four pclk periods, released at a random point
      wait_cycles(int'(random_below(40)));
      truncated = 1'b1;
      cut_state = UNKNOWN;
      cut_edge = cycle + 1;
      assert_core_reset();
      wait_cycles(6);
      cut_state = NONE;
      wait_cycles(40 + int'(random_below(40)));
      @(negedge clk_core);
      #(realtime'(random_below(800)) * core_low / 1000.0);
      rst_n = 1'b1;
      wait (release_seen);
      calibrated = 1'b0;
      reset_values();
      wait_edge(release_edge + 2);
      repeat (4) @(posedge pclk);
      control_value = 32'h0;
      apply_settings();

      start_segment(1'b0, FILLER);
      first_edge = first_word_edge();
      wait_edge(stimulus_start + longint'(stimulus_lines) + 14);
      if (watch_first) begin
        fail($sformatf("release %0d: no symbol", release_number));
      end else begin
        latency = first_output_edge - first_edge;
        phase = divider(first_edge) % 2;
        if (latency < earliest[phase]) earliest[phase] = latency;
        if (latency > latest[phase]) latest[phase] = latency;
        $display("release %0d at edge %0d: latency %0d cycles from the word at d = %0d", release_number, release_edge, latency,
                 divider(first_edge));
      end
      if (stimulus_symbols != expect_lines) begin
        fail($sformatf("release %0d: %0d symbols received, %0d expected", release_number, stimulus_symbols, expect_lines));
      end
      comparing = 1'b0;
    end
    spread = 0;
    for (int p = 0; p < 2 + loop_bound_offset; p++) begin
      if (latest[p] >= 0 && latest[p] - earliest[p] > spread) begin
        spread = latest[p] - earliest[p];
      end
    end
    $display("FIGURE latency_spread_cycles %0d", spread);
  endtask

  task automatic test_run_restart();
    logic [31:0] data;
    int address;
    prepare({folder, "/seg0"});
    start_segment(1'b0, FILLER);
    finish_segment("run_restart segment 0");
    clear_run("run_restart");
    address = int'(random_below(64));
    read_register(COEFFICIENT + 12'(4 * address), data);
    if (data !== 32'(coefficient_memory[address])) begin
      fail($sformatf("coefficient %0d reads %h after RUN cleared, expected %h", address, data, coefficient_memory[address]));
    end
    prepare({folder, "/seg1"});
    start_segment(1'b0, QUIET);
    finish_segment("run_restart segment 1");

    // RUN cleared and set again at once while running: the start waits for IDLE, and the same segment runs from it
    restart_during_drain(1'b1);
    drive_mode = QUIET;
    wait_cycles(16);
    restart_during_drain(1'b0);
    finish_segment("run_restart segment 1 after a restart during the drain");
    check_drop(1'b0, "run_restart");
  endtask

  // RUN = 0 and RUN = 1 written back to back while the datapath runs with no input; calibrating measures the first
  // accepted edge with random words, otherwise the segment loaded last is played from it. At 10 ns the acknowledge of
  // the clear returns after the 32-cycle drain, so pclk runs at 4 ns here to land the second write inside the drain.
  longint drain_offset;

  task automatic restart_during_drain(input bit calibrating);
    longint reference;
    longint clear_setup_end;
    longint start_edge;
    drive_mode = QUIET;
    comparing = 1'b0;
    cut_edge = 64'h7fffffffffffffff;
    pclk_half = 2.0;
    rephase_pclk(reference);
    write_register(CONTROL, control_value & ~32'h1);
    clear_setup_end = apb_setup_end_cycle;
    if (calibrating) begin
      filler_state = UNKNOWN;
      drive_mode = FILLER;
      watch_first = 1'b1;
      write_register(CONTROL, control_value | 32'h1);
      for (int waited = 0; waited < 400 && watch_first; waited++) begin
        @(posedge clk_core);
      end
      if (watch_first) begin
        watch_first = 1'b0;
        fail("no symbol within 400 cycles of RUN set during the drain");
        finish_bench();
      end
      start_edge = first_output_edge - 10;
      if (divider(start_edge) != 0 || first_output_valid[1:0] != 2'b00 || first_output_valid[2] !== 1'b1) begin
        fail($sformatf("restart during the drain: first symbols at edge %0d in slots %b, expected slot 2", first_output_edge,
                       first_output_valid));
      end
      // run falls one edge after the clear reaches clk_core (5 or 6 edges after its setup phase), IDLE 32 edges later,
      // and run rises at the next edge with d = 3 after that
      if (start_edge - clear_setup_end < 40 || start_edge - clear_setup_end > 44) begin
        fail($sformatf("restart during the drain: first accepted edge %0d edges after the setup phase of the clear, expected 40 to 44",
                       start_edge - clear_setup_end));
      end
      drain_offset = start_edge - reference;
      $display("restart during the drain: first accepted word %0d edges after the pclk restart point", drain_offset);
      pclk_half = 5.0;
    end else begin
      symbol_index = 0;
      stimulus_symbols = 0;
      departed = 1'b0;
      truncated = 1'b0;
      openloop_on = 1'b0;
      tail_mode = QUIET;
      filler_state = NONE;
      stimulus_start = reference + drain_offset;
      drive_mode = STIMULUS;
      comparing = 1'b1;
      watch_first = 1'b1;
      write_register(CONTROL, control_value | 32'h1);
      pclk_half = 5.0;
    end
  endtask

  task automatic test_single(input bit drop_expected);
    prepare(folder);
    start_segment(1'b0, QUIET);
    finish_segment(test);
    check_drop(drop_expected, test);
    if (drop_expected) begin
      logic [31:0] data;
      bit error;
      clear_run(test);
      expect_register(STATUS, 32'h3, "STATUS after the stop");
      apb_access(1'b1, STATUS, 32'h2, 4'b1110, data, error);
      expect_register(STATUS, 32'h3, "STATUS after writing 1 to DROP without byte 0");
      write_register(STATUS, 32'hffff_fffd);
      expect_register(STATUS, 32'h3, "STATUS after writing 0 to DROP");
      write_register(STATUS, 32'h2);
      expect_register(STATUS, 32'h1, "STATUS after writing 1 to DROP");
    end
  endtask

  // an access whose setup phase falls in the first pclk cycle after a reset release at the current time
  task automatic first_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    apb_transfer(write, address, data, 4'hf, 1'b1, read_data, error);
  endtask

  // a transfer refused because of the core reset completes in its first access cycle
  task automatic expect_reset_refusal(input bit write, input logic [11:0] address, input bit now, input string what);
    logic [31:0] data;
    bit error;
    apb_transfer(write, address, 32'h55, 4'hf, now, data, error);
    if (!error) begin
      fail($sformatf("%s: %s of %h completed without apb_pslverr", what, write ? "write" : "read", address));
    end
    if (apb_wait_states != 0) begin
      fail($sformatf("%s: refused %s of %h took %0d wait states, expected none", what, write ? "write" : "read", address,
                     apb_wait_states));
    end
  endtask

  // presetn pulse of three pclk cycles, released between pclk edges; the master drops its transfer with it
  task automatic pulse_presetn(input int periods);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    repeat (periods) @(posedge pclk);
    #(3.0 * apb_skew);
    presetn = 1'b1;
  endtask

  // setup phase of a transfer, then n pclk edges of its access phase unless it completes first
  logic [31:0] transfer_data;
  bit transfer_error;

  task automatic begin_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input int edges,
                                output bit completed);
    @(posedge pclk);
    #(apb_skew);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hf;
    @(posedge pclk);
    #(apb_skew);
    apb_penable = 1'b1;
    completed = 1'b0;
    transfer_data = 32'h0;
    transfer_error = 1'b0;
    for (int i = 0; i < edges && !completed; i++) begin
      @(negedge pclk);
      completed = apb_pready;
      transfer_data = apb_prdata;
      transfer_error = apb_pslverr;
      @(posedge pclk);
    end
    if (completed) begin
      #(apb_skew);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end else begin
      #(2.0 * apb_skew);
    end
  endtask

  task automatic test_reset_alone();
    bit completed;
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    int address;
    longint first;
    longint last;
    prepare({folder, "/seg0"});
    start_segment(1'b0, FILLER);

    // snapshot under traffic, so that the core reset has one to clear
    wait_edge(stimulus_start + 120);
    first = cycle;
    read_register(TELEMETRY_THETA, data);
    last = cycle;
    read_register(TELEMETRY_COUNT, count);
    if (!count_in_window(count, stimulus_start, first, last)) begin
      fail($sformatf("TELEMETRY_COUNT is %0d for a snapshot taken between edges %0d and %0d after the first accepted word",
                     count, first - stimulus_start, last - stimulus_start));
    end

    // presetn alone during the access phase of a read, with traffic running
    begin_transfer(1'b0, STEP, 32'h0, 1, completed);
    if (completed) begin
      fail("read of STEP completed before presetn could abandon it");
    end
    pulse_presetn(3);

    // a write presented in the first pclk cycle after the release gets wait states and is performed; P registers act only
    // at a start, so the write leaves the traffic alone
    new_value = register_value[12] ^ 32'h0000_0100;
    first_access(1'b1, TIMING_P0, new_value, data, error);
    if (error) begin
      fail("write of TIMING_P0 in the first pclk cycle after presetn answered with apb_pslverr");
    end
    note_write(TIMING_P0, new_value, 4'hf);
    check_settings("after presetn during a read");
    expect_register(CONTROL, control_value | 32'h1, "CONTROL after presetn during a read");

    // presetn alone during the access phase of a write: performed completely or not at all
    old_value = register_value[13];
    new_value = old_value ^ 32'h5a5a_0000;
    begin_transfer(1'b1, TIMING_P1, new_value, 1, completed);
    if (completed) begin
      fail("write of TIMING_P1 completed before presetn could abandon it");
    end
    pulse_presetn(3);
    first_access(1'b0, TIMING_P1, 32'h0, data, error);
    if (error) begin
      fail("read of TIMING_P1 in the first pclk cycle after presetn answered with apb_pslverr");
    end else if (data !== old_value && data !== new_value) begin
      fail($sformatf("TIMING_P1 reads %h after presetn abandoned a write of %h over %h", data, new_value, old_value));
    end else begin
      register_value[13] = data;
    end

    // presetn at every point of an access phase, held one or two pclk periods: a transfer presented in the first pclk
    // cycle after the release returns its own register, and the abandoned write is all or nothing
    for (int edges = 0; edges < 5 + loop_bound_offset; edges++) begin
      for (int periods = 1; periods <= 2; periods++) begin
        begin_transfer(1'b0, STEP, 32'h0, edges, completed);
        if (!completed) begin
          pulse_presetn(periods);
        end
        first_access(1'b0, SLICER_SCALE, 32'h0, data, error);
        if (error || data !== register_value[3]) begin
          fail($sformatf("read of SLICER_SCALE after presetn abandoned a read of STEP %0d edges into its access phase, presetn low %0d pclk periods: %h, pslverr %b, expected %h",
                         edges, periods, data, error, register_value[3]));
        end
        old_value = register_value[13];
        new_value = old_value ^ 32'(edges * 2 + periods) << 20;
        begin_transfer(1'b1, TIMING_P1, new_value, edges, completed);
        if (!completed) begin
          pulse_presetn(periods);
        end
        first_access(1'b0, TIMING_P0, 32'h0, data, error);
        if (error || data !== register_value[12]) begin
          fail($sformatf("read of TIMING_P0 after presetn abandoned a write of TIMING_P1 %0d edges into its access phase, presetn low %0d pclk periods: %h, pslverr %b, expected %h",
                         edges, periods, data, error, register_value[12]));
        end
        read_register(TIMING_P1, data);
        if (data !== old_value && data !== new_value) begin
          fail($sformatf("TIMING_P1 reads %h after presetn abandoned a write of %h over %h", data, new_value, old_value));
        end else if (completed && data !== new_value) begin
          fail($sformatf("TIMING_P1 reads %h after a completed write of %h", data, new_value));
        end
        register_value[13] = data;
      end
    end

    // presetn alone before the end of the setup phase: the transfer is never taken
    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = TIMING_P1;
    apb_pwdata = register_value[13] ^ 32'h10;
    apb_pstrb = 4'hf;
    #(2.0);
    pulse_presetn(3);
    repeat (2) @(posedge pclk);
    apb_edge_time = -1.0;
    check_settings("after presetn in the setup phase of a write");
    expect_register(TELEMETRY_COUNT, count, "TELEMETRY_COUNT after presetn alone");

    // rst_n alone in mid-traffic, held for more than four pclk periods
    wait_edge(stimulus_start + (3 * longint'(stimulus_lines)) / 4);
    truncated = 1'b1;
    cut_state = UNKNOWN;
    cut_edge = cycle + 1;
    assert_core_reset();
    wait_cycles(6);
    cut_state = NONE;
    repeat (3) @(posedge pclk);
    apb_edge_time = -1.0;
    expect_reset_refusal(1'b1, SLICER_SCALE, 1'b0, "during the core reset");
    expect_reset_refusal(1'b0, STEP, 1'b0, "during the core reset");
    expect_reset_refusal(1'b1, COEFFICIENT + 12'h10, 1'b0, "during the core reset");
    @(posedge pclk);
    @(negedge clk_core);
    #(0.1);
    rst_n = 1'b1;
    expect_reset_refusal(1'b1, SLICER_SCALE, 1'b1, "first pclk cycle after rst_n");
    wait (release_seen);
    calibrated = 1'b0;
    reset_values();
    control_value = 32'h0;
    wait_edge(release_edge + 4);
    repeat (4) @(posedge pclk);

    expect_register(TELEMETRY_COUNT, 32'h0, "TELEMETRY_COUNT after rst_n alone, no new snapshot");
    expect_register(TELEMETRY_DRIFT, 32'h0, "TELEMETRY_DRIFT after rst_n alone, no new snapshot");
    expect_register(CONTROL, 32'h0, "CONTROL after rst_n alone");
    expect_register(STATUS, 32'h1, "STATUS after rst_n alone");
    check_settings("after rst_n alone");
    address = int'(random_below(64));
    expect_register(COEFFICIENT + 12'(4 * address), 32'(coefficient_memory[address]), "coefficient word after rst_n alone");
    expect_register(COEFFICIENT + 12'h10, 32'(coefficient_memory[4]), "coefficient 4 after a write refused in the core reset");
    address = int'(random_below(256));
    expect_register(TRIG + 12'(4 * address), trig_memory[address], "trig word after rst_n alone");
    wait_edge(stimulus_start + longint'(stimulus_lines) + 14);
    comparing = 1'b0;

    // the next segment runs on the memory contents kept through the core reset
    run_segment({folder, "/seg1"}, 1'b0, "reset_alone segment 1");

    // abandoned and reset transfers at faster pclk, datapath idle
    // At 100 MHz the clk_core side of the handshake settles within one pclk cycle, so only the faster rates can show a
    // transfer answered by the acknowledge of an abandoned one.
    abandon_sweep(5.0, 1);
    abandon_sweep(1.3, 2);
    abandon_sweep(0.75, 3);
    abandon_sweep(0.62, 4);
    core_reset_sweep(5.0);
    core_reset_sweep(0.62);
    set_pclk(5.0);
    check_settings("after the presetn sweep");
  endtask

  // pclk at another rate; the master's drive delay and time-out follow it
  task automatic set_pclk(input realtime half);
    @(posedge pclk);
    pclk_half = half;
    apb_skew = half < 2.5 ? 0.4 * half : 1.0;
    apb_timeout = half < 5.0 ? int'(64.0 * 5.0 / half) : APB_TIMEOUT;
    repeat (4) @(posedge pclk);
    apb_edge_time = -1.0;
  endtask

  // a transfer that presetn abandons in its setup phase (edges < 0) or after n edges of its access phase, unless it
  // completes first; presetn is pulsed in either case
  task automatic abandon_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input int edges,
                                  input int periods, output bit completed);
    completed = 1'b0;
    if (edges < 0) begin
      @(posedge pclk);
      #(apb_skew);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      apb_pstrb = 4'hf;
      #(apb_skew);
    end else begin
      begin_transfer(write, address, data, edges, completed);
      if (completed && transfer_error) begin
        fail($sformatf("%s of %h answered with apb_pslverr", write ? "write" : "read", address));
      end
    end
    pulse_presetn(periods);
  endtask

  task automatic expect_first_access(input bit write, input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit error;
    first_access(write, address, value, data, error);
    if (error) begin
      fail($sformatf("%s: %s of %h in the first pclk cycle after presetn answered with apb_pslverr", what,
                     write ? "write" : "read", address));
    end else if (!write && data !== value) begin
      fail($sformatf("%s: read of %h in the first pclk cycle after presetn returned %h, expected %h", what, address, data, value));
    end
    if (write) begin
      note_write(address, value, 4'hf);
    end
  endtask

  // presetn placed at every pclk edge of a transfer, at one pclk rate, with transfers back to back after the release;
  // the value a read returns differs from the abandoned access's, and a write performed twice or lost shows in the read
  // that follows it
  task automatic abandon_sweep(input realtime half, input int tag);
    bit completed;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    string what;
    set_pclk(half);
    for (int edges = -1; edges < 8 + loop_bound_offset; edges++) begin
      for (int periods = 1; periods <= 2; periods++) begin
        what = $sformatf("pclk %0.2f ns, presetn %0d edges into the access phase for %0d pclk periods", 2.0 * half, edges, periods);
        if (edges < 0) begin
          what = $sformatf("pclk %0.2f ns, presetn in the setup phase for %0d pclk periods", 2.0 * half, periods);
        end

        // abandoned read, then reads of other registers
        abandon_transfer(1'b0, TIMING_P1, 32'h0, edges, periods, completed);
        if (completed && transfer_data !== register_value[13]) begin
          fail($sformatf("%s: read of TIMING_P1 returned %h, expected %h", what, transfer_data, register_value[13]));
        end
        expect_first_access(1'b0, TIMING_P0, register_value[12], what);
        expect_register(CARRIER_R, register_value[16], what);

        // abandoned write, then a write of the same register
        old_value = register_value[12];
        new_value = {8'(tag), 8'(edges + 1), 8'(periods), 8'h11};
        abandon_transfer(1'b1, TIMING_P0, new_value, edges, periods, completed);
        expect_first_access(1'b1, TIMING_P0, new_value ^ 32'h0000_00ff, what);
        expect_register(TIMING_P0, new_value ^ 32'h0000_00ff, {what, ", write after an abandoned write"});
        expect_register(TIMING_P1, register_value[13], what);

        // abandoned write, then a read of the same register, which holds one value from then on
        old_value = register_value[13];
        new_value = {8'(tag), 8'(edges + 1), 8'(periods), 8'h22};
        abandon_transfer(1'b1, TIMING_P1, new_value, edges, periods, completed);
        first_access(1'b0, TIMING_P1, 32'h0, data, error);
        if (error || (data !== new_value && (completed || data !== old_value))) begin
          fail($sformatf("%s: TIMING_P1 reads %h, pslverr %b, after an abandoned write of %h over %h%s", what, data,
                         error, new_value, old_value, completed ? " that completed" : ""));
        end
        register_value[13] = data;
        expect_register(CARRIER_R, register_value[16], what);
        wait_cycles(12);
        expect_register(TIMING_P1, register_value[13], {what, ", read again"});

        // abandoned read, then a write of another register
        abandon_transfer(1'b0, TIMING_P0, 32'h0, edges, periods, completed);
        new_value = {8'(tag), 8'(edges + 1), 8'(periods), 8'h33};
        expect_first_access(1'b1, CARRIER_R, new_value, what);
        expect_register(CARRIER_R, new_value, {what, ", write after an abandoned read"});
        expect_register(TIMING_P0, register_value[12], what);
      end
    end
  endtask

  // the rest of a transfer that begin_transfer left in its access phase
  task automatic complete_transfer(output logic [31:0] data, output bit error);
    bit ready;
    int waited;
    ready = 1'b0;
    waited = 0;
    while (!ready) begin
      @(negedge pclk);
      ready = apb_pready;
      data = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      waited++;
      if (!ready && waited > apb_timeout) begin
        fail($sformatf("transfer to %h: no apb_pready in %0d pclk cycles", apb_paddr, apb_timeout));
        finish_bench();
      end
    end
    #(apb_skew);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_edge_time = $realtime;
  endtask

  // rst_n asserted at each pclk edge of a write's access phase, with transfers back to back through the reset and its
  // release: the write in flight is undone, refused transfers have no effect, and the first accepted one is performed
  task automatic core_reset_sweep(input realtime half);
    bit completed;
    logic [31:0] data;
    bit error;
    int accepted;
    logic [11:0] address;
    logic [31:0] value;
    string what;
    set_pclk(half);
    for (int edges = 0; edges < 5 + loop_bound_offset; edges++) begin
      what = $sformatf("pclk %0.2f ns, rst_n %0d edges into the access phase of a write", 2.0 * half, edges);
      begin_transfer(1'b1, CARRIER_R, 32'h7e00_0000 | 32'(edges), edges, completed);
      assert_core_reset();
      if (!completed) begin
        complete_transfer(data, error);
      end
      repeat (int'(20.0 / half)) @(posedge pclk);
      apb_edge_time = -1.0;
      expect_reset_refusal(1'b1, TIMING_P0, 1'b0, what);
      expect_reset_refusal(1'b0, TIMING_P1, 1'b1, what);
      repeat (int'(40.0 / half)) @(posedge pclk);
      release_core_reset();
      calibrated = 1'b0;
      reset_values();
      control_value = 32'h0;

      // writes alternate between TIMING_P0 and TIMING_P1 until one is accepted
      accepted = -1;
      for (int attempt = 0; attempt < 400 && accepted < 0; attempt++) begin
        address = attempt[0] ? TIMING_P1 : TIMING_P0;
        value = {8'h6d, 8'(edges), 16'(attempt)};
        apb_access(1'b1, address, value, 4'hf, data, error);
        if (!error) begin
          accepted = attempt;
          note_write(address, value, 4'hf);
        end
      end
      if (accepted < 0) begin
        fail($sformatf("%s: no write accepted after the release", what));
      end
      expect_register(TIMING_P0, register_value[12], {what, ", first accepted write"});
      expect_register(TIMING_P1, register_value[13], {what, ", first accepted write"});
      expect_register(CARRIER_R, register_value[16], {what, ", write in flight at the reset"});
      wait_cycles(12);
      check_settings(what);
    end
  endtask

  // telemetry update count after a snapshot taken between edges first and last
  function automatic bit count_in_window(logic [31:0] count, longint start, longint first, longint last);
    longint low;
    longint high;
    low = (first - start - 20) / 4 + 1;
    high = (last - start - 20) / 4 + 1;
    return longint'(count) >= low && longint'(count) <= high;
  endfunction

  task automatic check_copies(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int copy = 0; copy < 4 + loop_bound_offset; copy++) begin
      write_register(CONTROL, 32'(copy) << 2);
      read_register(address, data);
      if (data !== value) begin
        fail($sformatf("%s: address %h reads %h from copy %0d, expected %h", what, address, data, copy, value));
      end
    end
    write_register(CONTROL, control_value);
  endtask

  // Every tap at 63 and full-scale samples drive each interpolator output past both limits of sat10, and trig words of
  // cosine 0.25 and sine 0 keep the clipped values apart from the unclipped ones at the output, whatever the phases.
  // X lanes carry I = -128 and Q = 127, Y lanes I = 127 and Q = -128, so every symbol is X (-64, 64) and Y (64, -64).
  task automatic test_saturation();
    for (int i = 0; i < 64 + loop_bound_offset; i++) begin
      write_register(COEFFICIENT + 12'(4 * i), 32'h07ef_dfbf);
    end
    for (int i = 0; i < 256 + loop_bound_offset; i++) begin
      write_register(TRIG + 12'(4 * i), 32'h0000_1000);
    end
    memories_written = 1'b0;
    stimulus_lines = 400;
    for (int i = 0; i < 400 + loop_bound_offset; i++) begin
      stimulus_memory[i] = {1'b1, {4{16'h807f}}, {4{16'h7f80}}};
    end
    expect_lines = 0;
    openloop_lines = 0;
    constant_symbol = 32'hc040_40c0;
    constant_symbols = 0;
    constant_on = 1'b1;
    start_segment(1'b0, QUIET);
    wait_edge(stimulus_start + longint'(stimulus_lines) + 14);
    constant_on = 1'b0;
    comparing = 1'b0;
    if (constant_symbols < stimulus_lines) begin
      fail($sformatf("saturation: %0d symbols from %0d words at full scale", constant_symbols, stimulus_lines - 1));
    end
    clear_run("saturation");
  endtask

  task automatic test_apb_map();
    logic [31:0] data;
    bit error;
    logic [11:0] unmapped [0:13];
    logic [31:0] patterns [0:3];
    longint first;
    longint last;
    longint reference;
    logic [31:0] count;

    // reset values
    for (int i = 0; i < REGISTERS + loop_bound_offset; i++) begin
      expect_register(register_address[i], register_reset[i], {register_name[i], " reset value"});
    end
    expect_register(TELEMETRY_THETA, 32'h0, "TELEMETRY_THETA after reset");
    expect_register(TELEMETRY_DRIFT, 32'h0, "TELEMETRY_DRIFT after reset");
    expect_register(TELEMETRY_PHASE, 32'h0, "TELEMETRY_PHASE after reset");
    expect_register(TELEMETRY_FREQUENCY, 32'h0, "TELEMETRY_FREQUENCY after reset");
    expect_register(TELEMETRY_OFFSET, 32'h0, "TELEMETRY_OFFSET after reset");
    expect_register(TELEMETRY_COUNT, 32'h0, "TELEMETRY_COUNT after reset");

    // read and write of every setting
    patterns[0] = 32'hffff_ffff;
    patterns[1] = 32'h0;
    patterns[2] = 32'h5a5a_5a5a;
    patterns[3] = 32'ha5a5_a5a5;
    for (int i = 2; i < REGISTERS + loop_bound_offset; i++) begin
      for (int p = 0; p < 4 + loop_bound_offset; p++) begin
        write_register(register_address[i], patterns[p]);
        expect_register(register_address[i], patterns[p] & register_mask[i], {register_name[i], " read after write"});
      end
      write_register(register_address[i], register_reset[i]);
    end
    write_register(CONTROL, 32'hffff_fffe);
    expect_register(CONTROL, 32'hc, "CONTROL after writing all bits but RUN");
    write_register(CONTROL, 32'h4);
    expect_register(CONTROL, 32'h4, "CONTROL.READ_COPY = 1");
    write_register(CONTROL, 32'h0);
    expect_register(CONTROL, 32'h0, "CONTROL cleared");
    write_register(STATUS, 32'hffff_ffff);
    expect_register(STATUS, 32'h1, "STATUS after writing all ones");

    // byte strobes
    for (int lane = 0; lane < 4 + loop_bound_offset; lane++) begin
      apb_access(1'b1, STEP, 32'hffff_ffff, 4'(1 << lane), data, error);
      if (error) begin
        fail($sformatf("write of STEP with pstrb %b answered with apb_pslverr", 4'(1 << lane)));
      end
      note_write(STEP, 32'hffff_ffff, 4'(1 << lane));
      expect_register(STEP, register_value[2], $sformatf("STEP after a write with pstrb %b", 4'(1 << lane)));
      write_register(STEP, register_reset[2]);
    end
    apb_access(1'b1, TIMING_R, 32'h0, 4'b1010, data, error);
    note_write(TIMING_R, 32'h0, 4'b1010);
    expect_register(TIMING_R, register_value[11], "TIMING_R after a write with pstrb 1010");
    apb_access(1'b1, TIMING_R, 32'h1234_5678, 4'b0000, data, error);
    expect_register(TIMING_R, register_value[11], "TIMING_R after a write with pstrb 0000");
    write_register(TIMING_R, register_reset[11]);
    apb_access(1'b1, CONTROL, 32'hffff_fffe, 4'b1110, data, error);
    expect_register(CONTROL, 32'h0, "CONTROL after a write without byte 0");

    // unmapped addresses
    unmapped[0] = 12'h04c;
    unmapped[1] = 12'h050;
    unmapped[2] = 12'h07c;
    unmapped[3] = 12'h098;
    unmapped[4] = 12'h0fc;
    unmapped[5] = 12'h100;
    unmapped[6] = 12'h200;
    unmapped[7] = 12'h3fc;
    unmapped[8] = 12'h500;
    unmapped[9] = 12'h600;
    unmapped[10] = 12'h7fc;
    unmapped[11] = 12'hc00;
    unmapped[12] = 12'he00;
    unmapped[13] = 12'hffc;
    for (int i = 0; i < 14 + loop_bound_offset; i++) begin
      apb_access(1'b0, unmapped[i], 32'h0, 4'h0, data, error);
      if (!error) begin
        fail($sformatf("read of unmapped address %h without apb_pslverr", unmapped[i]));
      end
      apb_access(1'b1, unmapped[i], 32'hffff_ffff, 4'hf, data, error);
      if (!error) begin
        fail($sformatf("write to unmapped address %h without apb_pslverr", unmapped[i]));
      end
    end
    check_settings("after accesses to unmapped addresses");
    expect_register(CONTROL, 32'h0, "CONTROL after accesses to unmapped addresses");
    expect_register(STATUS, 32'h1, "STATUS after accesses to unmapped addresses");

    // address bits [1:0] ignored
    expect_register(STEP + 12'h3, register_value[2], "STEP read at its address + 3");
    apb_access(1'b1, SLICER_SCALE + 12'h2, 32'h0000_0077, 4'hf, data, error);
    if (error) begin
      fail("write of SLICER_SCALE at its address + 2 answered with apb_pslverr");
    end
    note_write(SLICER_SCALE, 32'h0000_0077, 4'hf);
    expect_register(SLICER_SCALE, 32'h77, "SLICER_SCALE after a write at its address + 2");
    write_register(SLICER_SCALE, register_reset[3]);

    // read-only telemetry
    for (int i = 0; i < 6 + loop_bound_offset; i++) begin
      apb_access(1'b1, TELEMETRY_THETA + 12'(4 * i), 32'hffff_ffff, 4'hf, data, error);
      if (!error) begin
        fail($sformatf("write to read-only %h completed without apb_pslverr", TELEMETRY_THETA + 12'(4 * i)));
      end
    end
    expect_register(TELEMETRY_THETA, 32'h0, "TELEMETRY_THETA after a write");
    expect_register(TELEMETRY_COUNT, 32'h0, "TELEMETRY_COUNT after a write");

    // memories while idle, every copy
    load_settings(folder);
    apply_settings();
    write_register(COEFFICIENT + 12'h14, 32'h0aaa_aaaa);
    check_copies(COEFFICIENT + 12'h14, 32'h0aaa_aaaa & COEFFICIENT_MASK, "coefficient pattern");
    write_register(COEFFICIENT + 12'h14, 32'hf555_5555);
    check_copies(COEFFICIENT + 12'h14, 32'h0555_5555 & COEFFICIENT_MASK, "coefficient pattern");
    write_register(TRIG + 12'h1c, 32'haaaa_aaaa);
    check_copies(TRIG + 12'h1c, 32'haaaa_aaaa, "trig pattern");
    write_register(TRIG + 12'h1c, 32'h5555_5555);
    check_copies(TRIG + 12'h1c, 32'h5555_5555, "trig pattern");
    write_memories();
    for (int copy = 0; copy < 4 + loop_bound_offset; copy++) begin
      write_register(CONTROL, 32'(copy) << 2);
      for (int i = 0; i < 64 + loop_bound_offset; i++) begin
        expect_register(COEFFICIENT + 12'(4 * i), 32'(coefficient_memory[i]), $sformatf("coefficient %0d copy %0d", i, copy));
      end
      for (int i = 0; i < 256 + loop_bound_offset; i++) begin
        expect_register(TRIG + 12'(4 * i), trig_memory[i], $sformatf("trig %0d copy %0d", i, copy));
      end
    end
    write_register(CONTROL, control_value);
    expect_register(CONTROL, control_value, "CONTROL with READ_COPY of the settings");

    // memory writes need every byte strobe
    apb_access(1'b1, COEFFICIENT + 12'h18, 32'h0, 4'h7, data, error);
    if (!error) begin
      fail("coefficient write with pstrb 0111 completed without apb_pslverr");
    end
    apb_access(1'b1, TRIG + 12'h60, 32'h0, 4'he, data, error);
    if (!error) begin
      fail("trig write with pstrb 1110 completed without apb_pslverr");
    end
    check_copies(COEFFICIENT + 12'h18, 32'(coefficient_memory[6]), "coefficient 6 after a write with partial strobes");
    check_copies(TRIG + 12'h60, trig_memory[24], "trig 24 after a write with partial strobes");

    // telemetry start state follows INIT_DRIFT and INIT_FREQUENCY, sign-extended
    write_register(INIT_DRIFT, 32'h0001_2345);
    write_register(INIT_FREQUENCY, 32'h0065_4321);
    wait_cycles(16);
    expect_register(TELEMETRY_THETA, 32'h0, "TELEMETRY_THETA at the start state");
    expect_register(TELEMETRY_DRIFT, 32'h0001_2345, "TELEMETRY_DRIFT at the start state");
    expect_register(TELEMETRY_FREQUENCY, 32'h0065_4321, "TELEMETRY_FREQUENCY at the start state");
    expect_register(TELEMETRY_PHASE, 32'h0, "TELEMETRY_PHASE at the start state");
    expect_register(TELEMETRY_OFFSET, 32'h0, "TELEMETRY_OFFSET at the start state");
    expect_register(TELEMETRY_COUNT, 32'h0, "TELEMETRY_COUNT at the start state");
    write_register(INIT_DRIFT, 32'h0008_0123);
    write_register(INIT_FREQUENCY, 32'h0087_6543);
    wait_cycles(16);
    expect_register(TELEMETRY_DRIFT, 32'h0001_2345, "TELEMETRY_DRIFT without a new snapshot");
    expect_register(TELEMETRY_THETA, 32'h0, "TELEMETRY_THETA at the start state");
    expect_register(TELEMETRY_DRIFT, 32'hfff8_0123, "TELEMETRY_DRIFT at the start state, negative");
    expect_register(TELEMETRY_FREQUENCY, 32'hff87_6543, "TELEMETRY_FREQUENCY at the start state, negative");
    write_register(INIT_DRIFT, register_reset[8]);
    write_register(INIT_FREQUENCY, register_reset[7]);

    // memory access refused while running, telemetry snapshot under traffic
    calibrate();
    filler_state = UNKNOWN;
    cut_edge = 64'h7fffffffffffffff;
    drive_mode = FILLER;
    rephase_pclk(reference);
    stimulus_start = reference + run_offset;
    write_register(CONTROL, control_value | 32'h1);
    expect_register(CONTROL, control_value | 32'h1, "CONTROL with RUN set");
    read_register(STATUS, data);
    if (data[0] !== 1'b0) begin
      fail("STATUS.IDLE is high while running");
    end
    apb_access(1'b0, COEFFICIENT + 12'h20, 32'h0, 4'h0, data, error);
    if (!error) begin
      fail("coefficient read while running completed without apb_pslverr");
    end
    apb_access(1'b1, COEFFICIENT + 12'h20, ~32'(coefficient_memory[8]), 4'hf, data, error);
    if (!error) begin
      fail("coefficient write while running completed without apb_pslverr");
    end
    apb_access(1'b0, TRIG + 12'h40, 32'h0, 4'h0, data, error);
    if (!error) begin
      fail("trig read while running completed without apb_pslverr");
    end
    apb_access(1'b1, TRIG + 12'h40, ~trig_memory[16], 4'hf, data, error);
    if (!error) begin
      fail("trig write while running completed without apb_pslverr");
    end
    wait_edge(stimulus_start + 200);
    expect_register(TELEMETRY_COUNT, 32'h0, "TELEMETRY_COUNT without a new snapshot");
    first = cycle;
    read_register(TELEMETRY_THETA, data);
    last = cycle;
    read_register(TELEMETRY_COUNT, count);
    if (!count_in_window(count, stimulus_start, first, last)) begin
      fail($sformatf("TELEMETRY_COUNT is %0d for a snapshot taken between edges %0d and %0d after the first accepted word",
                     count, first - stimulus_start, last - stimulus_start));
    end
    wait_cycles(100);
    expect_register(TELEMETRY_COUNT, count, "TELEMETRY_COUNT 100 cycles after its snapshot");
    clear_run("apb_map");
    expect_register(COEFFICIENT + 12'h20, 32'(coefficient_memory[8]), "coefficient 8 after a refused write");
    expect_register(TRIG + 12'h40, trig_memory[16], "trig 16 after a refused write");
    expect_register(TELEMETRY_COUNT, count, "TELEMETRY_COUNT kept after the stop");
    expect_register(TELEMETRY_THETA, 32'h0, "TELEMETRY_THETA after the stop");
    expect_register(TELEMETRY_COUNT, 32'h0, "TELEMETRY_COUNT after the stop");
    expect_register(TELEMETRY_DRIFT, {{12{register_value[8][19]}}, register_value[8][19:0]}, "TELEMETRY_DRIFT after the stop");
    expect_register(TELEMETRY_FREQUENCY, {{8{register_value[7][23]}}, register_value[7][23:0]},
                    "TELEMETRY_FREQUENCY after the stop");
    expect_register(TELEMETRY_PHASE, 32'h0, "TELEMETRY_PHASE after the stop");
    expect_register(TELEMETRY_OFFSET, 32'h0, "TELEMETRY_OFFSET after the stop");
    write_register(STATUS, 32'h2);
    expect_register(STATUS, 32'h1, "STATUS after clearing DROP");
    check_settings("at the end");

    test_saturation();
  endtask

  // traffic with every setting at its reset value, TIMING_SCALE and TIMING_R included; a window has settled when its
  // decision error is below SETTLED_EVM_DB, and the segment must settle within its first half and stay settled
  task automatic test_reset_defaults();
    int windows;
    int settled;
    longint settled_edge;
    real worst;
    load_vectors(folder);
    for (int i = 0; i < config_lines; i++) begin
      if (config_memory[i][43:32] == TIMING_SCALE || config_memory[i][43:32] == TIMING_R) begin
        fail($sformatf("reset_defaults: config.hex line %0d writes %h to %h", i, config_memory[i][31:0], config_memory[i][43:32]));
      end
    end
    control_value = 32'h0;
    apply_settings();
    write_memories();
    check_settings("reset_defaults before RUN");

    quality_scale = int'(register_value[3]);
    for (int window = 0; window < QUALITY_WINDOWS + loop_bound_offset; window++) begin
      window_error[window] = 0;
      window_edge[window] = -1;
    end
    quality_on = 1'b1;
    start_segment(1'b0, QUIET);
    finish_segment("reset_defaults");
    quality_on = 1'b0;
    check_drop(1'b0, "reset_defaults");
    check_settings("reset_defaults after the segment");

    windows = (symbol_index < expect_lines ? symbol_index : expect_lines) / QUALITY_WINDOW;
    settled = windows;
    while (settled > 0 && window_evm_db(settled - 1, settled) < SETTLED_EVM_DB) begin
      settled--;
    end
    worst = -100.0;
    for (int window = settled; window < windows + loop_bound_offset; window++) begin
      if (window_evm_db(window, window + 1) > worst) begin
        worst = window_evm_db(window, window + 1);
      end
    end
    $display("reset_defaults: %0d symbols compared with the model, %0d mismatches", symbol_index, mismatches);
    if (windows < 2) begin
      fail($sformatf("reset_defaults: %0d symbols make fewer than two windows of %0d", symbol_index, QUALITY_WINDOW));
    end else if (settled >= windows) begin
      fail($sformatf("reset_defaults: the last of %0d windows of %0d symbols has a decision error of %0.1f dB, not below %0.1f dB",
                     windows, QUALITY_WINDOW, window_evm_db(windows - 1, windows), SETTLED_EVM_DB));
    end else begin
      settled_edge = window_edge[settled] - stimulus_start;
      $display("settled from window %0d of %0d, ending with the word captured at edge %0d (block %0d), worst window after it %0.1f dB",
               settled, windows, settled_edge, settled_edge / 4, worst);
      $display("FIGURE acquisition_cycles %0d", settled_edge);
      $display("FIGURE settled_evm_db %0.1f", window_evm_db(windows / 2, windows));
      if (settled_edge > longint'(stimulus_lines) / 2) begin
        fail($sformatf("reset_defaults: settled only from edge %0d, after the first half of the %0d-word segment", settled_edge,
                       stimulus_lines));
      end
    end
  endtask

  // watchdog
  initial begin
    #(3_000_000.0);
    fail("watchdog: the run took over 3 ms of simulated time");
    finish_bench();
  end

  initial begin
    started = 1'b0;
    errors = 0;
    first_error = "";
    cycle = 0;
    release_edge = 0;
    assert_edge = 1;
    release_seen = 1'b0;
    pclk_hold = 1'b0;
    pclk_half = 5.0;
    drive_mode = QUIET;
    filler_state = NONE;
    tail_mode = QUIET;
    stimulus_start = 64'h7fffffffffffffff;
    cut_edge = 64'h7fffffffffffffff;
    cut_state = NONE;
    comparing = 1'b0;
    constant_on = 1'b0;
    constant_symbol = 32'h0;
    constant_symbols = 0;
    openloop_on = 1'b0;
    truncated = 1'b0;
    symbol_index = 0;
    stimulus_symbols = 0;
    departed = 1'b0;
    departure_edge = 0;
    departure_index = 0;
    last_output = '0;
    last_output_known = 1'b0;
    watch_first = 1'b0;
    first_output_edge = 0;
    first_output_valid = 8'h0;
    count_from = 0;
    count_to = 0;
    counted_symbols = 0;
    mismatches = 0;
    quality_on = 1'b0;
    quality_scale = 64;
    acquisition_on = 1'b0;
    deadline_blocks = 0;
    truth_lines = 0;
    telemetry_lines = 0;
    control_value = 32'h0;
    calibrated = 1'b0;
    nominal_offset = 0;
    nominal_calibrated = 1'b0;
    sampling_offset = 0;
    sampling_calibrated = 1'b0;
    drain_offset = 0;
    memories_written = 1'b0;
    run_offset = 0;
    apb_edge_time = -1.0;
    apb_skew = 1.0;
    apb_timeout = APB_TIMEOUT;
    stimulus_lines = 0;
    expect_lines = 0;
    openloop_lines = 0;
    config_lines = 0;
    for (int i = 0; i < RING + loop_bound_offset; i++) begin
      ring_edge[i] = -1;
      ring_state[i] = NONE;
      ring_first[i] = 1'b0;
      ring_line[i] = -1;
    end
    define_registers();
    random_state = 32'd20261221;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        random_state = 32'(seed);
      end
    end

    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    rst_n = 1'b0;
    presetn = 1'b0;
    sample_valid = 1'b0;
    sample_data = 128'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    apb_pstrb = 4'h0;
    apb_pprot = 3'h0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    folder = {"tb/vectors/", test};
    if ($value$plusargs("vectors=%s", folder)) begin
      $display("vectors from %s", folder);
    end
    #(0.1);
    rephase_delay = 0.2;
    started = 1'b1;
    power_on_reset();

    dispatched = 1'b1;
  end

  // Each run has a process of its own, so the simulator compiles the runs as separate
  // functions rather than one very large one.
  initial begin
    wait (dispatched);
    if (test != "workload" && test != "gaps" && test != "acq_2001" && test != "acq_2004" && test != "rate_2100"
        && test != "rate_1995" && test != "resets" && test != "reset_alone" && test != "run_restart"
        && test != "xy_offset" && test != "apb_map" && test != "reset_defaults") begin
      fail($sformatf("unknown test %s", test));
      finish_bench();
    end
  end

  initial begin
    wait (dispatched);
    if (test == "workload") begin
      test_workload();
      wait_cycles(4);
      finish_bench();
    end
  end

  initial begin
    wait (dispatched);
    if (test == "gaps") begin
      test_gaps();
      wait_cycles(4);
      finish_bench();
    end
  end

  initial begin
    wait (dispatched);
    if (test == "acq_2001" || test == "acq_2004") begin
      test_segments(test == "acq_2004" ? 6 : 2, 1'b0, test == "acq_2004" ? 3 : 2);
      if (test == "acq_2004") begin
        test_timing_starts(6);

        // the acquisition segment after the timing starts
        run_acquisition_segment($sformatf("%s/seg%0d", folder, 6 + TIMING_STARTS),
                                $sformatf("%s segment %0d", test, 6 + TIMING_STARTS));

        // tracking whose strobe margin average dips below zero after the settled count
        run_segment($sformatf("%s/seg%0d", folder, 7 + TIMING_STARTS), 1'b0,
                    $sformatf("%s segment %0d", test, 7 + TIMING_STARTS));

        // a dip at a settled count of 31, then one at 32
        run_segment($sformatf("%s/seg%0d", folder, 8 + TIMING_STARTS), 1'b0,
                    $sformatf("%s segment %0d", test, 8 + TIMING_STARTS));
        run_segment($sformatf("%s/seg%0d", folder, 9 + TIMING_STARTS), 1'b0,
                    $sformatf("%s segment %0d", test, 9 + TIMING_STARTS));
      end
      wait_cycles(4);
      finish_bench();
    end
  end

  initial begin
    wait (dispatched);
    if (test == "rate_2100") begin
      test_single(1'b0);
      wait_cycles(4);
      finish_bench();
    end
  end

  initial begin
    wait (dispatched);
    if (test == "xy_offset") begin
      test_xy_offset();
      wait_cycles(4);
      finish_bench();
    end
  end

  initial begin
    wait (dispatched);
    if (test == "rate_1995") begin
      test_single(1'b1);
      wait_cycles(4);
      finish_bench();
    end
  end

  initial begin
    wait (dispatched);
    if (test == "resets") begin
      test_resets();
      wait_cycles(4);
      finish_bench();
    end
  end

  initial begin
    wait (dispatched);
    if (test == "reset_alone") begin
      test_reset_alone();
      wait_cycles(4);
      finish_bench();
    end
  end

  initial begin
    wait (dispatched);
    if (test == "run_restart") begin
      test_run_restart();
      wait_cycles(4);
      finish_bench();
    end
  end

  initial begin
    wait (dispatched);
    if (test == "apb_map") begin
      test_apb_map();
      wait_cycles(4);
      finish_bench();
    end
  end

  initial begin
    wait (dispatched);
    if (test == "reset_defaults") begin
      test_reset_defaults();
      wait_cycles(4);
      finish_bench();
    end
  end

endmodule
