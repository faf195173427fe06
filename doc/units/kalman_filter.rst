Kalman filter
-------------

The Kalman filter (``kalman_filter``) and the offset tracker (``offset_tracker``) run on
clk_div4. Once per block they take the block sums of the error accumulator and return
new corrections to the phase accumulator and the derotator. The filter holds two
independent blocks of two states each:

* the timing block, with the sampling phase θ in samples and the clock drift δ in
  samples per output instant;
* the carrier block, with the carrier phase φ in turns and the carrier frequency ω in
  turns per symbol.

Each block keeps its own 2x2 covariance, so the gain of a block needs one scalar
reciprocal. The state update of a block closes in one clk_div4 cycle. The covariance and
gain path takes two cycles and advances once per pair of blocks, and one gain serves both
blocks of a pair.

Both consumers follow the states with a delay. A correction issued for block *b* reaches
the phase accumulator in time for block *b* + 6 and the derotator in time for block
*b* + 5. The filter therefore keeps the corrections it has issued but the datapath has
not yet applied, and removes them from each innovation. Every correction is issued once
and applied once, so the datapath follows the filter's states without a second loop
around the delay.

The offset tracker is a first-order loop that moves the X to Y phase offset ψ by the
difference of the Y and X carrier sums.

Ports
~~~~~

Both units are clocked by ``clock``, which is clk_div4. They have no reset input. ``run``
is low during the core reset and while the datapath is stopped, and the units then hold
their start state (see Start below). Every input except ``clock`` comes from a clk_core
register: ``run`` and the settings from the register file, the block sums from the
error accumulator.

.. list-table:: kalman_filter
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clock``
     - in
     - 1
     - clk_div4
   * - ``run``
     - in
     - 1
     - datapath running
   * - ``block_valid``
     - in
     - 1
     - block sums present
   * - ``block_timing_sum``
     - in
     - 26
     - Gardner sum of the block, two's complement
   * - ``block_timing_weight``
     - in
     - 5
     - Gardner term count, at most 16
   * - ``block_carrier_sum_x``, ``block_carrier_sum_y``
     - in
     - 18
     - carrier observation sums, two's complement
   * - ``block_carrier_weight``
     - in
     - 8
     - carrier weight, at most 144
   * - ``block_symbol_count``
     - in
     - 4
     - symbols per polarization, at most 8
   * - ``block_strobe_margin``
     - in
     - 16
     - strobe margin of the block, two's complement
   * - ``timing_scale``, ``carrier_scale``
     - in
     - 16
     - TIMING_SCALE, CARRIER_SCALE
   * - ``init_drift``
     - in
     - 20
     - INIT_DRIFT
   * - ``init_frequency``
     - in
     - 24
     - INIT_FREQUENCY
   * - ``timing_q0``, ``timing_q1``, ``timing_r``, ``timing_p0``, ``timing_p1``
     - in
     - 32
     - timing noise and start covariance registers
   * - ``carrier_q0``, ``carrier_q1``, ``carrier_r``, ``carrier_p0``, ``carrier_p1``
     - in
     - 32
     - carrier noise and start covariance registers
   * - ``timing_correction``
     - out
     - 28
     - Δθ of the last block, S.24 samples
   * - ``drift``
     - out
     - 20
     - δ, S.24 samples per output instant
   * - ``phase_correction``
     - out
     - 24
     - Δφ of the last block, full turn = 2\ :sup:`24`
   * - ``frequency``
     - out
     - 24
     - ω, full turn per symbol = 2\ :sup:`24`
   * - ``theta``
     - out
     - 32
     - θ, S.24 samples, wraps (telemetry)
   * - ``phase``
     - out
     - 24
     - φ, full turn = 2\ :sup:`24`, wraps (telemetry)
   * - ``update_count``
     - out
     - 16
     - blocks taken since the start, wraps (telemetry)

.. list-table:: offset_tracker
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clock``
     - in
     - 1
     - clk_div4
   * - ``run``
     - in
     - 1
     - datapath running
   * - ``block_valid``
     - in
     - 1
     - block sums present
   * - ``block_carrier_sum_x``, ``block_carrier_sum_y``
     - in
     - 18
     - carrier observation sums
   * - ``offset_gain``
     - in
     - 5
     - OFFSET_GAIN
   * - ``polarization_offset``
     - out
     - 24
     - ψ, full turn = 2\ :sup:`24`, wraps

Every output is a register loaded at a clk_div4 edge. The outputs of block *b* are
loaded at edge 4\ *b* + 20, counted in clk_core cycles from the first accepted word, and
hold until the next clk_div4 edge.

Clock boundary
~~~~~~~~~~~~~~

Paths between clk_core and clk_div4 are timed at one clk_core period in both directions,
with no multicycle path. Every input therefore ends at a clk_div4 register of the units,
with at most a gate or the start-state multiplexer in front of it, and all arithmetic
starts from these registers:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Inputs
     - First clk_div4 register
   * - block sums, ``block_valid``
     - capture registers, loaded at every edge (``block_valid`` AND ``run``), so the sums
       of block *b* are taken at edge 4\ *b* + 16
   * - settings (scales, INIT_DRIFT, INIT_FREQUENCY, Q, R, P, OFFSET_GAIN)
     - capture registers, loaded at every edge
   * - ``run``
     - a capture register that starts the covariance path, and the start-state
       multiplexer of every state, correction and history register and of ψ

No logic follows the output registers, because the consumers capture them at the first
clk_core edge after the clk_div4 edge.

A computation registered at a clk_div4 edge uses the settings captured at the edge
before. The update of block *b* at edge 4\ *b* + 20 thus uses the settings that the
clk_core registers held after edge 4\ *b* + 15, the edge that also loads the block's
sums. A write of Q, R, a scale or OFFSET_GAIN while the datapath runs is taken at the
first clk_div4 edge after the write reaches its clk_core register, and the edge after
that is the first to load a result that uses it.

Registers
~~~~~~~~~

All Q, R and P registers are unsigned. The rate states are kept in the covariance in a
scaled unit, so that the three entries of each covariance have similar sizes in normal
operation. The scaled drift is δ·2\ :sup:`12` (samples per 4096 output instants) and the
scaled frequency is ω·2\ :sup:`6` (turns per 64 symbols). A covariance register uses the
format of the covariance word it loads.

.. list-table::
   :header-rows: 1
   :widths: 18 8 38 22 14

   * - Register
     - Bits
     - Meaning and unit of one LSB
     - Reset value
     - Decimal
   * - TIMING_SCALE
     - 16
     - two's complement, samples per Gardner sum unit, LSB 2\ :sup:`-25`
     - 0xF800
     - −2\ :sup:`-14`
   * - CARRIER_SCALE
     - 16
     - two's complement, turns per carrier sum unit, LSB 2\ :sup:`-22`
     - 0x28BE
     - 2.487e-3
   * - OFFSET_GAIN
     - 5
     - right shift of the offset loop
     - 0x09
     - 9
   * - TIMING_Q0
     - 32
     - variance added to θ per output instant, samples², LSB 2\ :sup:`-40`
     - 0x0002_0000
     - 1.19e-7
   * - TIMING_Q1
     - 32
     - variance added to the scaled drift per output instant, LSB 2\ :sup:`-40`
     - 0x0004_0000
     - 2.38e-7
   * - TIMING_R
     - 32
     - variance of one Gardner term, samples², LSB 2\ :sup:`-24`
     - 0x0200_0000
     - 2.0
   * - TIMING_P0
     - 32
     - start variance of θ, samples², LSB 2\ :sup:`-30`
     - 0x0800_0000
     - 0.125
   * - TIMING_P1
     - 32
     - start variance of the scaled drift, LSB 2\ :sup:`-30`
     - 0x4000_0000
     - 1.0
   * - CARRIER_Q0
     - 32
     - variance added to φ per symbol, turns², LSB 2\ :sup:`-40`
     - 0x0020_0000
     - 1.91e-6
   * - CARRIER_Q1
     - 32
     - variance added to the scaled frequency per symbol, LSB 2\ :sup:`-40`
     - 0x0000_8000
     - 2.98e-8
   * - CARRIER_R
     - 32
     - variance of one carrier term per unit weight, turns², LSB 2\ :sup:`-24`
     - 0x0000_2986
     - 6.33e-4
   * - CARRIER_P0
     - 32
     - start variance of φ, turns², LSB 2\ :sup:`-30`
     - 0x0080_0000
     - 7.81e-3
   * - CARRIER_P1
     - 32
     - start variance of the scaled frequency, LSB 2\ :sup:`-30`
     - 0x0100_0000
     - 1.56e-2

The reset values are those of the register map in the Menkent-TCR interface. Those of
TIMING_SCALE and TIMING_R are the values that this section derives below. For another
slicer level or pulse shape, software writes TIMING_SCALE and TIMING_R before it sets
RUN, with values derived in the same way. The reference model starts from the reset
values. Every traffic test writes both registers before RUN except reset_defaults, which
plays traffic with both left at their reset values.

The scales convert the block sums into innovations. For 16QAM with levels ±\ *A* and
±3\ *A* and a raised-cosine pulse of roll-off 0.25, a Gardner term has a slope of
3.98\ *A*\ :sup:`2` per sample of timing error and a standard deviation of
5.83\ *A*\ :sup:`2` (from the study below), so the derived value of TIMING_SCALE is
−1/(4·64\ :sup:`2`) and that of TIMING_R is (5.83/4)\ :sup:`2` rounded to 2.0. The
slope falls with the roll-off, to about 2\ *A*\ :sup:`2` at 0.1. TIMING_SCALE is
negative because a positive Gardner sum means the instants are late. A carrier term
is *h*\ ·\ *e*, with *e* ≈ 2π\ *A*\ ·\ *h* times the phase error in turns, so
CARRIER_SCALE is 1/(2π\ *A*), 2\ :sup:`22`/(2π·64) = 10430 at reset. Both scales
should follow SLICER_SCALE and the pulse shape. A gain error of the timing scale changes
the timing loop's bandwidth in proportion and does not bias it. The carrier error of a
symbol carries the noise of one component, so at a symbol SNR of 20 dB its variance is
*A*\ :sup:`2`/20, and the CARRIER_R derived for that SNR is (1/20)/(2π)\ :sup:`2` =
1/(80π\ :sup:`2`) turns\ :sup:`2` (1.27e-3). The reset value, 1/(160π\ :sup:`2`)
turns\ :sup:`2`, is the value derived for a symbol SNR of 23 dB.

Both loops acquire from any timing phase and any carrier phase, with a clock offset of
up to 200 ppm from INIT_DRIFT = 0 and a frequency offset of up to 5e-4 turns per symbol
from INIT_FREQUENCY = 0, for 16QAM at 2.004 samples per symbol with the reset values of
the Kalman registers. Every decision is right within 300 blocks of the start at a symbol
SNR of 26 dB. A start near half a symbol of timing error sits near the unstable zero of
the Gardner detector. The timing loop keeps its start gain while the strobe margin shows
its instants more than a quarter symbol from the symbol centres, until the margin has
shown them within a quarter symbol for 32 valid blocks in a row (see Start), so that it
leaves that point before its covariance shrinks, however long that takes. The
acquisition study runs the reference model from 200 random starts, half of them
within 0.03 symbols of half a symbol of timing error, with valid words in 80% of the
cycles at random::

    python3 model/acquisition_study.py

.. list-table:: Acquisition from random starts (26 dB SNR, 200 starts, model of commit 881772b)
   :header-rows: 1

   * - Block from which every decision is right
     - Blocks
   * - median
     - 32
   * - 90th percentile
     - 57
   * - largest
     - 162

The command runs JOBS processes (eight by default), takes about two and a half minutes
with JOBS=4 and fails when a start needs more than 300 blocks. With ``--half`` it runs
1,200 starts within 0.02 symbols of half a symbol instead, at +29 ppm and 1.3e-4 turns
per symbol, the carrier phase at random, 3,200 words each and TAPS = 3 and 4 in turn,
in about seven minutes with JOBS=4::

    python3 model/acquisition_study.py --half

.. list-table:: Acquisition from half a symbol (26 dB SNR, 1,200 starts, model of commit 881772b)
   :header-rows: 1

   * - Block from which every decision is right
     - TAPS = 3
     - TAPS = 4
   * - median
     - 41
     - 44
   * - 90th percentile
     - 68
     - 77
   * - largest
     - 392
     - 139
   * - starts beyond 300 blocks
     - 1
     - 0

The half-symbol study fails. In start 136 (TAPS = 3) the loops settle by block 100, and
one Y decision in block 392 is wrong: a symbol sent at (3, −3) arrives at (2.38, −2.00)
levels, 4.9° and 27% short. The same decision is wrong with the hold of commit 30116d0,
which ends at 64 blocks, and with a hold on the average's sign alone, and its cause is
not known. With the hold of 30116d0 the study gives 7 starts beyond 300 blocks, one of
them never right within its 800 blocks, and with a hold on the sign alone 2 starts, each
with one wrong decision after the loops have settled (scratch runs of this study's
script on those models).

The covariance study below locks 24 of 24 runs at 1e-3 turns per symbol as well, which is outside the stated
range because the carrier phase then moves 0.04 turns during the loop delay alone.
TIMING_P1 corresponds to a drift deviation of 2\ :sup:`-12` samples per instant
(244 ppm) and CARRIER_P1 to a frequency deviation of 1.95e-3 turns per symbol.

Innovations
~~~~~~~~~~~

For block *b*, with Gardner weight *W*\ :sub:`t`, carrier weight *W*\ :sub:`c` and
*n* symbols per polarization, the innovation sums are

.. math::

   e_t = \mathrm{sat}_{12}\Bigl(\Bigl(\bigl(((S_t \gg 6)\cdot \mathrm{TIMING\_SCALE}) \gg 7\bigr)
         - W_t\,(D_t \gg 12) + 32\Bigr) \gg 6\Bigr), \qquad
   D_t = \sum_{k=1}^{5} \Delta\theta_{b-k}

.. math::

   e_c = \mathrm{sat}_{12}\Bigl(\Bigl(\bigl(((S_x + S_y)\cdot \mathrm{CARRIER\_SCALE}) \gg 10\bigr)
         - W_c\,(D_c \gg 12) + 8\Bigr) \gg 4\Bigr), \qquad
   D_c = \sum_{k=1}^{4} \Delta\varphi_{b-k}

*S*\ :sub:`t` is ``block_timing_sum``, *S*\ :sub:`x` and *S*\ :sub:`y` are the carrier
sums, and ≫ is an arithmetic right shift (rounding toward minus infinity) here and
below. Both innovations are 12-bit two's complement, times the weight, with an LSB of
2\ :sup:`-6` samples (timing) or 2\ :sup:`-8` turns (carrier). The pending sums
*D*\ :sub:`t` and *D*\ :sub:`c` hold the corrections that were issued but not yet
applied when block *b* was sampled. Each innovation is the weighted sum of the error of
the filter's own prediction, so the gain applies to it as if the datapath had no delay.

The pending sums are kept as running sums beside a history of the last five timing and
four carrier corrections. The history advances at every clk_div4 edge while ``run`` is
high. A block that is not valid enters a zero correction, which is what the consumer
then adds.

State update
~~~~~~~~~~~~

The gain of a loop is held as *k* = (*k*\ :sub:`0`, *k*\ :sub:`1`)·2\ :sup:`-g`, per unit
weight, with a 10-bit *k*\ :sub:`0`, an 11-bit *k*\ :sub:`1` and a 6-bit exponent *g*.
The state update of block *b* uses the gain of its pair and the rate states of block
*b* − 1. The prediction advances θ over the block's 2\ *n* output instants and φ over
its *n* symbols, with the rate words that the datapath itself uses:

.. math::

   \Delta\theta_b &= ((k_{0t}\,e_t) \ll 18) \gg g_t \pmod{2^{28}} \\
   \theta_b &= \theta_{b-1} + 2n\,\delta_{b-1} + \Delta\theta_b
      \pmod{2^{32}} \\
   \delta^{*}_b &= \mathrm{sat}_{28}\bigl(\delta^{*}_{b-1} + (((k_{1t}\,e_t) \ll 14) \gg g_t)\bigr)
      , \qquad \delta_b = \delta^{*}_b \gg 8 \\
   \Delta\varphi_b &= ((k_{0c}\,e_c) \ll 16) \gg g_c \pmod{2^{24}} \\
   \varphi_b &= \varphi_{b-1} + n\,\omega_{b-1} + \Delta\varphi_b \pmod{2^{24}} \\
   \omega^{*}_b &= \omega^{*}_{b-1} + (((k_{1c}\,e_c) \ll 18) \gg g_c) \pmod{2^{32}}
      , \qquad \omega_b = \omega^{*}_b \gg 8

δ\ :sup:`*` and ω\ :sup:`*` carry eight fraction bits below the output words, so a small
gain still moves them. The drift saturates and the frequency wraps, as a phase
increment does. The bound *W*\ :sub:`max`\ ·\ *k*\ :sub:`0`\ ·2\ :sup:`-g` < 1 keeps both
corrections in range. The outputs ``timing_correction``, ``drift``,
``phase_correction`` and ``frequency`` are Δθ, δ, Δφ and ω. The corrections are zero
after a block that is not valid, and the four states then hold.

The prediction uses the output rate words, as the consumers do. A new rate reaches the
datapath together with the correction of the same block, so for five blocks (timing) or
four (carrier) the datapath still advances with the old rate. The phase this misses,
32·Δω for a frequency change Δω at eight symbols per block, is not counted as pending.
It appears in the following innovations and is corrected as an ordinary error. It
matters only during acquisition, where the rates change quickly.

A timing correction that the phase accumulator holds back at its lag limit (see the
interpolator section) is counted as applied, although the blocks after it still
measure it. Only a backward correction that would put the next instant more than one
sample behind is held back, and then the filter can ask for the same correction
again. None of the bench's segments comes near it in the reference model: a trace of
the model's position, made outside the committed scripts, saw -2.56 samples at the
lowest against the limit of -3, with initial timing errors of up to 0.46 symbols.

Covariance and gain
~~~~~~~~~~~~~~~~~~~

Each covariance is held in block floating point: three mantissas *P*\ :sub:`00`,
*P*\ :sub:`01`, *P*\ :sub:`11` and one 5-bit exponent *E*, with the value
*P*·2\ :sup:`E − 38` in the unit of the P registers. After every update the mantissas
are normalized. A result is shifted right by one bit when *P*\ :sub:`00` or
*P*\ :sub:`01` lies outside −2\ :sup:`17` to 2\ :sup:`17` − 1 or *P*\ :sub:`11`
reaches 2\ :sup:`24`, unless *E* is 31. Otherwise it is shifted left by the largest
count up to seven, and not below *E* = 0, that keeps *P*\ :sub:`00` and *P*\ :sub:`01`
within −2\ :sup:`17` to 2\ :sup:`17` − 1 and *P*\ :sub:`11` below 2\ :sup:`23`, and
not at all when no count does. The mantissas then saturate, *P*\ :sub:`00` at
2\ :sup:`17` − 1, *P*\ :sub:`01` at ±(2\ :sup:`17` − 1) and *P*\ :sub:`11` at
2\ :sup:`24` − 1.

The gain of a pair is per unit weight and is computed for the greatest weight a block
can have, *W*\ :sub:`max` = 16 for timing and 144 for carrier:

.. math::

   k_0\,2^{-g} = \frac{P_{00}}{W_\mathrm{max} P_{00} + R'}, \qquad
   k_1\,2^{-g} = \frac{P_{01}}{W_\mathrm{max} P_{00} + R'}, \qquad
   R' = (R \ll 14) \gg E

A block of weight *W* therefore moves θ or φ by the fraction *W*\ ·\ *k*\ :sub:`0`\
·2\ :sup:`-g` < 1 of its mean error and never overshoots, however light the block.
With *p* the position of the leading one of the denominator, its six bits below the
leading one select a seed, the reciprocal of the upper end of its segment, 2\ :sup:`16`
divided by 65 to 128. The gains are *k*\ :sub:`0` = ((*P*\ :sub:`00` ≫ 6)·seed) ≫ 11
and *k*\ :sub:`1` = ((*P*\ :sub:`01` ≫ 6)·seed) ≫ 11 with *g* = *p* − 7, so the gain is
never above the exact one. A denominator below 2\ :sup:`7` gives zero gains.

The covariance is updated once per pair, in Joseph form, with the gain and the weights
actually applied, and is predicted over the pair's *m* instants (timing,
*m* = 2(*n*\ :sub:`a` + *n*\ :sub:`b`)) or symbols (carrier,
*m* = *n*\ :sub:`a` + *n*\ :sub:`b`). With κ = *k*·2\ :sup:`-g`, the rate scale
*s* = 12 for timing and 6 for carrier and β = *m*·2\ :sup:`-s`, two blocks of weights
*W*\ :sub:`a` and *W*\ :sub:`b` under one gain and the prediction that follows act as

.. math::

   r_a = 1 - W_a \kappa_0, \quad r_b = 1 - W_b \kappa_0, \quad
   e = \kappa_1 (W_a + W_b r_a), \quad a = r_a r_b - \beta e, \quad
   \rho = W_a r_b^2 + W_b

.. math::

   M = \begin{pmatrix} a & \beta \\ -e & 1 \end{pmatrix}, \qquad
   u = \begin{pmatrix} \kappa_0 + \beta \kappa_1 \\ \kappa_1 \end{pmatrix}, \qquad
   P \leftarrow M P M^{\mathsf T} + \rho R' u u^{\mathsf T} + m\,\mathrm{diag}(Q_0', Q_1')

*Q*\ :sub:`0`\ ′ and *Q*\ :sub:`1`\ ′ are the Q registers in the unit of the mantissas. *M*
is the prediction times the two Joseph steps and *u* the predicted gain, so the update
is exact for two sequential updates with one gain followed by the prediction.
The prediction covers the pair just taken, which stands for the next pair. Block sizes
differ only when the interpolator skips an instant or the input has gaps, and the
difference is one symbol in a few hundred.

Schedule
^^^^^^^^

The timing pairs start with the first valid block after the start. The carrier pairs lag
them by one block, because the start counts as an empty first carrier block, so the
first valid block closes the first carrier pair. Every valid block then closes the pair
of exactly one loop and opens the pair of the other. In the clk_div4 cycle after the
capture of a block:

* both loops update their states;
* the loop whose pair opens registers its first-block terms;
* the loop whose pair closes runs stage 1, which forms *M*, the factors of the noise
  term and the Q step of the pair from the covariance exponent alone, and registers the
  gain of its next pair;
* the loop whose pair closed one cycle earlier runs stage 2, which forms *M P M*\
  :sup:`T`, adds the noise term and Q, normalizes and loads its covariance.

One first-block datapath, one stage-1 datapath and one stage-2 datapath therefore serve
both loops, selected by which loop's pair opens. The stages exchange data only through
registers. Each loop keeps its own gain, its own 1 − *W*\ ·\ *k*\ :sub:`0` term and its
covariance. The gain lags one pair behind the covariance, which is the price of the
two-cycle path: the gain of pair *p* + 1 is computed from the covariance before pair *p*.

Fixed point
^^^^^^^^^^^

The fixed-point steps, in the order the hardware forms them, are given below.
*r*\ :sub:`a` and *r*\ :sub:`b` are the 16-bit fraction
clamp(2\ :sup:`16` − ((*W*\ ·\ *k*\ :sub:`0` ≪ 16) ≫ *g*), 0, 2\ :sup:`16` − 1) of their
block, and *t* = 2\ :sup:`16` − *r*\ :sub:`a`. The first block registers

.. math::

   w = (t\,k_0) \gg g, \qquad
   c_a = W_a k_1, \qquad c_b = (k_1 \ll 8) - ((t\,k_1) \gg 8)

where *w* = *W*\ :sub:`a`\ κ\ :sub:`0`\ :sup:`2` stays below 2\ :sup:`16`/*W*\ :sub:`max`,
because the gain never exceeds 1/*W*\ :sub:`max`.

Stage 1 forms, with *C* = (*c*\ :sub:`a` ≪ 8) + *W*\ :sub:`b`\ *c*\ :sub:`b` = 2\ :sup:`8`
*k*\ :sub:`1`\ (*W*\ :sub:`a` + *W*\ :sub:`b`\ *r*\ :sub:`a`),

.. math::

   a &= \mathrm{clamp}_{\pm(2^{17}-1)}\bigl((((r_a \gg 4)(r_b \gg 4)) \gg 8) - ((4\,m\,C) \gg (g + s - 6))\bigr) \\
   e &= \mathrm{clamp}_{\pm(2^{15}-1)}\bigl((16\,C) \gg g\bigr) \\
   \rho &= 2^{16} W_b + \max\bigl(0,\ 2^{16} W_a - 2 W_b t + W_b^2\,w\bigr) \\
   v_0 &= (k_0 + ((m\,k_1) \gg s)) \gg 2, \quad v_1 = k_1 \gg 2, \quad
   U_{00} = v_0^2 \gg 4, \quad U_{01} = (v_0 v_1) \gg 4, \quad U_{11} = v_1^2 \gg 4 \\
   \nu &= (\rho_m R_m) \gg 8, \quad
   \sigma = \mathrm{clamp}(\rho_e + R_e - E - 2g + 8,\ -31,\ 0) \\
   q_i &= \bigl(m\,(\min((Q_i \ll 4) \gg E,\ 2^{20} - 1) \gg 4)\bigr) \gg 2

where ρ = ρ\ :sub:`m`\ ·2\ :sup:`ρe` with a 10-bit ρ\ :sub:`m`, and R·2\ :sup:`6` =
*R*\ :sub:`m`\ ·2\ :sup:`Re` with *R*\ :sub:`m` the ten leading bits (*R*\ :sub:`e` = 0 for R below 16). *a* has 16
fraction bits and *e* 12. Stage 2 takes the covariance mantissas without their seven low
bits into the products (*x*\ ′ = *x* ≫ 7):

.. math::

   X_{00} &= \mathrm{sat}_{19}\bigl(((a P_{00}') \gg 9) + ((m P_{01}' \ll 7) \gg s)\bigr), \quad
   X_{01} = ((a P_{01}') \gg 9) + ((m P_{11}' \ll 7) \gg s) \\
   X_{10} &= \mathrm{sat}_{19}\bigl(P_{01} - ((e P_{00}') \gg 5)\bigr), \quad
   X_{11} = P_{11} - ((e P_{01}') \gg 5) \\
   S_{ij} &= (\nu\,U_{ij}) \gg -\sigma \\
   N_{00} &= \max\bigl(0,\ ((a X_{00}') \gg 9) + ((m X_{01}' \ll 7) \gg s) + S_{00} + q_0\bigr) \\
   N_{01} &= X_{01} - ((e X_{00}') \gg 5) + S_{01} \\
   N_{11} &= \max\bigl(0,\ X_{11} - ((e X_{10}') \gg 5) + S_{11} + q_1\bigr)

and *N* is normalized into the covariance. The noise term needs no saturation,
because σ only shifts it right. The clamps and
saturations act only on register values or weights outside the supported range, where
they keep the covariance defined.

Word formats
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Word
     - Bits
     - Format
   * - θ
     - 32
     - two's complement, LSB 2\ :sup:`-24` samples, wraps
   * - δ\ :sup:`*` (``drift`` is bits [27:8])
     - 28
     - two's complement, LSB 2\ :sup:`-32` samples per instant, saturates
   * - φ
     - 24
     - unsigned, LSB 2\ :sup:`-24` turns, wraps
   * - ω\ :sup:`*` (``frequency`` is bits [31:8])
     - 32
     - two's complement, LSB 2\ :sup:`-32` turns per symbol, wraps
   * - Δθ, *D*\ :sub:`t`
     - 28, 31
     - two's complement, LSB 2\ :sup:`-24` samples
   * - Δφ, *D*\ :sub:`c`
     - 24, 26
     - two's complement, LSB 2\ :sup:`-24` turns
   * - *e*\ :sub:`t`, *e*\ :sub:`c`
     - 12
     - two's complement, LSB 2\ :sup:`-6` samples or 2\ :sup:`-8` turns, saturates
   * - *k*\ :sub:`0`, *k*\ :sub:`1`, *g*
     - 10, 11, 6
     - unsigned, two's complement, unsigned; gain *k*·2\ :sup:`-g` per unit weight
   * - *P*\ :sub:`00`, *P*\ :sub:`01`, *P*\ :sub:`11`, *E*
     - 17, 18, 24, 5
     - mantissas (*P*\ :sub:`01` two's complement) of *P*·2\ :sup:`E − 38`, LSB of the
       P registers
   * - *r*\ :sub:`a`, *r*\ :sub:`b`, *t*
     - 16, 16, 17
     - unsigned, LSB 2\ :sup:`-16`
   * - *w*
     - 12
     - unsigned, LSB 2\ :sup:`-16`
   * - *c*\ :sub:`a`, *c*\ :sub:`b`
     - 20
     - two's complement, LSB 2\ :sup:`-g` and 2\ :sup:`-g−8` per unit weight
   * - *a*, *e*
     - 18, 16
     - two's complement, LSB 2\ :sup:`-16` and 2\ :sup:`-12`, clamped
   * - *U*\ :sub:`00`, *U*\ :sub:`01`, *U*\ :sub:`11`
     - 14, 15, 13
     - unsigned, two's complement, unsigned
   * - ν, −σ
     - 12, 5
     - unsigned
   * - *q*\ :sub:`0`, *q*\ :sub:`1`
     - 20
     - unsigned, LSB of the mantissas
   * - *X*\ :sub:`00`, *X*\ :sub:`10`
     - 19
     - two's complement, saturate
   * - *X*\ :sub:`01`, *X*\ :sub:`11`
     - 26
     - two's complement
   * - *S*\ :sub:`00`, *S*\ :sub:`01`, *S*\ :sub:`11`
     - 26, 27, 25
     - unsigned, two's complement, unsigned
   * - *N*\ :sub:`00`, *N*\ :sub:`01`, *N*\ :sub:`11`
     - 28
     - two's complement before normalization

Start
~~~~~

At every clk_div4 edge with ``run`` low the filter loads the start state of its states
and histories: θ = 0, δ\ :sup:`*` = INIT_DRIFT·2\ :sup:`8`, φ = 0,
ω\ :sup:`*` = INIT_FREQUENCY·2\ :sup:`8`, zero corrections, zero pending history and
update count, and no open timing pair. The outputs are then ``timing_correction`` = 0,
``drift`` = INIT_DRIFT, ``phase_correction`` = 0 and ``frequency`` = INIT_FREQUENCY, and
they keep these values after ``run`` rises until the edge that follows the capture of
the first valid block.

The covariance path takes its start from the captured copy of ``run``, one clk_div4 edge
later, because its start values pass through shifters. It is in its start state from the
second clk_div4 edge after ``run`` falls up to and including edge *t*\ :sub:`0`, the first
edge after ``run`` rises. At these edges each covariance loads
*P*\ :sub:`00` = P0·2\ :sup:`8 − E` and *P*\ :sub:`11` = P1·2\ :sup:`8 − E` from its P0
and P1 registers, truncated, and *P*\ :sub:`01` = 0, with the smallest *E* from 0 that
keeps *P*\ :sub:`00` below 2\ :sup:`17` and *P*\ :sub:`11` below 2\ :sup:`24`. The
gain register takes the gain of the covariance register, and the carrier's first-block
registers take the terms of an empty block from the gain register, which opens a
carrier pair. Three such edges give the gain of the start
covariance and those terms. At the first clk_div4 edge after ``run`` falls the covariance
path still takes the last block captured before, which the start that follows
overwrites. The timing loop's first-block registers take the same terms during the start
and are rewritten by its first block before they are used. Until then those registers
may hold unknown values in a four-state simulation. ``run`` stays low for at least 32
clk_core cycles after a stop and through the core reset, so the start state is always
complete when ``run`` rises.

Q, R, the scales and OFFSET_GAIN may change while the datapath runs, with the timing
given under Clock boundary above. The P registers, INIT_DRIFT and INIT_FREQUENCY act
only at the start, and TIMING_P0 and TIMING_P1 also at the held timing updates of the
acquisition (below). A value written to them is part of the start state when
it reaches its clk_core register at edge *t*\ :sub:`0` − 9 or earlier. A P register
passes the capture register, the start covariance and the gain register in turn, and
the start values of δ\ :sup:`*` and ω\ :sup:`*` are last loaded at edge
*t*\ :sub:`0` − 4 from their capture registers. Any write that completes before the write of RUN begins meets
this.

A start covariance with *P*\ :sub:`01` = 0 gives *k*\ :sub:`1` = 0, so the rate states
first move with the third pair, whose gain comes from the covariance after the first
pair.

The timing loop holds its start gain during an acquisition whose instants lie far from
the symbol centres. The filter keeps ``margin_average`` (20 bits, two's complement),
which is zero while ``run`` is low and at every valid block becomes

.. math::

   \mathrm{margin\_average} + \mathrm{block\_strobe\_margin}
   - (\mathrm{margin\_average} \gg 3)

that is, eight times an average of the strobe margin over about eight blocks. Beside it,
``settled_count`` (6 bits) is cleared with the update count. At every valid block, until
it reaches 32, it returns to zero when ``margin_average`` is negative and otherwise
counts up, so it reaches 32 after 32 valid blocks in a row with a non-negative average
and then stays there until the next start. At an edge that would load the timing
covariance from its stage 2, the covariance loads its start covariance from TIMING_P0 and
TIMING_P1 instead, through the same shifters, when ``settled_count`` is below 32 and
``margin_average`` is negative, both as they stood before that edge. The timing gain then
stays the start gain and the drift does not move. Otherwise it loads the result of stage
2 as usual.

A negative average means that the instants lie more than about a quarter symbol from the
symbol centres (see the Gardner timing detector in the interpolator section), so a start
within a quarter symbol of the right timing is normally not held, and a start near half a
symbol stays held until it has left the detector's unstable zero. The hold ends for good
once the count reaches 32, because the average also dips below zero in tracking,
mostly with the carrier near 45°, where the margin is smallest, and each dip would
reload the start gain. The carrier covariance is never held.

Telemetry
~~~~~~~~~

``theta``, ``drift``, ``phase``, ``frequency`` and ``update_count`` are loaded at the
same edge, so the register file's snapshot takes them from one update. ``update_count``
counts valid blocks since the start and wraps at 2\ :sup:`16`. θ and φ are the
accumulated timing and carrier phase relative to STEP and to a zero carrier, modulo
256 samples and one turn.

Offset tracker
~~~~~~~~~~~~~~

The offset tracker captures the carrier sums with the filter and updates ψ at the
same edge as the filter's states:

.. math::

   \psi_b = \psi_{b-1} + \bigl(((S_y - S_x)\cdot 2^{13}) \gg \mathrm{OFFSET\_GAIN}\bigr)
            \pmod{2^{24}}

ψ holds after a block that is not valid and is zero while ``run`` is low. OFFSET_GAIN
is captured like the filter's settings. The Y sum
measures the error of φ + ψ and the X sum that of φ, so their difference is the error
of ψ. With *A* = 64 and eight symbols per polarization, of which the diagonal ones give a
weight of 20 on average, a block moves ψ by about 2\ :sup:`2 − OFFSET_GAIN` of its
error, so the reset value 9 gives a time constant of about 128 blocks (1,024 symbols).
With the reset settings, one level of 32 input LSBs, no noise and Y turned by ±0.02 or
±0.03 turns, ψ reaches 1 − 1/e of the offset after 130 to 135 updates (model of commit
d66aec2, a run outside the committed scripts). The loop gain is proportional to *A* and
to the weight of the signal. The pending offset corrections are not subtracted, because
the loop is much slower than its delay of five blocks.

Pair pipeline error
~~~~~~~~~~~~~~~~~~~

The design review (finding R4) asks what the two-cycle covariance path costs against a
covariance update in every block. The study in model/covariance_study.py runs the
bit-exact filter model in closed loop with a block-level datapath that applies every
correction with the schedule above. The carrier blocks are made of 16QAM symbols with
Gaussian noise, a Wiener phase and a frequency offset, passed through the slicer's
terms. The timing blocks use a sinusoidal Gardner S-curve with the detector noise of
16QAM and a raised-cosine pulse. The reference is the same filter in floating point with
a covariance and gain update in every block. The floating-point pair path takes its
carrier pairs with the same one-block offset as the hardware. The timing blocks carry no
strobe margin, so the acquisition hold does not act in the study. ::

    python3 model/covariance_study.py

The figures below are of the model of commit 881772b and equal those of d66aec2. The
carrier terms are formed by the slicer model's ``observation`` function, and the command
takes about 30 seconds.
In the tracking run the clock is offset by 200 ppm and the carrier by 5e-4 turns per
symbol, the laser linewidth times the symbol period is 1e-5, the symbol SNR is 20 dB and
every register has its reset value. Errors are taken over blocks 2,000 to 6,000 of four
seeds, the carrier error modulo a quarter turn.

.. list-table:: Tracking error of the datapath
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Filter
     - Timing rms (samples)
     - Timing peak (samples)
     - Carrier rms (turns)
     - Carrier peak (turns)
   * - pair path, bit-exact model
     - 0.0271
     - 0.0769
     - 0.00928
     - 0.0362
   * - pair path, floating point
     - 0.0274
     - 0.0797
     - 0.00927
     - 0.0364
   * - covariance in every block, floating point
     - 0.0274
     - 0.0795
     - 0.00929
     - 0.0365

In steady state the pair path adds no measurable tracking error, and the fixed-point
words add none against floating point. The timing loops settle below 0.1 samples by
block 310. Every run of the carrier acquisition locks, with the pair path as with a covariance
update in every block:

.. list-table:: Carrier runs locked from INIT_FREQUENCY = 0 (24 runs per offset, both signs)
   :header-rows: 1

   * - Filter
     - 2.5e-4 turns per symbol
     - 5e-4 turns per symbol
     - 1e-3 turns per symbol
   * - pair path, bit-exact model
     - 24
     - 24
     - 24
   * - covariance in every block, floating point
     - 24
     - 24
     - 24

The same command starts the loop without noise from a timing error of 0.4 samples and
a carrier error of 0.06 turns, with a light first pair (one symbol per polarization in
each block). The overshoot is the largest error of opposite sign, relative to the
initial error. The two other rows are floating-point variants that break one of the
two rules above.

.. list-table:: Step response from the start
   :header-rows: 1
   :widths: 52 24 24

   * - Filter
     - Timing overshoot
     - Carrier overshoot
   * - gain for the greatest weight, pending corrections removed (this design)
     - 2.2 %
     - 40.0 %
   * - gain for the weight of the last block
     - 1.0 %
     - 207 %
   * - pending corrections not removed
     - 107 %
     - 147 %

A block moves θ or φ by at most the fraction *W*\ ·\ *k*\ :sub:`0` < 1 of its mean
error, so an overshoot comes from the rate state as it settles. The timing loop starts
0.2 symbols off, where the datapath would not hold it either, and overshoots by 2.2 %.
The carrier loop's frequency state takes up part of the initial phase error while only
the diagonal symbols correct the phase. Steps of 0.01 to 0.04 turns overshoot by 32 to
33 % (run_closed_loop of the study called with those steps outside the committed
command).
