Interpolator, lane steering and timing detector
-----------------------------------------------

The interpolator resamples both polarizations at the recovered timing. It registers
each input word, keeps the previous accepted word beside it as an eight-sample window,
and places up to four sampling instants per word with a phase accumulator. Each instant
is an output position. Position *k* reads its coefficient word from its own coefficient
bank *k*, and the same taps serve both polarizations. The lane steering stage sorts the
positions into two symbol lanes and two midpoint lanes, and the timing detector forms the
Gardner error of each word from those lanes.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Quantity
     - Bits
     - Format
   * - input sample (I or Q)
     - 8
     - signed integer
   * - coefficient tap
     - 7
     - signed, 1.0 = 64, tap *j* of a word in bits [7\ *j* + 6 : 7\ *j*]
   * - interpolated sample *y*
     - 10
     - signed, one unit is half an input LSB
   * - STEP (``step``)
     - 26
     - unsigned, 24 fraction bits, input samples per output instant
   * - drift (``drift``, ``init_drift``)
     - 20
     - signed, 24 fraction bits, samples per output instant
   * - timing correction (``timing_correction``)
     - 28
     - signed, 24 fraction bits, samples
   * - step *s*
     - 28
     - signed, 24 fraction bits
   * - advance *A*\ :sub:`k`
     - 30
     - signed, 24 fraction bits
   * - position tau
     - 30
     - signed, 24 fraction bits, samples after the oldest sample of the current word
   * - target position *P*
     - 32
     - signed, 24 fraction bits, same origin as tau
   * - Gardner sum per word
     - 24
     - signed integer, products of interpolated samples

Every sum of the phase accumulator wraps to the width of its register. In the supported
range no value comes near its limit.

Input register and window
~~~~~~~~~~~~~~~~~~~~~~~~~

The input register loads ``sample_data`` at every edge with ``sample_valid`` high, and
its valid bit takes ``sample_valid`` AND ``run`` at every edge. Lane *n* holds bits [16\ *n* + 15 : 16\ *n*], I in the
low byte and Q in the high byte. Lanes 0 to 3 are polarization X and lanes 4 to 7 are
polarization Y, lane 0 and lane 4 the oldest.

The window holds eight samples per polarization, *w*\ [0] to *w*\ [7], oldest first.
When the input register holds a valid word, the window shifts by four at the next edge:
*w*\ [0..3] takes the old *w*\ [4..7] and *w*\ [4..7] takes the word's four samples. A
word that is not valid leaves the window as it is. While ``run`` is low the window is
cleared to zero.

Positions measure time in input samples from *w*\ [4], the oldest sample of the word
being processed, so the instant *t* lies between *w*\ [4 + ⌊t⌋] and
*w*\ [5 + ⌊t⌋]. Instants from -3 up to, but not including, 2 can be interpolated.

Phase accumulator
~~~~~~~~~~~~~~~~~

The phase accumulator is a one-cycle loop. It holds the position tau of the next
instant, the target position *P*, and the parity bit ``next_symbol`` (1 when the next
instant is a symbol centre). *P* is tau plus the timing corrections that are still
pending (*C* = *P* − tau). Instants alternate between symbol centres and midpoints, half
a symbol apart.

Step and advances
^^^^^^^^^^^^^^^^^

The step is *s* = STEP + drift. The accumulator does not add *s* in its loop. It adds
advances *A*\ :sub:`k` = *k*\ ·\ *s* − 4 for *k* = 1 to 5 (and *A*\ :sub:`0` = −4), which
are held in registers and reloaded once per block. The drift comes from the Kalman
filter's ``drift`` output and passes these registers:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge (divider value after it)
     - Action
   * - d = 1 (capture)
     - The drift register takes ``drift`` while ``run`` is high and ``init_drift`` while it
       is low. The correction register takes ``timing_correction``.
   * - every edge
     - *s* = STEP + drift register, then the next advances *k*\ ·\ *s* − 4 one edge later
   * - d = 3
     - The applied-correction register *D* takes the correction register while ``run``
       is high, and 0 at every other edge.
   * - d = 0 (apply)
     - The advances *A*\ :sub:`1` to *A*\ :sub:`5` take the next advances.

The Kalman filter's outputs are clk_div4 registers that change at edges with d = 0, so
they are stable at the capture edge. For the update of block *b*, loaded by the filter
at edge 4\ *b* + 20, the capture edge is 4\ *b* + 21 and the apply edge is
4\ *b* + 24. The correction is added into *P* at the apply edge through *D*, and the
word captured at 4\ *b* + 24 is the first whose instants are placed with the new
advances. Every correction is added exactly once, in a gap as well. The Kalman filter
must output a zero timing correction and its starting drift (INIT_DRIFT) until its first
update after ``run`` rises.

Instants and positions
^^^^^^^^^^^^^^^^^^^^^^

In the cycle after the edge that loaded the input register, with the state of that edge,
the accumulator forms

  *v*\ :sub:`k` = tau + *A*\ :sub:`k`,  *t*\ :sub:`k` = *v*\ :sub:`k` + 4 = tau + *k*\ ·\ *s*,  *k* = 0 to 5.

A drop occurs when the word is valid and tau < −3. The instant at tau is then discarded,
``drop_event`` is asserted for one cycle and the positions start one instant later. Let
*δ* be 1 at a drop and 0 otherwise. Position *k* (0 to 3) is assigned instant
*i* = *k* + *δ*:

* position *k* consumes its instant when the word is valid, *t*\ :sub:`i` < 2, and
  position *k* − 1 consumed its own (consumption is a prefix of the positions);
* position *k* is valid when it consumes its instant and *t*\ :sub:`i` ≥ −3;
* its tap offset is ⌊*t*\ :sub:`i`\ ⌋ + 3, in the range 0 to 4 when it is valid;
* its phase is bits [23:18] of *t*\ :sub:`i`, the top six fraction bits, and is the
  address of coefficient bank *k*;
* its symbol flag is ``next_symbol`` XOR (*i* mod 2).

The count of consumed instants is *j* = *δ* + (number of positions that consume), 0 to
5. A consumed instant below −3 (possible only after a drop far below the limit) gives no
output.

Advance and corrections
^^^^^^^^^^^^^^^^^^^^^^^

The position the accumulator would reach without corrections is
tau\ :sub:`next` = *v*\ :sub:`j` for a valid word and tau\ :sub:`next` = tau in a gap.
The target moves by the same advance and takes the applied correction:

  *u* = *P* + *D* + *A*\ :sub:`j` for a valid word, *u* = *P* + *D* in a gap,

and *P* takes *u* at the edge. The new tau is *u* held within the lag limit −3 and the
lead limit 4:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition, first that holds
     - New tau
   * - *u* ≥ 4
     - 4
   * - *u* < −3 and tau\ :sub:`next` ≥ −3
     - −3
   * - *u* < −3 and *P* + *D* − tau < 0
     - tau\ :sub:`next`
   * - otherwise
     - *u*, truncated to 30 bits

The part of a correction that the limits hold back stays in *P* − tau and is applied in
later cycles. A forward correction is applied at once up to the lead limit. An instant
at or beyond 2 yields no output, so a large forward correction skips instants, and the
lead limit keeps tau bounded when forward corrections arrive during a long gap. A
backward correction beyond the lag limit can only be worked off as fast as the rate
allows: a valid word advances tau by 4\ *s* − 4 whenever all four positions are used,
and the fifth instant of such a word is deferred to the next word, where it lands
between −3 and −2. The backlog therefore shrinks by at most 4(*s* − 1) samples per
word, 0.008 samples at STEP = 1.002. The third row keeps a position that is already
beyond the lag limit (a rate below the supported range) from being moved back further.

``next_symbol`` toggles when *j* is odd and the word is valid. In a gap tau and
``next_symbol`` hold, no position is valid, and *P* takes the correction.

While ``run`` is low the state is held at tau = 0, *P* = 0, ``next_symbol`` = 1, and
*D* = 0. The advances keep following STEP and ``init_drift``, so the first word after
``run`` rises uses them.

Coefficient banks and memory access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four banks is a single-port 64-word SRAM (fakeram7_64x28 at TAPS = 4,
fakeram7_64x21 at TAPS = 3) behind the ``coefficient_bank`` wrapper. The macro latches
its address at the clock edge and presents the word after it. The datapath reads bank
*k* at the phase of position *k* in every cycle in which the input register holds a
valid word, so the address is latched with the positions at E1.

The APB side's memory port shares the macros. While ``coef_access`` is high the macros
take ``coef_address``, and a write (``coef_write`` high) stores ``coef_write_data`` in
all four banks. A read latches the word of bank ``read_copy`` in ``coef_read_data`` two
edges after the edge that raised ``coef_access``, and the register holds it until the
next read. Accesses are made only while the datapath is idle. An access in the same
cycle as a valid word takes the macros, and the positions of that word then read the
access's address.

FIR
~~~

Tap *j* (0 to TAPS − 1) of position *k* multiplies window sample
*w*\ [offset + *j*], where offset = ⌊*t*\ ⌋ + 3. Tap 0 therefore lies one sample before
the sample at or below the instant, tap 1 at it, and taps 2 and 3 after it. With TAPS =
3 the same placement is kept and tap 3 is absent. Phase *p* covers the fractions
*p*/64 to (*p* + 1)/64, so a table designed for the bin centre (*p* + 0.5)/64 has no
mean timing offset.

For each position, polarization and component, with *c*\ :sub:`j` the taps and *x*\ :sub:`j`
the selected samples,

  *y* = sat\ :sub:`10`\ ((Σ *c*\ :sub:`j`\ ·\ *x*\ :sub:`j` + 16) >> 5),

where >> is an arithmetic shift and sat\ :sub:`10` limits to −512 to 511. The sum of a
position is formed over two stages, taps 0 and 1 and taps 2 and 3 first. The data of an
invalid position is not defined.

Lane steering
~~~~~~~~~~~~~

Positions are in time order. The lane steering stage assigns the valid symbol positions
in order to symbol lanes 0 and 1, and the valid midpoint positions in order to midpoint
lanes 0 and 1. A lane carries all four components of its position (X and Y, I and Q) and
is zero when it is not valid. ``midpoint_first`` is high when the earliest valid
position of the word is a midpoint. Valid positions form one run of alternating
instants, so a word never holds more than two of either kind, and the lane valid bits
with ``midpoint_first`` give the full order of the word's instants.

Gardner timing detector
~~~~~~~~~~~~~~~~~~~~~~~

For symbol *s*\ :sub:`j` with the midpoint *m* between it and the previous symbol
*s*\ :sub:`j−1`, the term of one polarization is

  *e* = (I\ :sub:`j` − I\ :sub:`j−1`)·I\ :sub:`m` + (Q\ :sub:`j` − Q\ :sub:`j−1`)·Q\ :sub:`m`.

A symbol forms a term when a previous symbol exists and the latest midpoint arrived
after it. Symbol lane 0 pairs with the previous symbol held from earlier words, and with
midpoint lane 0 when ``midpoint_first`` is high or the held midpoint when it is low.
Symbol lane 1 pairs with symbol lane 0, and with midpoint lane 1 when ``midpoint_first``
is high or midpoint lane 0 when it is low. Its term needs that midpoint lane valid.

After each word the detector keeps the last symbol and the last midpoint of the word, and
a flag that tells whether the last instant of the word was a midpoint. A word without
valid lanes leaves them as they are, and ``run`` low clears both flags.

The word's sum adds the terms of both polarizations, and its count is 2 for each symbol
that forms a term (X and Y count one each), 0 to 4. Sum and count are zero for a word
without terms and while ``run`` is low. The products are split at bit 5 of the midpoint
sample, so no stage holds more than an 11 by 6 bit multiply.

The detector also forms the strobe margin of each word, the sum of
\|s\ :sub:`j`\| − \|m\| over the terms of the word and over their four components
(X I, X Q, Y I and Y Q). It is registered per component and term at E7, summed at E8
and delayed to E11, where ``strobe_margin`` (14 bits, two's complement, at most 4,096
in magnitude) is loaded beside the Gardner sum. It is zero for a word without terms and
while ``run`` is low. Its mean is positive while the symbol instants lie within a
quarter symbol of the symbol centres and negative beyond, because at a quarter symbol
the symbol and midpoint instants lie equally far from a centre. The margin is formed
before derotation, so its size depends on the carrier phase. For the 16QAM signal of
the reference model a calculation outside the committed scripts gives a mean of 0.29
of one level per component at the symbol centres with the carrier at 0°, and 0.08 with
the carrier at 45°.

Pipeline
~~~~~~~~

Stage E\ *k* is loaded at edge *t* + *k* for a word captured in the input register at
edge *t*. Every valid bit is ANDed with ``run`` at each stage.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Stage
     - Registered content
     - Unit
   * - E0
     - input word, valid
     - interpolator
   * - E1
     - window, position valid, symbol flag and tap offset, tau, *P*, ``drop_event``;
       macros latch the phases
     - interpolator
   * - E2
     - coefficient words, selected samples per position and tap
     - interpolator
   * - E3
     - 64 products (TAPS = 4)
     - interpolator
   * - E4
     - partial sums of taps 0 and 1 and of taps 2 and 3
     - interpolator
   * - E5
     - interpolated samples, position valid and symbol flags
     - interpolator
   * - E6
     - symbol and midpoint lanes, ``midpoint_first``
     - lane_steering
   * - E7
     - symbol differences, midpoint samples and margin components per term, detector
       state
     - timing_detector
   * - E8
     - partial products, strobe margin of the word
     - timing_detector
   * - E9
     - term per symbol lane and polarization
     - timing_detector
   * - E10
     - sum per symbol lane over both polarizations
     - timing_detector
   * - E11
     - Gardner sum, count and strobe margin of the word
     - timing_detector

Ports
~~~~~

Every unit is clocked by ``clock`` (clk_core). Multi-position buses hold position or
lane *k* in bits [40\ *k* + 39 : 40\ *k*], with X I, X Q, Y I and Y Q in successive
10-bit fields from the least significant end. The units have no reset of their own.
``run`` is low during the core reset and clears every valid bit and state register.

.. list-table:: interpolator (parameter TAPS, 4 or 3, default 3)
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Bits
     - Function
   * - ``run``
     - in
     - 1
     - datapath running
   * - ``divider_phase``
     - in
     - 2
     - divider value d
   * - ``step``
     - in
     - 26
     - STEP register
   * - ``init_drift``
     - in
     - 20
     - INIT_DRIFT register
   * - ``timing_correction``
     - in
     - 28
     - Kalman filter timing correction
   * - ``drift``
     - in
     - 20
     - Kalman filter drift state
   * - ``sample_valid``
     - in
     - 1
     - input word valid
   * - ``sample_data``
     - in
     - 128
     - input word
   * - ``coef_access``
     - in
     - 1
     - memory access strobe, one cycle
   * - ``coef_write``
     - in
     - 1
     - access is a write
   * - ``coef_address``
     - in
     - 6
     - phase to access
   * - ``coef_write_data``
     - in
     - 7·TAPS
     - word to write
   * - ``read_copy``
     - in
     - 2
     - bank that reads return
   * - ``coef_read_data``
     - out
     - 7·TAPS
     - word read
   * - ``drop_event``
     - out
     - 1
     - an instant was dropped (sets STATUS.DROP)
   * - ``position_valid``
     - out
     - 4
     - position valid at E5
   * - ``position_symbol``
     - out
     - 4
     - position is a symbol centre
   * - ``position_data``
     - out
     - 160
     - interpolated samples

.. list-table:: lane_steering
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Bits
     - Function
   * - ``run``
     - in
     - 1
     - datapath running
   * - ``position_valid``, ``position_symbol``, ``position_data``
     - in
     - 4, 4, 160
     - interpolator outputs
   * - ``symbol_lane_valid``
     - out
     - 2
     - symbol lane valid, lane 0 earlier
   * - ``symbol_lane_data``
     - out
     - 80
     - symbol lanes
   * - ``midpoint_lane_valid``
     - out
     - 2
     - midpoint lane valid
   * - ``midpoint_lane_data``
     - out
     - 80
     - midpoint lanes
   * - ``midpoint_first``
     - out
     - 1
     - the word's first instant is a midpoint

.. list-table:: timing_detector
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Bits
     - Function
   * - ``run``
     - in
     - 1
     - datapath running
   * - lane ports of lane_steering
     - in
     - 2, 80, 2, 80, 1
     - symbol and midpoint lanes, ``midpoint_first``
   * - ``timing_sum``
     - out
     - 24
     - Gardner sum of the word, signed
   * - ``timing_count``
     - out
     - 3
     - number of terms of the word
   * - ``strobe_margin``
     - out
     - 14
     - strobe margin of the word, signed

.. list-table:: coefficient_bank (parameter TAPS)
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clock``
     - in
     - 1
     - clk_core
   * - ``enable``
     - in
     - 1
     - access this cycle
   * - ``write_enable``
     - in
     - 1
     - the access is a write
   * - ``address``
     - in
     - 6
     - word address
   * - ``write_data``
     - in
     - 7·TAPS
     - word to write
   * - ``read_data``
     - out
     - 7·TAPS
     - word read, valid after the edge that follows the access
