Menkent-TCR specification
=========================

Menkent-TCR recovers symbol timing and carrier phase for one digital subcarrier of a
200G coherent receiver. It takes equalized dual-polarization samples at just over two
samples per symbol, resamples them at the recovered timing, removes the carrier phase
and delivers derotated 16QAM symbols to the demapper. One extended Kalman filter with
four states (sampling phase, clock drift, carrier phase, carrier frequency) closes both
loops. The block is one flat level, ``menkent_tcr``, with eight SRAM macros, and the
chip tiles 16 instances of it.

The ports and registers are specified in the Menkent-TCR interface document. This
document specifies the function, the pipeline and the physical plan. The units' own
sections follow at the end.

Function
--------

Every clk_core cycle can carry one input word of four samples per polarization, 8-bit
I and Q. A word is taken only when ``sample_valid`` is high. The interpolator keeps the
previous accepted word beside the current one, so each of its four output positions
sees a window of eight samples per polarization. A phase accumulator places the
sampling instants half a symbol apart at the recovered timing. Each instant is computed
by a four-tap FIR whose 64-phase coefficients come from one coefficient bank per output
position, and the same coefficients serve both polarizations.

At 2.0 to 2.1 samples per symbol a word normally yields four instants, two symbol
centres and two midpoints, and occasionally three. The lane stage steers them into two
symbol lanes and two midpoint lanes per polarization. The Gardner detector forms the
timing error from those lanes before derotation, because it does not depend on the
carrier phase. Beside it, the detector forms a strobe margin whose mean is negative
while the instants lie more than a quarter symbol from the symbol centres, and the
Kalman filter holds the timing gain at its start value while an average of that margin
is negative, until the average has been non-negative for 32 blocks in a row. The derotator multiplies each symbol by the conjugate phasor from
its cosine and sine table. The X tables are addressed by the carrier phase of the symbol
and the Y tables by that phase plus the tracked X to Y offset, so one read and one
complex multiply remove both. The slicer takes the 16QAM decision and forms the carrier
observation of each polarization from one real component of its diagonal symbols, which
have no false lock point within a quarter turn. As in the XY-EKF of "Dual-Polarization
Carrier Phase Recovery Algorithm Based on Simplified Extended Kalman Filter" (section
2), the filter tracks the X phase and a separate loop the X to Y offset.

The error accumulator sums the observation terms of one clk_div4 period (a block of
four input words, eight symbols per polarization at the full rate). For each block the
Kalman filter receives the weighted innovation sums and the weight sums, so one scalar
reciprocal per covariance block forms the gain. The filter returns a timing correction
and the clock drift to the phase accumulator, and a carrier phase correction and the
carrier frequency to the derotator. A slow first-order loop tracks the X to Y phase
offset.

The symbol packer collects two clk_core cycles of derotated symbols into one clk_div2
word of four slots per polarization, each with a valid bit. Throughput is up to two
symbols per polarization per clk_core cycle, 2.125 GBd at the 1,062.5 MHz grade and
2.25 GBd at the 1,125 MHz grade (Speed grades).

Gaps
~~~~

An input gap holds only the sample window, the phase accumulator's advance and the
parity of the next instant. Every later stage keeps moving with valid bits, so every
symbol has the same latency whatever the gaps. Kalman corrections are added in their
scheduled cycle in a gap too, so a gap neither loses a correction nor delays it.

Supported rate
~~~~~~~~~~~~~~

The supported range is 2.0 < samples per symbol <= 2.1 (1.0 < STEP <= 1.05 samples per
output instant). Below it the instants outrun the window, an instant that falls more
than one sample behind is dropped, and the sticky STATUS.DROP bit is set.

Pipeline
--------

The table gives the register stages for a word captured in the input register at edge
*t* of clk_core. Stage E\ *k* is the register loaded at edge *t* + *k*. Blocks are
aligned to the divider, so block *b* holds the words captured at edges 4\ *b* to
4\ *b* + 3 counted from the first accepted edge, at which the divider value d is 0.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Stage
     - Registered content
     - Unit
   * - E0
     - input register
     - interpolator
   * - E1
     - window, sampling instants, tap selection; coefficient address latched by the macros
     - interpolator
   * - E2
     - coefficient words
     - interpolator
   * - E3
     - products
     - interpolator
   * - E4
     - partial tap sums
     - interpolator
   * - E5
     - interpolated samples, rounded and saturated
     - interpolator
   * - E6
     - symbol and midpoint lanes; table addresses latched by the macros
     - lane_steering, derotator
   * - E7
     - cosine and sine words
     - derotator
   * - E8
     - derotation products
     - derotator
   * - E9
     - derotated symbols
     - derotator
   * - E10
     - decisions and decision errors
     - slicer
   * - E11
     - observation terms, Gardner sum and strobe margin per word
     - slicer, timing_detector
   * - 4b + 15
     - block sums of block *b*
     - error_accumulator
   * - 4b + 16
     - block sums taken by the filter (clk_div4 edge)
     - kalman_filter, offset_tracker
   * - 4b + 20
     - filter states and corrections (next clk_div4 edge)
     - kalman_filter, offset_tracker
   * - 4b + 21
     - copies of the states beside each consumer
     - interpolator, derotator
   * - 4b + 24
     - timing correction added to the phase accumulator, drift made active
     - interpolator
   * - 4b + 25
     - carrier correction added to the carrier phase, frequency and offset made active
     - derotator

Recovery loop latency
~~~~~~~~~~~~~~~~~~~~~

The recovery loop runs from the edge that captures a word in the interpolator's input
register to the edge that captures the first word whose sampling instants use a Kalman
update containing that word's symbols. The first word of block *b* is captured at
4\ *b* and the first word to use the update of block *b* at 4\ *b* + 24, so the loop
latency is 24 clk_core cycles against the specification's limit of 28. The correction
is added at a block boundary on purpose. Every block then sees either all or none of a
given correction, which keeps the pending-correction terms of the filter exact. The
carrier loop closes four cycles earlier, at the first word of block *b* + 5.

Input-to-output latency
~~~~~~~~~~~~~~~~~~~~~~~

The symbols of a word reach ``symbol_data`` 10 clk_core cycles after the word's capture
edge when the word is captured at an even divider value, and 11 cycles after it at an
odd one. The latency does not depend on gaps, on the cycle of the reset release or on
the cycle at which RUN is set.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Registers
   * - clk_core
     - port, west edge
     - 941.176 ps
     - 30 ps
     - datapath, accumulators, registers, reset tree
   * - clk_div2
     - clock gate on the clk_core tree, open at d = 1 and 3
     - 1882.353 ps
     - 60 ps
     - symbol output word
   * - clk_div4
     - clock gate on the clk_core tree, open at d = 3
     - 3764.706 ps
     - 120 ps
     - kalman_filter, offset_tracker
   * - pclk
     - port, west edge, asynchronous
     - 10 ns
     - 300 ps
     - APB slave and its side of the handshake
   * - scan_clk
     - port, west edge, shift mode only
     - 10 ns
     - 300 ps
     - every register in shift mode

Hold uncertainty is 10 ps on every clock. The divided clocks are gated copies of the
clk_core tree, so their rising edges follow clk_core's by one gate delay and the tree is
balanced across all three. Paths between clk_core and the divided clocks are timed at
one clk_core period in both directions, which is the default relation of the generated
waveforms, so no multicycle path is set. Each transfer into a slower clock is loaded in
the clk_core cycle that ends on that clock's edge, and the divider value tells the logic
which cycle that is.

``rst_n`` resets every clk_core, clk_div2 and clk_div4 register through a two-stage
synchronizer and a fan-out of one register per floorplan region, so the release reaches
every register in the same cycle. The divider gates stay open during the reset, so the
divided-clock registers take the same synchronous reset. ``presetn`` resets the APB
state machine and its side of the handshake only.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every setting returns to its reset value, RUN clears, the pipeline empties, the
       divider restarts from zero. The coefficient banks and trig tables keep their
       contents. The APB side completes every access with ``apb_pslverr`` while the core
       is in reset.
   * - ``presetn`` alone
     - The access in flight is abandoned and no setting changes. No access is accepted
       until the pclk logic is out of reset and the handshake has closed.

Speed grades
------------

The block was specified for clk_core at 1,062.5 MHz, and release 1.3 adds a second
speed grade at 1,125 MHz, at which every subcarrier runs at 2.25 GBd per polarization.
The chip selects the grade by the clock that it supplies. Ports, pins, outline,
registers, memories and latencies in cycles are the same at both grades. The layout is
closed at the 1,125 MHz grade from synthesis on, and one final database, netlist, GDS,
abstract and set of timing models serve both grades. The periods under Clocks and
resets are those of the 1,062.5 MHz grade.

.. list-table::
   :header-rows: 1

   * - Grade
     - clk_core
     - clk_div2
     - clk_div4
     - pclk and scan_clk
     - Functional constraints
     - Sign-off configuration and limits
   * - 1,062.5 MHz
     - 941.176 ps
     - 1882.353 ps
     - 3764.706 ps
     - 10 ns
     - constraints/func.sdc
     - signoff/menkent_tcr.toml, signoff/menkent_tcr.limits.toml
   * - 1,125 MHz
     - 888.889 ps
     - 1777.778 ps
     - 3555.556 ps
     - 10 ns
     - constraints/func_1125mhz.sdc
     - signoff/menkent_tcr_1125mhz.toml, signoff/menkent_tcr_1125mhz.limits.toml

Every other limit is the same at both grades. The port budgets are absolute delays, and
the bench figures count cycles. The limits of one clk_core period follow the grade's
period (941.176 or 888.889 ps). They apply to the paths between clk_core and the divided
clocks, to the reset inputs and to the APB crossings. ``symbol_phase`` has half a
clk_core period, 470 ps at 1,062.5 MHz and 444 ps at 1,125 MHz. The IR drop limit of 3%
per rail applies at each grade's workload power, with the workload run at that grade's
clk_core period. Shift mode and its constraints (constraints/shift.sdc) are the same at
both grades.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - clk_core, clk_div2, clk_div4, pclk
     - scan_mode = 0, scan_en = 0
   * - shift
     - scan_clk through both clock muxes, every clock gate open
     - scan_mode = 1, scan_en = 1

Size
----

TAPS, the interpolator's tap count, was set at the first full synthesis. The whole
block came to 244,174 cells at four taps and 238,437 at three, most of either in a first
Kalman filter that kept full-width intermediates. Three taps came nearer the planned
50,000 cells and is the design's value, with the fakeram7_64x21 banks. Its interpolation
error is -30.8 dB against -36.2 dB at four taps (``python3 -m model.coefficients``). The
Kalman filter was then rebuilt with block floating-point covariances and one datapath
per covariance stage shared by both loops. The table gives the counts of the flow's
synthesis (``make synth``, commit 686cc4f), with buffers and ties included. The block is
about twice the planned size. The Kalman filter holds most of the excess, and the
derotator, the timing detector and the interpolator the rest.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate (TAPS = 4)
     - Synthesized (TAPS = 3)
   * - interpolator, with its phase accumulator
     - 21,000
     - 25,963
   * - lane_steering
     - 2,000
     - 674
   * - timing_detector
     - 1,500
     - 7,815
   * - derotator, with its carrier phase loop
     - 6,500
     - 17,180
   * - slicer
     - 3,500
     - 1,608
   * - error_accumulator
     - 1,000
     - 836
   * - kalman_filter
     - 11,000
     - 45,694
   * - offset_tracker
     - 1,000
     - 809
   * - symbol_packer
     - 1,000
     - 691
   * - apb_interface
     - 2,500
     - 4,269
   * - clock_reset
     - 200
     - 33
   * - total
     - 50,200
     - 105,567

The standard cells cover 13,214 um2 and the eight macros 1,651 um2 (four 64x21 banks of
5.51 by 11.2 um and four 256x32 tables of 8.36 by 42 um).

Floorplan
---------

The core is sized for the specification's starting utilization of 52% of cells and
macros, as a 5:1 strip: (13,214 + 1,651) / 0.52 = 28,590 um2, or 382.6 by 74.8 um, and
the die adds a margin of 1.08 um (four rows) on every side, 384.75 by 76.95 um. The
north and south edges abut the neighbouring instances and carry no pins.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Share of the core width
     - Content
   * - west pins
     -
     - APB and pclk in the north 34% of the edge, samples, clk_core and rst_n in the
       middle, scan in the south 18%
   * - input and FIR
     - 0 to 44%
     - input register, window, phase accumulator, the coefficient bank column, FIR bands
   * - loop
     - 44 to 71%
     - lane steering, timing detector, Kalman filter, offset tracker
   * - derotation
     - 71 to 91%
     - derotator with its tables, the X pair against the north edge at 73% and the Y pair
       against the south edge at 85%
   * - output
     - 91 to 100%
     - slicer, error accumulator, symbol packer, output registers at the east pins

The regions follow the data flow and are not fenced. The four coefficient banks stand
in a column at 7% of the core width, 5 um apart, mirrored so that their pins face east
toward the FIR bands. Each pair of trig tables stands back to back with the pins of one
table facing west and of the other facing east. Every macro starts 1 um east of an M5
strap pair, so that no strap runs along a macro edge. Signals route on M2 to M7, since
M1 holds only the cell pins, and M8 and M9 carry power alone, with the block's power
pins on M9.

.. include:: units/interpolator.rst
.. include:: units/carrier_path.rst
.. include:: units/kalman_filter.rst
.. include:: units/model.rst
.. include:: units/testbench.rst
.. include:: units/implementation.rst
