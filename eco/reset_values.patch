Release 1.1: TIMING_SCALE and TIMING_R reset to the values that the Kalman filter section
derives, 0xF800 and 0x0200_0000, in place of release 1.0's 0xF000 and 0x0400_0000. The
patch changes the register file's two reset constants, the register map and the text
around it, and the bench's reset-value check, and adds the reset_defaults test to the
bench and to the reference model. make applies it to a copy of release 1.0's files and
generates the test's vector set there with the patched model (flow/eco.mk). It is the git
diff of those files against release 1.0.

diff --git a/design.json b/design.json
index dfaa424..6d2e701 100644
--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=reset_alone",
       "+test=run_restart",
       "+test=xy_offset",
-      "+test=apb_map"
+      "+test=apb_map",
+      "+test=reset_defaults"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/doc/integration.rst b/doc/integration.rst
index 8ef2da8..3d0de07 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -369,10 +369,9 @@ defined in the Menkent-TCR interface (Resets).
      - at least one pclk period
      - pclk running and ``apb_psel`` low at every pclk edge at which ``presetn`` is low
 
-After the core reset every setting holds its reset value. Software must write
-TIMING_SCALE and TIMING_R before it sets CONTROL.RUN, because their reset values are not
-the derived ones (Menkent-TCR interface, Register map). The phase of clk_div2 follows from
-the release alone, and ``symbol_phase`` shows it.
+After the core reset every setting holds its reset value (Menkent-TCR interface,
+Register map). The phase of clk_div2 follows from the release alone, and
+``symbol_phase`` shows it.
 
 Scan chains
 -----------
diff --git a/doc/interface.rst b/doc/interface.rst
index 907055b..f337066 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -360,8 +360,8 @@ Bits not listed read as zero and ignore writes. Signed fields are two's compleme
      - TIMING_SCALE
      - [15:0]
      - rw
-     - 0xF000
-     - signed, written before RUN (below)
+     - 0xF800
+     - signed
    * - 0x014
      - CARRIER_SCALE
      - [15:0]
@@ -402,8 +402,8 @@ Bits not listed read as zero and ignore writes. Signed fields are two's compleme
      - TIMING_R
      - [31:0]
      - rw
-     - 0x0400_0000
-     - unsigned, written before RUN (below)
+     - 0x0200_0000
+     - unsigned
    * - 0x030
      - TIMING_P0
      - [31:0]
@@ -497,17 +497,15 @@ Bits not listed read as zero and ignore writes. Signed fields are two's compleme
 
 Every other address is unmapped. The formats, units and reset values of the scales and
 of the Q, R and P registers are derived in the Kalman filter section of the
-specification, except the reset values of TIMING_SCALE and TIMING_R (below). The
-coefficient word format is given in its interpolator section (tap
+specification. The coefficient word format is given in its interpolator section (tap
 *j* in bits [7\ *j* + 6 : 7\ *j*], 1.0 = 64), and the trig word in its carrier path
 section (1.0 = 16384). The memories have no reset value. They keep their contents
 through both resets.
 
-TIMING_SCALE and TIMING_R reset to 0xF000 and 0x0400_0000, while the Kalman filter
-section derives 0xF800 and 0x0200_0000. For release 1.0 the reset values in this table
-stand. Software must write the derived values to both registers before it sets
-CONTROL.RUN, or values derived in the same way for its own slicer level and pulse shape.
-The difference is open.
+The reset values of TIMING_SCALE and TIMING_R are derived for the reset slicer level and
+a raised-cosine pulse of roll-off 0.25. For another slicer level or pulse shape,
+software writes both registers with values derived in the same way before it sets
+CONTROL.RUN. Release 1.0 resets them to 0xF000 and 0x0400_0000.
 
 The Kalman constants and SLICER_SCALE may be written while the datapath runs. Q, R,
 TIMING_SCALE, CARRIER_SCALE and OFFSET_GAIN are taken at the first clk_div4 edge after
diff --git a/doc/specification.rst b/doc/specification.rst
index dd33f23..94e61bd 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -16,7 +16,8 @@ sections follow at the end.
 The RTL is frozen at commit 06ff487, the last commit that changed it, after the first
 full pass to GDS and sign-off called for no change to it. From the freeze on, a change to
 the RTL needs a reason from a report, a review or a failing test, given in its commit
-message.
+message. Release 1.1 changes only the reset values of TIMING_SCALE and TIMING_R, by an
+engineering change on release 1.0's routed database.
 
 Function
 --------
diff --git a/doc/units/kalman_filter.rst b/doc/units/kalman_filter.rst
index 7b4c6b2..de71a51 100644
--- a/doc/units/kalman_filter.rst
+++ b/doc/units/kalman_filter.rst
@@ -215,8 +215,8 @@ format of the covariance word it loads.
    * - TIMING_SCALE
      - 16
      - two's complement, samples per Gardner sum unit, LSB 2\ :sup:`-25`
-     - 0xF000
-     - −2\ :sup:`-13`
+     - 0xF800
+     - −2\ :sup:`-14`
    * - CARRIER_SCALE
      - 16
      - two's complement, turns per carrier sum unit, LSB 2\ :sup:`-22`
@@ -240,8 +240,8 @@ format of the covariance word it loads.
    * - TIMING_R
      - 32
      - variance of one Gardner term, samples², LSB 2\ :sup:`-24`
-     - 0x0400_0000
-     - 4.0
+     - 0x0200_0000
+     - 2.0
    * - TIMING_P0
      - 32
      - start variance of θ, samples², LSB 2\ :sup:`-30`
@@ -278,14 +278,12 @@ format of the covariance word it loads.
      - 0x0100_0000
      - 1.56e-2
 
-The reset values are those of the register map in the Menkent-TCR interface. For
-TIMING_SCALE and TIMING_R they differ from the values that this section derives below,
-0xF800 (−2\ :sup:`-14`) and 0x0200_0000 (2.0). For release 1.0 the register map's
-values stand, in the RTL and in the testbench's reset-value check as well. Software must
-write TIMING_SCALE and TIMING_R before it sets RUN, with the derived values or with
-values derived in the same way for its own slicer level and pulse shape. The reference
-model starts from the derived values, and every vector set writes both registers before
-RUN. The difference is open.
+The reset values are those of the register map in the Menkent-TCR interface. Those of
+TIMING_SCALE and TIMING_R are the values that this section derives below. For another
+slicer level or pulse shape, software writes TIMING_SCALE and TIMING_R before it sets
+RUN, with values derived in the same way. The reference model starts from the reset
+values. Every traffic test writes both registers before RUN except reset_defaults, which
+plays traffic with both left at their reset values.
 
 The scales convert the block sums into innovations. For 16QAM with levels ±\ *A* and
 ±3\ *A* and a raised-cosine pulse of roll-off 0.25, a Gardner term has a slope of
@@ -299,10 +297,10 @@ CARRIER_SCALE is 1/(2π\ *A*), 2\ :sup:`22`/(2π·64) = 10430 at reset. Both sca
 should follow SLICER_SCALE and the pulse shape. A gain error of the timing scale changes
 the timing loop's bandwidth in proportion and does not bias it.
 
-With the derived values and the other reset values the timing loop takes a clock offset
-of 200 ppm from INIT_DRIFT = 0 within about 300 blocks, and the carrier loop takes a
-frequency offset of up to 5e-4 turns per symbol from INIT_FREQUENCY = 0, for 16QAM at
-2.004 samples per symbol. At 1e-3 turns per symbol the carrier phase moves 0.04 turns
+With the reset values the timing loop takes a clock offset of 200 ppm from
+INIT_DRIFT = 0 within about 300 blocks, and the carrier loop takes a frequency offset of
+up to 5e-4 turns per symbol from INIT_FREQUENCY = 0, for 16QAM at 2.004 samples per
+symbol. At 1e-3 turns per symbol the carrier phase moves 0.04 turns
 during the loop delay alone, close to the pull-in range of the decision-directed
 detector, and the loop locks in 15 of 24 runs of the study. INIT_FREQUENCY should then
 be set to within 5e-4 turns per symbol of the offset. TIMING_P1 corresponds to a drift
@@ -669,9 +667,9 @@ carrier pairs with the same one-block offset as the hardware. ::
 
 The command takes about 30 seconds. In the tracking run the clock is offset by
 200 ppm and the carrier by 5e-4 turns per symbol, the laser linewidth times the symbol
-period is 1e-5, the symbol SNR is 20 dB and every register has its reset value, except
-TIMING_SCALE and TIMING_R, which hold the derived values. Errors are taken over blocks
-2,000 to 6,000 of four seeds, the carrier error modulo a quarter turn.
+period is 1e-5, the symbol SNR is 20 dB and every register has its reset value. Errors
+are taken over blocks 2,000 to 6,000 of four seeds, the carrier error modulo a quarter
+turn.
 
 .. list-table:: Tracking error of the datapath
    :header-rows: 1
diff --git a/doc/units/model.rst b/doc/units/model.rst
index dd7c00a..7fcc960 100644
--- a/doc/units/model.rst
+++ b/doc/units/model.rst
@@ -93,8 +93,9 @@ Gaussian noise is added to each sample with a variance of *E*\ :sub:`s`/SNR, whe
 *E*\ :sub:`s` = 10 is the mean symbol energy. One level is 24 input LSBs, so the
 constellation corners sit at 72 LSBs and leave room for the pulse overshoot, and the
 samples are rounded and limited to 8 bits. In the derotated symbols (half LSBs) a level
-is 48, which is the slicer scale A. The data of a cycle with ``sample_valid`` low is a
-random word, which the block must ignore.
+is 48, which is the slicer scale A. In reset_defaults a level is 32 input LSBs, and 64
+in the derotated symbols, which is the reset SLICER_SCALE. The data of a cycle with
+``sample_valid`` low is a random word, which the block must ignore.
 
 Memory tables
 ~~~~~~~~~~~~~
@@ -125,28 +126,35 @@ round(16384 sin(2π\ *k*/256)) in bits [31:16] of word *k*.
 Register settings
 ~~~~~~~~~~~~~~~~~
 
-Every traffic test writes the registers below before RUN. The noise constants, the
-start covariances, OFFSET_GAIN, INIT_FREQUENCY and INIT_DRIFT keep their reset values.
+Every traffic test except reset_defaults writes the registers below before RUN. The
+noise constants, the start covariances, OFFSET_GAIN, INIT_FREQUENCY and INIT_DRIFT keep
+their reset values. reset_defaults writes no register before RUN, so it runs with the
+reset values of the last column, TIMING_SCALE and TIMING_R (0x0200_0000) included.
 
 .. list-table::
    :header-rows: 1
-   :widths: 22 18 60
+   :widths: 18 16 40 26
 
    * - Register
      - Value
      - Reason
+     - reset_defaults (reset value)
    * - STEP
      - per test
      - the nominal rate of the test divided by 2, with 24 fraction bits
+     - 1.002 (0x0100_8312)
    * - SLICER_SCALE
      - 48 (0x030)
      - one level of the test signal in half LSBs
+     - 64 (0x040)
    * - TIMING_SCALE
      - −4194 (0xEF9E)
      - −2\ :sup:`25`/8000, for a Gardner slope of 8,000 per sample
+     - −2048 (0xF800)
    * - CARRIER_SCALE
      - 13907 (0x3653)
      - 2\ :sup:`22`/(2π·48)
+     - 10430 (0x28BE)
 
 The Gardner slope of the test signal, the mean term of the timing detector per sample
 of timing error with the timing loop open, is 8,084 per sample
@@ -156,8 +164,10 @@ bandwidth of the timing loop, by 1%.
 Tests
 ~~~~~
 
-Every traffic test uses an SNR of 26 dB and a phase noise of σ = 0.004 rad per square
-root of a symbol. The rate is the nominal rate changed by the clock offset, which the
+Every traffic test except reset_defaults uses an SNR of 26 dB and a phase noise of
+σ = 0.004 rad per square root of a symbol. reset_defaults takes the SNR of 20 dB and the
+linewidth times symbol period of 1e-5 (σ = 0.0079 rad) of the tracking run in the Kalman
+filter section. The rate is the nominal rate changed by the clock offset, which the
 drift state must take up.
 
 .. list-table::
@@ -250,12 +260,29 @@ drift state must take up.
      -
      -
      - register and memory map only
+   * - reset_defaults
+     - 4000
+     - 2.004, +200 ppm
+     - 1.002
+     - 0.2
+     - 5e-4
+     - traffic with every setting at its reset value, one level of 32 LSBs, SNR 20 dB
 
 The carrier loop starts from INIT_FREQUENCY = 0 in every test, and the frequency
 offsets stay within 5e-4 turns per symbol. The X to Y offset of xy_offset is within the
 range that the decision-directed observation of both polarizations pulls in together
 with that frequency offset.
 
+reset_defaults has weaknesses that the other traffic tests do not share. At 32 LSBs
+per level 10.0% of its complex input samples (10.3% in X) have a component at the 8-bit
+limit, against 0.37% in workload, and this is why the other tests use 24 LSBs. Its
+Gardner slope is 15,655 per sample (3.82\ *A*\ :sup:`2`), against the
+3.98\ *A*\ :sup:`2` of the Kalman filter section. This was measured outside the
+committed scripts, with the open-loop method of ``--slope`` at 32 LSBs per level and the
+reset settings. The ideal TIMING_SCALE for this signal is then −2143, and 0xF800 sets
+the timing loop's gain 4.4% below that of the ideal scale. Its windows meet the lock
+limits of the Results section only late in the segment.
+
 Vector files
 ~~~~~~~~~~~~
 
@@ -298,7 +325,8 @@ command that regenerates it. Icarus and Verilator both accept this comment.
 The apb_map folder holds config.hex, coef.hex and trig.hex only. Its settings are
 random values of each field, with STEP kept inside the supported range and
 CONTROL.READ_COPY = 2, and its memory words are random, so every field and bit of both
-memories sees a value unlike its neighbours.
+memories sees a value unlike its neighbours. The config.hex of reset_defaults holds
+only its comment line.
 
 ``make model`` regenerates tb/vectors/ (about 20 s). ``make model-check`` regenerates
 the resets test into build/model/check/ and compares it with the committed copy (about
@@ -340,7 +368,8 @@ of both polarizations has a timing error below 0.05 symbols and a phase error be
 5 degrees. The lock edge is the capture edge of the word of that window's last symbol.
 The rms errors are over the second half of the segment. Symbols per cycle count the
 symbols of the words captured from t\ :sub:`0` + 64 to 16 cycles before the last word,
-as the testbench does. The table is printed by ``python3 -m model.vectors --measure``.
+as the testbench does. The table is printed by ``python3 -m model.vectors --measure``,
+and its reset_defaults row by the same command on release 1.1's patched copy.
 
 .. list-table::
    :header-rows: 1
@@ -506,6 +535,16 @@ as the testbench does. The table is printed by ``python3 -m model.vectors --meas
      - −23.0
      - 0
      - 24
+   * - reset_defaults
+     - 1.9957
+     - 3496
+     - 3989
+     - 6
+     - 0.0341
+     - 2.21
+     - −18.2
+     - 0
+     - 24
 
 The workload delivers 1.996 symbols per polarization per clk_core cycle at 2.004
 samples per symbol, against the specification's 1.99. Every acquisition and rate test
@@ -515,4 +554,5 @@ its drifting clock keeps some windows above 0.05 symbols of timing error until e
 xy_offset locks once the offset tracker has taken up the X to Y offset, after 738
 cycles. In rate_1995 the instants outrun the window from
 the first words, DROP sets, and the symbols carry no meaning. The gaps test counts its
-gap cycles in the throughput, and its rate per valid word is the workload's.
+gap cycles in the throughput, and its rate per valid word is the workload's. At 20 dB
+SNR reset_defaults still makes decision errors near the end of its segment.
diff --git a/doc/units/testbench.rst b/doc/units/testbench.rst
index 4242baf..cc7b31c 100644
--- a/doc/units/testbench.rst
+++ b/doc/units/testbench.rst
@@ -188,6 +188,14 @@ Runs
        symbol from the second word on X (−64, 64) and Y (64, −64), where unclipped
        interpolator outputs would give ±94
      - R5, R6
+   * - reset_defaults
+     - one segment at 2.004 samples per symbol and +200 ppm, one level of 32 input LSBs,
+       with the memories written and no register written before RUN, so every setting
+       holds its reset value
+     - no write to TIMING_SCALE or TIMING_R in config.hex, every setting read back at its
+       reset value before RUN and after the segment, symbols, DROP clear, settling (see
+       below); prints ``acquisition_cycles`` and ``settled_evm_db``
+     - reset values
 
 Findings R2, R4, R8 and R9 are covered by sign-off timing, the model and the floorplan
 checks. The testbench checks only the function of ``symbol_phase`` (R2).
@@ -215,6 +223,14 @@ Figures
      - largest spread, over the 20 releases, of the cycles from the capture of the first
        word to the first output word holding a symbol, taken separately for each
        clk_div2 phase of that word
+   * - ``acquisition_cycles``
+     - reset_defaults
+     - capture edge of the word holding the last symbol of the first window of the
+       settled run (see below), minus *t*\ :sub:`0`
+   * - ``settled_evm_db``
+     - reset_defaults
+     - decision error over the second half of the windows, in dB against the mean
+       symbol energy
 
 APB clock rate
 ~~~~~~~~~~~~~~
@@ -241,7 +257,8 @@ Results
 ~~~~~~~
 
 The figures below come from the runs named, on the revision that adds the third segment
-of acq_2004.
+of acq_2004. That revision precedes reset_defaults, whose results are given under
+Settling at reset values.
 
 .. list-table::
    :header-rows: 1
@@ -288,3 +305,48 @@ from edge 161, no error after lock and a timing error of 0.028 symbols rms for t
 segment. With bit 18 inverted in the search for the leading one, the reciprocal takes
 bit 15 as the leading one and the gain rises about six times, and acq_2004 fails at
 symbol 111 of the segment.
+
+Settling at reset values
+~~~~~~~~~~~~~~~~~~~~~~~~
+
+reset_defaults plays the signal for which the reset values of TIMING_SCALE and
+TIMING_R are derived in the Kalman filter section, at the reset STEP and with one level
+of 32 input LSBs, the reset SLICER_SCALE of 64. Its config.hex must hold no write to
+either register, and every setting is read back against its reset value before RUN and
+again after the segment.
+
+Besides comparing every symbol with the model, the run measures settling from the
+received symbols. Each component is compared with the nearest 16QAM level
+(±SLICER_SCALE/2 and ±3·SLICER_SCALE/2 output LSBs), and the squared errors are summed
+over windows of 128 symbols. A trailing partial window is left out. A window's error is
+taken in dB against the mean symbol energy of 10 squared levels, and a window below
+−16 dB is settled. The settled run starts at the first window from which every later
+window is settled. The run fails unless the last window is settled and the word that
+ends the first window of the settled run is captured within the first half of the
+stimulus lines.
+
+The release 1.1 bench run, the bench stage of the sign-off on release 1.1's patched
+copy, printed the results below.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 50 50
+
+   * - Result
+     - Value
+   * - symbols compared with the model
+     - 7982, no mismatch
+   * - first window of the settled run
+     - 19 of 62
+   * - ``acquisition_cycles``
+     - 1282 (block 320)
+   * - worst window of the settled run
+     - −16.3 dB
+   * - ``settled_evm_db``
+     - −18.2 dB
+
+The run passes with little margin. Its worst settled window is 0.3 dB inside the limit.
+The −16 dB limit is looser than the lock measure of the reference model, which places
+lock for the same segment much later (Reference model and test signals, Results). The
+segment's input clips more often than that of the other runs, and the reset
+TIMING_SCALE is not the ideal scale for it (Reference model and test signals, Tests).
diff --git a/model/vectors.py b/model/vectors.py
index af6b856..63186e6 100644
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -30,6 +30,7 @@ class Segment:
     step: float = 1.002
     settings: dict = field(default_factory=dict)
     drop: int = 0
+    configured: bool = True
 
 
 def fixed(value, bits):
@@ -140,6 +141,15 @@ TESTS = {
                        frequency_offset=5e-4, polarization_offset=0.3, seed=114)),
     ],
     "apb_map": [],
+    # The reset TIMING_SCALE and TIMING_R are derived for this signal: one level of 32 input LSBs, which is the
+    # reset SLICER_SCALE of 64, the reset STEP, and the offsets, SNR and linewidth of the tracking run of
+    # covariance_study.py. No register is written before RUN.
+    "reset_defaults": [
+        Segment(signal(amplitude=32.0, samples_per_symbol=ppm(2.004, 200), words=4000, timing_offset=0.2,
+                       frequency_offset=5e-4, phase_noise=float(np.sqrt(2 * np.pi * 1e-5)), snr_db=20.0,
+                       seed=118),
+                configured=False),
+    ],
 }
 
 
@@ -170,9 +180,20 @@ def first_departure(expect, openloop):
     return None
 
 
-def simulate(segment, taps=3):
-    settings = base_settings(segment.step)
+def segment_settings(segment):
+    settings = base_settings(segment.step) if segment.configured else dict(RESET_SETTINGS)
     settings.update(segment.settings)
+    return settings
+
+
+def written_settings(segment, settings):
+    if segment.configured:
+        return settings
+    return {name: settings[name] for name in segment.settings}
+
+
+def simulate(segment, taps=3):
+    settings = segment_settings(segment)
     stream = generate(segment.signal)
     coefficients = coefficient_words(taps)
     trig = trig_words()
@@ -187,7 +208,7 @@ def write_segment(folder, test, segment, taps=3):
     os.makedirs(folder, exist_ok=True)
     departure = first_departure(closed.symbols, opened.symbols)
 
-    write_hex(os.path.join(folder, "config.hex"), 11, config_lines(settings), test)
+    write_hex(os.path.join(folder, "config.hex"), 11, config_lines(written_settings(segment, settings)), test)
     write_hex(os.path.join(folder, "coef.hex"), 7, coefficient_words(taps), test)
     write_hex(os.path.join(folder, "trig.hex"), 8, trig_words(), test)
     stimulus = [valid << 128 | word for valid, word in zip(stream.valid, stream.words)]
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index efe0709..01e6869 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -342,14 +342,14 @@ module register_file #(
       read_copy <= 2'd0;
       step <= 26'h1008312;
       slicer_scale <= 9'h040;
-      timing_scale <= 16'hf000;
+      timing_scale <= 16'hf800;
       carrier_scale <= 16'h28be;
       offset_gain <= 5'd9;
       init_frequency <= 24'd0;
       init_drift <= 20'd0;
       timing_q0 <= 32'h0002_0000;
       timing_q1 <= 32'h0004_0000;
-      timing_r <= 32'h0400_0000;
+      timing_r <= 32'h0200_0000;
       timing_p0 <= 32'h1000_0000;
       timing_p1 <= 32'h4000_0000;
       carrier_q0 <= 32'h0020_0000;
diff --git a/tb/menkent_tcr_tb.sv b/tb/menkent_tcr_tb.sv
index da9cb52..10a1ffc 100644
--- a/tb/menkent_tcr_tb.sv
+++ b/tb/menkent_tcr_tb.sv
@@ -16,6 +16,7 @@ module menkent_tcr_tb;
   localparam logic [11:0] STATUS = 12'h004;
   localparam logic [11:0] STEP = 12'h008;
   localparam logic [11:0] SLICER_SCALE = 12'h00c;
+  localparam logic [11:0] TIMING_SCALE = 12'h010;
   localparam logic [11:0] INIT_FREQUENCY = 12'h01c;
   localparam logic [11:0] INIT_DRIFT = 12'h020;
   localparam logic [11:0] TIMING_R = 12'h02c;
@@ -170,6 +171,16 @@ module menkent_tcr_tb;
   longint count_from;
   longint count_to;
   longint counted_symbols;
+  int mismatches;
+
+  // decision error of the received symbols, per window of symbols
+  localparam int QUALITY_WINDOW = 128;
+  localparam int QUALITY_WINDOWS = SYMBOL_DEPTH / QUALITY_WINDOW;
+  localparam real SETTLED_EVM_DB = -16.0;
+  bit quality_on;
+  int quality_scale;
+  longint window_error [0:QUALITY_WINDOWS-1];
+  longint window_edge [0:QUALITY_WINDOWS-1];
 
   // settings as written, for read-back
   logic [31:0] control_value;
@@ -314,6 +325,46 @@ module menkent_tcr_tb;
     ring_line[slot] = line;
   endfunction
 
+  // squared distance of one output component from its 16QAM level, with the levels at half of SLICER_SCALE and the
+  // error in half LSBs
+  function automatic longint decision_error(logic [7:0] component, int scale);
+    int value;
+    int level;
+    value = 2 * int'($signed(component));
+    if (value >= 2 * scale) begin
+      level = 3;
+    end else if (value >= 0) begin
+      level = 1;
+    end else if (value >= -2 * scale) begin
+      level = -1;
+    end else begin
+      level = -3;
+    end
+    return longint'(value - level * scale) * longint'(value - level * scale);
+  endfunction
+
+  function automatic void note_quality(int index, logic [31:0] symbol, longint source);
+    int window;
+    window = index / QUALITY_WINDOW;
+    if (window < QUALITY_WINDOWS) begin
+      for (int component = 0; component < 4 + loop_bound_offset; component++) begin
+        window_error[window] += decision_error(symbol[8 * component +: 8], quality_scale);
+      end
+      window_edge[window] = source;
+    end
+  endfunction
+
+  // error vector magnitude over windows first to last - 1, against the mean 16QAM symbol energy of 10 levels squared
+  function automatic real window_evm_db(int first, int last);
+    longint total;
+    total = 0;
+    for (int window = first; window < last + loop_bound_offset; window++) begin
+      total += window_error[window];
+    end
+    return 10.0 * $log10(real'(total) / (real'(2 * QUALITY_WINDOW * (last - first)) * 10.0 * real'(quality_scale) *
+                                         real'(quality_scale)));
+  endfunction
+
   // one symbol received in slot s, from the word captured at edge source
   function automatic void receive_symbol(longint t, int s, longint source);
     logic [31:0] got;
@@ -331,7 +382,11 @@ module menkent_tcr_tb;
     end
     if (comparing) begin
       if (symbol_index < expect_lines) begin
+        if (quality_on) begin
+          note_quality(symbol_index, got, source);
+        end
         if (got !== expect_memory[symbol_index]) begin
+          mismatches++;
           fail($sformatf("symbol %0d at edge %0d slot %0d (word captured at edge %0d, stimulus line %0d): expected X %s Y %s, got X %s Y %s",
                          symbol_index, t, s, source, source - stimulus_start,
                          slot_text(expect_memory[symbol_index][15:0]), slot_text(expect_memory[symbol_index][31:16]),
@@ -677,14 +732,14 @@ module menkent_tcr_tb;
     define_register(1, "STATUS", 12'h004, 32'h1, 32'h0);
     define_register(2, "STEP", 12'h008, 32'h0100_8312, 32'h03ff_ffff);
     define_register(3, "SLICER_SCALE", 12'h00c, 32'h40, 32'h1ff);
-    define_register(4, "TIMING_SCALE", 12'h010, 32'hf000, 32'hffff);
+    define_register(4, "TIMING_SCALE", 12'h010, 32'hf800, 32'hffff);
     define_register(5, "CARRIER_SCALE", 12'h014, 32'h28be, 32'hffff);
     define_register(6, "OFFSET_GAIN", 12'h018, 32'h09, 32'h1f);
     define_register(7, "INIT_FREQUENCY", 12'h01c, 32'h0, 32'h00ff_ffff);
     define_register(8, "INIT_DRIFT", 12'h020, 32'h0, 32'h000f_ffff);
     define_register(9, "TIMING_Q0", 12'h024, 32'h0002_0000, 32'hffff_ffff);
     define_register(10, "TIMING_Q1", 12'h028, 32'h0004_0000, 32'hffff_ffff);
-    define_register(11, "TIMING_R", 12'h02c, 32'h0400_0000, 32'hffff_ffff);
+    define_register(11, "TIMING_R", 12'h02c, 32'h0200_0000, 32'hffff_ffff);
     define_register(12, "TIMING_P0", 12'h030, 32'h1000_0000, 32'hffff_ffff);
     define_register(13, "TIMING_P1", 12'h034, 32'h4000_0000, 32'hffff_ffff);
     define_register(14, "CARRIER_Q0", 12'h038, 32'h0020_0000, 32'hffff_ffff);
@@ -925,6 +980,7 @@ module menkent_tcr_tb;
     rephase_pclk(reference);
     symbol_index = 0;
     stimulus_symbols = 0;
+    mismatches = 0;
     departed = 1'b0;
     truncated = 1'b0;
     openloop_on = compare_openloop && openloop_lines > 0;
@@ -1878,6 +1934,66 @@ module menkent_tcr_tb;
     test_saturation();
   endtask
 
+  // traffic with every setting at its reset value, TIMING_SCALE and TIMING_R included; a window has settled when its
+  // decision error is below SETTLED_EVM_DB, and the segment must settle within its first half and stay settled
+  task automatic test_reset_defaults();
+    int windows;
+    int settled;
+    longint settled_edge;
+    real worst;
+    load_vectors(folder);
+    for (int i = 0; i < config_lines; i++) begin
+      if (config_memory[i][43:32] == TIMING_SCALE || config_memory[i][43:32] == TIMING_R) begin
+        fail($sformatf("reset_defaults: config.hex line %0d writes %h to %h", i, config_memory[i][31:0], config_memory[i][43:32]));
+      end
+    end
+    control_value = 32'h0;
+    apply_settings();
+    write_memories();
+    check_settings("reset_defaults before RUN");
+
+    quality_scale = int'(register_value[3]);
+    for (int window = 0; window < QUALITY_WINDOWS + loop_bound_offset; window++) begin
+      window_error[window] = 0;
+      window_edge[window] = -1;
+    end
+    quality_on = 1'b1;
+    start_segment(1'b0, QUIET);
+    finish_segment("reset_defaults");
+    quality_on = 1'b0;
+    check_drop(1'b0, "reset_defaults");
+    check_settings("reset_defaults after the segment");
+
+    windows = (symbol_index < expect_lines ? symbol_index : expect_lines) / QUALITY_WINDOW;
+    settled = windows;
+    while (settled > 0 && window_evm_db(settled - 1, settled) < SETTLED_EVM_DB) begin
+      settled--;
+    end
+    worst = -100.0;
+    for (int window = settled; window < windows + loop_bound_offset; window++) begin
+      if (window_evm_db(window, window + 1) > worst) begin
+        worst = window_evm_db(window, window + 1);
+      end
+    end
+    $display("reset_defaults: %0d symbols compared with the model, %0d mismatches", symbol_index, mismatches);
+    if (windows < 2) begin
+      fail($sformatf("reset_defaults: %0d symbols make fewer than two windows of %0d", symbol_index, QUALITY_WINDOW));
+    end else if (settled >= windows) begin
+      fail($sformatf("reset_defaults: the last of %0d windows of %0d symbols has a decision error of %0.1f dB, not below %0.1f dB",
+                     windows, QUALITY_WINDOW, window_evm_db(windows - 1, windows), SETTLED_EVM_DB));
+    end else begin
+      settled_edge = window_edge[settled] - stimulus_start;
+      $display("settled from window %0d of %0d, ending with the word captured at edge %0d (block %0d), worst window after it %0.1f dB",
+               settled, windows, settled_edge, settled_edge / 4, worst);
+      $display("FIGURE acquisition_cycles %0d", settled_edge);
+      $display("FIGURE settled_evm_db %0.1f", window_evm_db(windows / 2, windows));
+      if (settled_edge > longint'(stimulus_lines) / 2) begin
+        fail($sformatf("reset_defaults: settled only from edge %0d, after the first half of the %0d-word segment", settled_edge,
+                       stimulus_lines));
+      end
+    end
+  endtask
+
   // watchdog
   initial begin
     #(3_000_000.0);
@@ -1920,6 +2036,9 @@ module menkent_tcr_tb;
     count_from = 0;
     count_to = 0;
     counted_symbols = 0;
+    mismatches = 0;
+    quality_on = 1'b0;
+    quality_scale = 64;
     control_value = 32'h0;
     calibrated = 1'b0;
     drain_offset = 0;
@@ -1984,7 +2103,7 @@ module menkent_tcr_tb;
     wait (dispatched);
     if (test != "workload" && test != "gaps" && test != "acq_2001" && test != "acq_2004" && test != "rate_2100"
         && test != "rate_1995" && test != "resets" && test != "reset_alone" && test != "run_restart"
-        && test != "xy_offset" && test != "apb_map") begin
+        && test != "xy_offset" && test != "apb_map" && test != "reset_defaults") begin
       fail($sformatf("unknown test %s", test));
       finish_bench();
     end
@@ -2071,4 +2190,13 @@ module menkent_tcr_tb;
     end
   end
 
+  initial begin
+    wait (dispatched);
+    if (test == "reset_defaults") begin
+      test_reset_defaults();
+      wait_cycles(4);
+      finish_bench();
+    end
+  end
+
 endmodule
