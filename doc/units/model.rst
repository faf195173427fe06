Reference model and test signals
--------------------------------

The reference model (model/menkent_tcr.py) is the cycle model of the whole block. It
holds one instance of each unit model and connects them as the RTL top does, so its
output symbols, slot valid bits and STATUS.DROP are exact at the ports. The testbench
vectors in tb/vectors/ are made by model/vectors.py from the test signals of
model/signal.py and the memory tables of model/coefficients.py. Python 3 with numpy is
all the model needs, and every signal is generated from a fixed seed.

Composition
~~~~~~~~~~~

Every unit model keeps its registers and presents them in ``outputs``, keyed by the RTL
port names. Its ``edge`` method applies one rising clock edge with the input values of
the cycle before that edge. For each clk_core edge the top reads the outputs of every
unit, forms the inputs of each unit from them, from the register settings, ``run`` and
the divider value of the cycle before the edge, and only then applies the edges. No
unit sees a value that another unit loads at the same edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Edges applied
   * - interpolator, lane_steering, timing_detector, derotator, slicer, error_accumulator
     - every clk_core edge
   * - kalman_filter, offset_tracker
     - the edges that make d = 0 (clk_div4)
   * - symbol_packer
     - every clk_core edge, and its output register loads at the edges that make d even
       (clk_div2)

Units connect by equal port names, except for the connections below, which the RTL top
makes with the same bit selections.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Source
   * - derotator ``symbol_lane_x``
     - lane steering ``symbol_lane_data`` bits [59:40] and [19:0] (X I and Q of lanes 1
       and 0)
   * - derotator ``symbol_lane_y``
     - ``symbol_lane_data`` bits [79:60] and [39:20]
   * - error_accumulator ``timing_error_sum``, ``timing_error_count``
     - timing_detector ``timing_sum``, ``timing_count``
   * - symbol_packer ``divider_odd``
     - bit 0 of the divider value

The model starts with the memories loaded and the settings applied, and clocks 64
edges with ``run`` low. That is more than the 32 cycles between a stop and IDLE, so
every unit is in its start state, the filter's gain register included. ``run`` rises
at the last of these edges, t\ :sub:`0` − 1 with d = 3, and line 0 of the stimulus is
captured at t\ :sub:`0`. Edges are numbered from t\ :sub:`0`. After the last line the
model clocks 32 more edges with ``sample_valid`` low, which empties the pipeline.

At every edge that makes d even the model takes the output register. Each valid slot
*s* of X (0 to 3) gives one symbol, the 32-bit word {Y slot *s* + 4, X slot *s*}, in
slot order. Slots 0 and 1 belong to the word captured 11 edges before that edge and
slots 2 and 3 to the word captured 10 edges before it. STATUS.DROP is the OR of
``drop_event`` over the segment.

The open-loop model is the same model with ``timing_correction`` held at zero at the
interpolator's input. The filter, the drift and the carrier loop run as in the closed
loop, so the two models part exactly at the first word whose instants use a non-zero
timing correction.

Test signal
~~~~~~~~~~~

Each polarization carries independent 16QAM symbols with the levels ±1 and ±3 in each
component, shaped by a raised-cosine pulse with roll-off 0.25 truncated at ±24
symbols. This is the signal after the equalizer and matched filter, free of
intersymbol interference at the symbol centres. Sample *n* is taken at

.. math::

   t_n = \tau_0 + \frac{n}{r} + \frac{\delta}{2000}\Bigl(\frac{n}{r}\Bigr)^2

symbols, where *r* is the rate in samples per symbol, τ\ :sub:`0` the timing offset and
δ the clock drift, the relative change of the sample period per 1,000 symbols. The
datapath starts with its first instant at the first sample, so a positive
τ\ :sub:`0` is an initial timing error with the instants late.

Both polarizations are rotated by 2π\ *f*\ *t* + *w*\ (*t*), with the carrier frequency
offset *f* in turns per symbol and a random-walk phase noise *w* of variance σ\ :sup:`2`
per symbol. Y is rotated by the fixed X to Y offset ψ\ :sub:`0` as well. Complex
Gaussian noise is added to each sample with a variance of *E*\ :sub:`s`/SNR, where
*E*\ :sub:`s` = 10 is the mean symbol energy. One level is 24 input LSBs, so the
constellation corners sit at 72 LSBs and leave room for the pulse overshoot, and the
samples are rounded and limited to 8 bits. In the derotated symbols (half LSBs) a level
is 48, which is the slicer scale A. In reset_defaults a level is 32 input LSBs, and 64
in the derotated symbols, which is the reset SLICER_SCALE. The data of a cycle with
``sample_valid`` low is a random word, which the block must ignore.

Memory tables
~~~~~~~~~~~~~

The coefficient table is the minimum mean square error interpolator for the signal
above, designed for its raised-cosine spectrum at 2.05 samples per symbol. Phase *p*
is designed for the centre of its bin, the fraction (*p* + 0.5)/64. The taps sit at
offsets −1, 0, 1 and 2 samples from the sample at or below the instant (−1, 0 and 1 at
TAPS = 3), as the interpolator places them. Each row is constrained to a gain of 1 at
DC, so the symbol amplitude does not depend on the phase, rounded to 7 bits (1.0 = 64,
limited to −64 to 63), and the taps that rounded furthest are moved by one LSB until
the row sums to exactly 64.

The cosine and sine table holds round(16384 cos(2π\ *k*/256)) in bits [15:0] and
round(16384 sin(2π\ *k*/256)) in bits [31:16] of word *k*.

.. table:: Interpolation error of the quantized table, relative to the signal power
   (``python3 -m model.coefficients``)

   ===================  ========  ========
   Samples per symbol   TAPS = 4  TAPS = 3
   ===================  ========  ========
   2.001                −36.2 dB  −30.8 dB
   2.004                −36.2 dB  −30.8 dB
   2.1                  −37.2 dB  −32.0 dB
   ===================  ========  ========

Register settings
~~~~~~~~~~~~~~~~~

Every traffic test except reset_defaults writes the registers below before RUN. The
noise constants, the start covariances, OFFSET_GAIN, INIT_FREQUENCY and INIT_DRIFT keep
their reset values. reset_defaults writes no register before RUN, so it runs with the
reset values of the last column, TIMING_SCALE and TIMING_R (0x0200_0000) included.

.. list-table::
   :header-rows: 1
   :widths: 18 16 40 26

   * - Register
     - Value
     - Reason
     - reset_defaults (reset value)
   * - STEP
     - per test
     - the nominal rate of the test divided by 2, with 24 fraction bits
     - 1.002 (0x0100_8312)
   * - SLICER_SCALE
     - 48 (0x030)
     - one level of the test signal in half LSBs
     - 64 (0x040)
   * - TIMING_SCALE
     - −4194 (0xEF9E)
     - −2\ :sup:`25`/8000, for a Gardner slope of 8,000 per sample
     - −2048 (0xF800)
   * - CARRIER_SCALE
     - 13907 (0x3653)
     - 2\ :sup:`22`/(2π·48)
     - 10430 (0x28BE)

The Gardner slope of the test signal, the mean term of the timing detector per sample
of timing error with the timing loop open, is 7,806 per sample at TAPS = 3
(``python3 -m model.vectors --slope``). The scale uses 8,000, which changes only the
bandwidth of the timing loop, by 2.4%.

Tests
~~~~~

Every traffic test except reset_defaults, acq_2004 seg3, seg4 and seg6 to seg15 and
xy_offset seg1 to seg12 uses an SNR of 26 dB and a phase noise of σ = 0.004 rad per
square root of a symbol. acq_2004 seg6 to seg15 take 26 dB without phase noise. reset_defaults takes the SNR of 20 dB and the
linewidth times symbol period of 1e-5 (σ = 0.0079 rad) of the tracking run in the Kalman
filter section. The rate is the nominal rate changed by the clock offset, which the
drift state must take up.

.. list-table::
   :header-rows: 1
   :widths: 13 9 13 10 10 10 35

   * - Test
     - Words
     - Rate, clock offset
     - STEP
     - τ\ :sub:`0` (symbols)
     - *f* (turns per symbol)
     - Purpose
   * - workload
     - 5000
     - 2.004, +40 ppm, δ = 4e-6
     - 1.002
     - 0.3
     - 2e-4
     - a valid word in every cycle, throughput and acquisition
   * - gaps
     - 2800
     - 2.004, −60 ppm
     - 1.002
     - −0.3
     - −1e-4
     - 24 gaps of 1 cycle, 24 of 3, 9 of 4 and one of 1,000, in 3,932 cycles; every
       4-cycle gap follows the first word of a block
   * - acq_2001
     - 2 × 2000
     - 2.001, +100 ppm
     - 1.0005
     - 0.35, −0.35
     - 1e-4
     - acquisition near the low end of the rate range, both signs of timing error
   * - acq_2004
     - 2 × 2000, 1000
     - 2.004, −150 ppm
     - 1.002
     - 0.35, −0.35, 0.2
     - −2e-4
     - acquisition at the nominal rate, both signs of timing error, then other noise
       settings and a timing covariance that settles at the smallest exponent
   * - acq_2004 seg3
     - 3000
     - 2.004
     - 1.002
     - 0.3
     - 0
     - carrier turned by 28 degrees, no phase noise; decisions judged against the
       transmitted symbols from block 300
   * - acq_2004 seg4
     - 3000
     - 2.004, +29 ppm
     - 1.002
     - 0.519
     - 1.3e-4
     - timing near half a symbol, no phase noise, 28.6 dB, each cycle after word 24
       invalid with a probability of 0.2; judged as seg3
   * - acq_2004 seg5
     - 2000
     - 2.004, −77 ppm
     - 1.002
     - 0.19
     - −2.5e-4
     - CARRIER_P1 = 0xFFFF_FFFF, under which the carrier's *X*\ :sub:`00` sum is
       negative at one update; judged as seg3
   * - rate_2100
     - 2500
     - 2.1, +150 ppm
     - 1.05
     - 0.25
     - 1e-4
     - the top of the rate range
   * - rate_1995
     - 1500
     - 1.995
     - 0.9975
     - 0.2
     - 0
     - below the range, DROP must set
   * - resets
     - 300
     - 2.004
     - 1.002
     - 0.3
     - 0
     - the segment replayed after each of 20 releases of ``rst_n``
   * - reset_alone
     - 2 × 800
     - 2.004
     - 1.002
     - 0.25, −0.3
     - 0
     - traffic around each reset alone
   * - run_restart
     - 2 × 1000
     - 2.004, +30 ppm
     - 1.002
     - −0.3, 0.3
     - 0
     - the segments before and after RUN is cleared and set
   * - xy_offset seg0
     - 3500
     - 2.004, −20 ppm
     - 1.002
     - 0.2
     - 5e-4
     - X to Y offset ψ\ :sub:`0` = 0.3 rad, taken up by the offset tracker
   * - xy_offset seg1 to seg8
     - 40
     - constant
     - 1.002
     -
     -
     - every X lane at (25, 24), (28, 24), (24, 25), (24, 28) with Y at (24, 24), then
       Y at those values with X at (24, 24); the phase after update 10 judged
   * - xy_offset seg9 to seg12
     - 640
     - 2.004
     - 1.002
     - 0
     - 0
     - every register at its reset value, one level of 32 LSBs, no noise, Y turned by
       +0.03, −0.03, +0.02 and −0.02 turns, the carrier within 4 degrees of a lock
       point; the offset's time constant judged
   * - acq_2004 seg6 to seg15
     - 400
     - 2.004
     - 1.002
     - 0 to 0.4
     - 0
     - ten timing starts, carrier within 10 degrees of a lock point, no phase noise;
       the update from which θ has settled judged
   * - apb_map
     - none
     -
     -
     -
     -
     - register and memory map only
   * - reset_defaults
     - 4000
     - 2.004, +200 ppm
     - 1.002
     - 0.2
     - 5e-4
     - traffic with every setting at its reset value, one level of 32 LSBs, SNR 20 dB

The carrier loop starts from INIT_FREQUENCY = 0 in every test, and the frequency
offsets stay within 5e-4 turns per symbol. The X to Y offset of xy_offset seg0 is within the
range that the carrier observation of both polarizations pulls in together
with that frequency offset.

reset_defaults has weaknesses that the other traffic tests do not share. At 32 LSBs
per level 10.0% of its complex input samples (10.3% in X) have a component at the 8-bit
limit, against 0.37% in workload, and this is why the other tests use 24 LSBs. Its
Gardner slope is 15,655 per sample (3.82\ *A*\ :sup:`2`), against the
3.98\ *A*\ :sup:`2` of the Kalman filter section. This was measured outside the
committed scripts, with the open-loop method of ``--slope`` at 32 LSBs per level and the
reset settings. The ideal TIMING_SCALE for this signal is then −2143, and 0xF800 sets
the timing loop's gain 4.4% below that of the ideal scale. Its windows meet the lock
limits of the Results section only late in the segment.

Vector files
~~~~~~~~~~~~

Each test has a folder tb/vectors/<test>/, and a test of several segments holds seg0/,
seg1/ and so on, each complete and each played from the start state. Every file is
``$readmemh`` text with one value per line, and its first line is a comment naming the
command that regenerates it. Icarus and Verilator both accept this comment.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - File
     - Width
     - Content
   * - config.hex
     - 44 bits
     - {address[11:0], data[31:0]}, the register writes applied before RUN
   * - coef.hex
     - 28 bits
     - 64 coefficient words, tap *j* in bits [7\ *j* + 6 : 7\ *j*], the bits above
       7·TAPS zero
   * - trig.hex
     - 32 bits
     - 256 trig words
   * - stim.hex
     - 129 bits
     - {``sample_valid``, ``sample_data``} for every clk_core cycle from t\ :sub:`0`
   * - expect.hex
     - 32 bits
     - every output symbol in order, {Y slot, X slot}
   * - openloop.hex
     - 32 bits
     - the same from the open-loop model
   * - meta.hex
     - 32 bits
     - 8 or 9 words: stimulus lines, expected symbols, open-loop symbols, index of the
       first symbol that differs between the two (0xFFFFFFFF if none), STATUS.DROP at
       the end of the segment, the acquisition deadline in blocks and the lines of
       truth.hex (zero where there is none), the lines of telemetry.hex (zero where
       there is none), and in the offset segments Y's turn against X in 2\ :sup:`−24`
       turns
   * - truth.hex
     - 32 bits
     - the transmitted symbols of an acquisition segment, levels ±1 and ±3 in the slot
       format
   * - telemetry.hex
     - 80 bits
     - {θ[31:0], φ[23:0], ψ[23:0]} after updates 1 to the last that the segment's words
       complete, one line each

The apb_map folder holds config.hex, coef.hex and trig.hex only. Its settings are
random values of each field, with STEP kept inside the supported range and
CONTROL.READ_COPY = 2, and its memory words are random, so every field and bit of both
memories sees a value unlike its neighbours. The config.hex of reset_defaults holds
only its comment line.

``make model`` regenerates tb/vectors/ (about 20 s). ``make model-check`` regenerates
the resets test into build/model/check/ and compares it with the committed copy (about
1 s). The generator exits with an error when a segment's DROP differs from the
expected value or when its loop latency, as defined below, is not 24 cycles.
``python3 -m model.vectors --taps 4`` writes the vectors for TAPS = 4. The committed
vectors are for TAPS = 3 and were generated with numpy 2.4.

Loop latency at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The loop latency is measured from the ports by comparing the output symbols with the
open-loop stream. The first symbol that departs from it is mapped back to the word it
belongs to by the input-to-output latency (10 cycles for a word captured at even d, 11
at odd d), and the capture edge of that word minus t\ :sub:`0`, the capture edge of the
first word of block 0, is the latency. It equals the schedule's 24 cycles when the
timing correction of block 0 changes at least one symbol of the word captured at
t\ :sub:`0` + 24. A small correction can leave every symbol of that word unchanged
after rounding, and the figure then reads one or more cycles high. The generator
checks the condition in every segment.

Word 0 of a segment never forms a Gardner term. Its first instant lies on its first
sample, so it holds one symbol and one midpoint and no earlier symbol exists. A gap
right after word 0 would therefore leave block 0 without a timing correction and move
the first departure to block 1, 28 cycles. In the gaps test the first 4-cycle gap
follows word 4, the first word of block 1, and the latency still reads 24.

Results
~~~~~~~

The symbols of each segment are compared with the transmitted symbols after the symbol
offset and the quarter-turn rotation of each polarization are found from the second
half of the segment. The decisions use the slicer's thresholds at the output scale.
For windows of 128 symbols, every 64 symbols, a least-squares fit of the output on the
symbol and its two neighbours gives the phase error (the angle of the symbol's
coefficient) and the timing error (the neighbours' coefficients over the slope of the
pulse). A segment is locked from the end of the first window after which every window
of both polarizations has a timing error below 0.05 symbols and a phase error below
5 degrees. The lock edge is the capture edge of the word of that window's last symbol.
The rms errors are over the second half of the segment. Symbols per cycle count the
symbols of the words captured from t\ :sub:`0` + 64 to 16 cycles before the last word,
as the testbench does. The table is printed by ``python3 -m model.vectors --measure``
on the model of commit d66aec2.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 9 9 9 9 9 7 7

   * - Segment
     - Symbols per cycle
     - Locked from edge
     - Error-free from edge
     - Errors after lock
     - Timing error (symbols rms)
     - Phase error (degrees rms)
     - EVM (dB)
     - DROP
     - Loop latency
   * - workload
     - 1.9961
     - 129
     - 44
     - 0
     - 0.0428
     - 1.29
     - −21.5
     - 0
     - 24
   * - gaps
     - 1.4130
     - 137
     - 68
     - 0
     - 0.0260
     - 0.99
     - −23.5
     - 0
     - 24
   * - acq_2001 seg0
     - 1.9990
     - 129
     - 47
     - 0
     - 0.0319
     - 1.12
     - −22.7
     - 0
     - 24
   * - acq_2001 seg1
     - 1.9990
     - 129
     - 77
     - 0
     - 0.0225
     - 1.11
     - −23.5
     - 0
     - 24
   * - acq_2004 seg0
     - 1.9969
     - 353
     - 113
     - 0
     - 0.0220
     - 1.28
     - −23.5
     - 0
     - 24
   * - acq_2004 seg1
     - 1.9964
     - 482
     - 68
     - 0
     - 0.0269
     - 1.28
     - −23.3
     - 0
     - 24
   * - acq_2004 seg2
     - 1.9967
     - 129
     - 33
     - 0
     - 0.0272
     - 0.63
     - −23.3
     - 0
     - 24
   * - acq_2004 seg3
     - 1.9962
     - 289
     - 131
     - 0
     - 0.0306
     - 0.33
     - −23.6
     - 0
     - 24
   * - acq_2004 seg4
     - 1.6280
     - 391
     - 278
     - 0
     - 0.0277
     - 0.28
     - −25.1
     - 0
     - 24
   * - acq_2004 seg5
     - 1.9964
     - 417
     - 24
     - 0
     - 0.0338
     - 1.30
     - −22.6
     - 0
     - 24
   * - rate_2100
     - 1.9045
     - 135
     - 28
     - 0
     - 0.0258
     - 0.98
     - −23.7
     - 0
     - 24
   * - rate_1995
     - 2.0000
     - –
     - 1499
     - –
     - 9.2226
     - 80.42
     - 1.6
     - 1
     - 24
   * - resets
     - 2.0000
     - 129
     - 66
     - 0
     - 0.0282
     - 0.52
     - −23.4
     - 0
     - 24
   * - reset_alone seg0
     - 1.9972
     - 97
     - 28
     - 0
     - 0.0356
     - 1.08
     - −22.5
     - 0
     - 24
   * - reset_alone seg1
     - 1.9958
     - 129
     - 49
     - 0
     - 0.0270
     - 1.88
     - −22.2
     - 0
     - 24
   * - run_restart seg0
     - 1.9957
     - 161
     - 62
     - 0
     - 0.0176
     - 1.15
     - −23.9
     - 0
     - 24
   * - run_restart seg1
     - 1.9967
     - 129
     - 63
     - 0
     - 0.0293
     - 1.16
     - −22.9
     - 0
     - 24
   * - xy_offset seg0
     - 1.9962
     - 642
     - 327
     - 0
     - 0.0294
     - 1.22
     - −23.0
     - 0
     - 24
   * - reset_defaults
     - 1.9957
     - 3496
     - 3998
     - 4
     - 0.0346
     - 2.48
     - −18.1
     - 0
     - 24

The workload delivers 1.996 symbols per polarization per clk_core cycle at 2.004
samples per symbol, against the specification's 1.99. Every acquisition and rate test
decides every symbol correctly from edge 278 on, locks its timing and carrier by edge
482 and leaves DROP clear. xy_offset seg0 locks once the offset tracker has taken up
the X to Y offset, after 642 cycles. In rate_1995 the instants outrun the window from the first
words, DROP sets, and the symbols carry no meaning. The gaps test counts its
gap cycles in the throughput, and its rate per valid word is the workload's. At 20 dB
SNR reset_defaults still makes decision errors near the end of its segment.

The telemetry segments, xy_offset seg1 to seg12 and acq_2004 seg6 to seg15, are short
and are judged by their telemetry rather than by the measures of this table. For them
``--measure`` prints the phase after update 10, the update at which ψ reaches 1 − 1/e
of Y's turn and the update from which θ has settled, with the median over the ten
timing starts. The figures and rules are given in Testbench, Telemetry.
