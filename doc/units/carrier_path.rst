Carrier path
------------

The carrier path takes the symbol lanes from the lane stage and delivers derotated
symbols to the output pins and observation sums to the Kalman filter. It holds five
units, all on clk_core except the output word of the symbol packer, which is on
clk_div2.

* ``derotator`` keeps the carrier phase, looks up cosine and sine for each symbol in one
  of four tables and multiplies each symbol by the conjugate phasor.
* ``trig_table`` wraps one 256x32 SRAM macro. The derotator holds four of them.
* ``slicer`` takes the 16QAM decision of each derotated symbol and forms the carrier
  observation terms of each word from its diagonal symbols.
* ``error_accumulator`` sums the observation terms, the Gardner terms and the strobe
  margins of one block.
* ``symbol_packer`` rounds the derotated symbols to eight bits and collects two words
  into one clk_div2 output word.

A word carries at most two symbols per polarization, in lanes S0 and S1. S0 holds the
earlier symbol of the word, so a word with one symbol has it in S0. The X and Y lanes of
one symbol have one valid bit. Each unit's valid registers load the valid bit of the
stage before it ANDed with ``run``, so every valid bit in flight clears at the first edge
at which ``run`` is low. The carrier path has no reset input of its own. ``run`` is low
throughout a core reset, and that clears the valid bits, the block state and the carrier
phase. Data registers load only when their lane is valid and otherwise hold. An edge
with d = k is an edge after which the divider value is k.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Bits
     - Format
   * - carrier phase, polarization offset
     - 24
     - unsigned, full turn = 2\ :sup:`24`, wraps
   * - carrier frequency, phase correction
     - 24
     - two's complement, full turn = 2\ :sup:`24` (per symbol for the frequency), wraps
   * - trig word
     - 32
     - cosine in [15:0], sine in [31:16], two's complement, 1.0 = 16384
   * - symbol lane, derotated symbol
     - 20
     - I in [9:0], Q in [19:10], two's complement, one unit = half an input LSB
   * - output slot
     - 16
     - I in [7:0], Q in [15:8], two's complement, one unit = one input LSB
   * - slicer scale A
     - 9
     - unsigned, in derotated symbol units

Multi-lane buses place lane s at bits [20s + 19 : 20s]. Every right shift (≫) in this
section is arithmetic, so a shift of a negative value rounds toward minus infinity.

Carrier phase
~~~~~~~~~~~~~

The carrier phase is the phase of the next symbol to be derotated. In the cycle after a
word's interpolated samples are registered (E5), the derotator counts the symbol
positions of the word, n = 0, 1 or 2 (position valid and symbol flag both set), and
computes the table addresses of its symbols. At the edge that latches those addresses
(E6) the carrier phase advances by n times the active frequency. Symbol S0 of the word
uses the carrier phase φ and S1 uses φ + ω, where ω is the active frequency.

The Kalman filter's outputs are clk_div4 registers loaded at edges with d = 0. The
derotator copies ``phase_correction``, ``frequency`` and ``polarization_offset`` into its
own registers at every edge with d = 1. At the following edge with d = 1 it applies the
copies: the correction is added into the carrier phase together with that edge's
advance, and the copied frequency and offset become the active ones. For block *b*
(result at 4\ *b* + 15, filter update at 4\ *b* + 20) the copy is taken at 4\ *b* + 21
and applied at 4\ *b* + 25. The advance added at 4\ *b* + 25 still uses the old
frequency, so the word captured at 4\ *b* + 20, the first of block *b* + 5, is the first
whose symbols use the new phase, frequency and offset. A correction is applied exactly
once, gaps included. While ``run`` is low the carrier phase is 0, the active frequency
is ``init_frequency`` and the active offset is 0, and the filter is expected to hold
``phase_correction`` at 0, ``frequency`` at INIT_FREQUENCY and ``polarization_offset`` at
0, so the first apply edge after RUN is set changes nothing.

.. list-table:: Carrier phase update at an edge, run high
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Next value
   * - carrier phase φ
     - φ + n·ω, plus the copied correction at an edge with d = 1
   * - active frequency ω
     - the copied frequency at an edge with d = 1, otherwise held
   * - active offset ψ
     - the copied offset at an edge with d = 1, otherwise held

Table lookup
~~~~~~~~~~~~

Four tables hold equal contents: X S0, X S1, Y S0 and Y S1, numbered 0 to 3 in that
order. Address a holds the cosine and sine of 2πa/256, scaled by 16384. The X tables are addressed by the symbol's carrier phase and the Y tables by that
phase plus ψ, so one rotation removes both the carrier phase and the X to Y offset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Table
     - Phase looked up
   * - 0, X S0
     - φ
   * - 1, X S1
     - φ + ω
   * - 2, Y S0
     - φ + ψ
   * - 3, Y S1
     - φ + ω + ψ

The address is the unsigned phase rounded to its top eight bits, ((phase ≫ 15) + 1) ≫ 1
modulo 256, which equals bits [23:16] of phase + 2\ :sup:`15` modulo 2\ :sup:`24`. The
macros latch the addresses at E6 and are read in every cycle while ``run`` is high.
Their outputs are registered at E7.

The tables are written and read over APB only while the block is idle. The APB core side
raises ``trig_access`` for one cycle. A write (``trig_write`` high) stores
``trig_write_data`` at ``trig_address`` in all four tables at the next edge. A read
returns the word of table ``read_copy`` on ``trig_read_data``, registered two edges after
the edge that raised ``trig_access``, and ``trig_read_data`` holds until the next read.
An access takes the macros' port ahead of the datapath, so an access while ``run`` is
high would replace that cycle's lookups.

Derotation
~~~~~~~~~~

With the lane symbol y = I + jQ and the trig word c + js, the derotator forms

.. math::

   z = y \cdot \overline{(c + js)} = (Ic + Qs) + j(Qc - Is)

The four 10x16 products of each symbol are registered at E8. At E9 each component is
summed, rounded and saturated: z = sat10((acc + 8192) ≫ 14), where sat10 limits to
[-512, 511]. Because the shift rounds toward minus infinity, a sum halfway between two
values of z rounds toward plus infinity for either sign. Sixteen multipliers serve the
four symbols of a word.

Slicer
~~~~~~

The slicer decides each component of each derotated symbol against the levels ±A and
±3A, where A is SLICER_SCALE:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Component z
     - Decision
   * - z ≥ 2A
     - 3
   * - 0 ≤ z < 2A
     - 1
   * - -2A ≤ z < 0
     - -1
   * - z < -2A
     - -3

The carrier observation is taken from the diagonal symbols, the inner ring (±A, ±A) and
the outer ring (±3A, ±3A), and both polarizations are treated alike in the selection.
With the radius estimate r = max(\|I\|, \|Q\|) + (min(\|I\|, \|Q\|) ≫ 1), a symbol
takes the slope 1 when r < 2A and both decisions are ±1, the slope 3 when r ≥ 4A and
both decisions are ±3, and the slope 0 otherwise. The radius estimate puts the rings of
a locked signal at 1.5A, 3.5A and 4.5A, each 0.5A from the nearest limit. The condition
on the decisions keeps out middle-ring symbols that noise has carried across a limit,
whose error would be far from the phase error.

As in the XY-EKF of "Dual-Polarization Carrier Phase Recovery Algorithm Based on
Simplified Extended Kalman Filter" (section 2), each polarization contributes one real
component, X its imaginary and Y its real component. With z the derotated symbol and d
its decision (components ±1 or ±3), the term of a symbol is h·e:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Polarization
     - h
     - e
   * - X
     - Re(d)
     - Im(z) − A·Im(d)
   * - Y
     - −Im(d)
     - Re(z) − A·Re(d)

For a symbol that counts, \|h\| equals its slope, so the slicer keeps the error e
turned by the sign of h (10 bits, two's complement) and forms the term as the slope
times that error, with the weight h\ :sup:`2` (1 or 9). A symbol of slope 0 gives a
zero term and weight whatever its error register holds. For a counted symbol the turned
error lies within ±max(A, 512 − 3A), which fits 10 bits for every nonzero SLICER_SCALE.

Averaged over the four points of a ring, h·e = A·h\ :sup:`2`·sin φ for a phase error φ
while the decisions hold, which is within ±17° on the outer ring and within ±45° on the
inner ring. Beyond ±17° an outer symbol is decided off the diagonal and no longer
counts. Beyond ±45° an inner symbol is decided as the neighbouring inner point and
measures φ less a quarter turn. The mean term of each polarization therefore has the
sign of φ over the whole quarter turn and one stable zero in it, and the loop locks to
a multiple of 90° from any start phase. The same error taken over every symbol has
further stable zeros near ±28° on 16QAM. At 20 dB SNR about half of the symbols count,
and the variance of the phase estimate per symbol is about twice that of the same error
over every symbol.

The slope and the turned error of each symbol are registered at E10. At E11 the slicer
registers, for each word, the sums over its valid symbols:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Sum
     - Bits
     - Content
   * - ``carrier_sum_x``
     - 13, signed
     - h·e of the X symbols
   * - ``carrier_sum_y``
     - 13, signed
     - h·e of the Y symbols
   * - ``carrier_weight``
     - 6
     - h\ :sup:`2` of the X and Y symbols (0, 1 or 9 each, at most 36)
   * - ``symbol_count``
     - 2
     - valid symbols per polarization

A word without valid symbols gives zero in every sum. The slicer keeps its own copy of
SLICER_SCALE and of the levels A, −A, 3A and −3A modulo 2\ :sup:`10`, loaded at every
clk_core edge, because the register file lies too far from the slicer for the E10 stage.
A new SLICER_SCALE therefore applies from the decisions registered at the second edge
after it reaches the register file. Each error is formed for A and for 3A side by side,
and the ring compare only selects between them.

Block sums
~~~~~~~~~~

The error accumulator adds the E11 sums of the four words of a block, together with the
timing detector's per-word Gardner sum, term count and strobe margin, which arrive
registered at E11 as well. The first word of block *b* is at E11 at edge 4\ *b* + 11,
where d = 3. A partial sum loads that word at the next edge (d = 0), adds the next two
words at the edges with d = 1 and 2, and the result registers load the partial sum plus
the fourth word at the edge with d = 3, which is 4\ *b* + 15. The results hold until
the next edge with d = 3, and the filter takes them at the clk_div4 edge in between.

``block_valid`` is 1 for a block whose words were all captured while ``run`` was high.
It counts the edges with d = 3 since ``run`` rose (at an edge with d = 3): the fourth
such edge carries block 0, and ``block_valid`` stays 1 at every later edge with d = 3
while ``run`` is high. It clears at the first edge at which ``run`` is low. The sums of a
block with ``block_valid`` low carry no meaning.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Result
     - Bits
     - Range
   * - ``block_timing_sum``
     - 26, signed
     - sum of four 24-bit Gardner sums
   * - ``block_timing_weight``
     - 5
     - Gardner terms, at most 16
   * - ``block_carrier_sum_x``, ``block_carrier_sum_y``
     - 18, signed
     - at most 8 · 1536 in magnitude
   * - ``block_carrier_weight``
     - 8
     - at most 144
   * - ``block_symbol_count``
     - 4
     - symbols per polarization, at most 8
   * - ``block_strobe_margin``
     - 16, signed
     - sum of four 14-bit strobe margins, at most 16,384 in magnitude

Symbol packer
~~~~~~~~~~~~~

Each derotated symbol component becomes one output byte, sat8((z + 1) ≫ 1), limited
to [-128, 127], so an odd z rounds toward plus infinity for either sign. The packer's clk_core staging register loads the rounded symbols of E9 at
every edge with d odd, which is the edge before a clk_div2 edge. The clk_div2 output
register loads at every edge with d even. Slots 0, 1 (X) and 4, 5 (Y) take the staging
register, lanes S0 and S1 of the word captured 11 cycles earlier, and slots 2, 3 (X) and
6, 7 (Y) take lanes S0 and S1 of the word at E9, captured 10 cycles earlier.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Word captured at
     - Input-to-output latency
   * - d even
     - 10 clk_core cycles, slots 2, 3, 6 and 7
   * - d odd
     - 11 clk_core cycles, slots 0, 1, 4 and 5

``symbol_valid[s]`` equals the valid bit of the lane in slot s, and ``symbol_valid[s]``
always equals ``symbol_valid[s + 4]``. A slot whose valid bit is low carries zero. The
slots are filled in symbol order, so within one output word the valid slots of X read
in the order 0, 1, 2, 3 with gaps where a word had fewer than two symbols.

``symbol_phase`` is a clk_core register at the east pins that is high in each clk_core
cycle ending on a clk_div2 edge. It loads the inverse of bit 0 of the divider value. It
is high throughout a core reset, when the divider gates pass every edge.

Ports
~~~~~

The divider value ``divider_phase`` and ``run`` are clk_core registers of the clock and
control logic. The Kalman filter's outputs are clk_div4 registers. Every other input is
a clk_core register. "Stage" gives the register stage of the word at which an input is
used or an output is loaded.

.. list-table:: derotator
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``run``
     - in
     - 1
     - datapath running, clears the carrier state when low
   * - ``divider_phase``
     - in
     - 2
     - divider value d
   * - ``init_frequency``
     - in
     - 24
     - INIT_FREQUENCY, the active frequency while ``run`` is low
   * - ``phase_correction``
     - in
     - 24
     - carrier phase correction of the filter, signed
   * - ``frequency``
     - in
     - 24
     - carrier frequency of the filter, signed
   * - ``polarization_offset``
     - in
     - 24
     - X to Y phase offset of the offset tracker
   * - ``position_valid``
     - in
     - 4
     - E5, interpolator position k valid
   * - ``position_symbol``
     - in
     - 4
     - E5, interpolator position k is a symbol instant
   * - ``symbol_lane_valid``
     - in
     - 2
     - E6, lanes S0 and S1 valid, both polarizations
   * - ``symbol_lane_x``, ``symbol_lane_y``
     - in
     - 40
     - E6, symbol lanes S0 and S1
   * - ``trig_access``
     - in
     - 1
     - one-cycle table access strobe
   * - ``trig_write``
     - in
     - 1
     - the access is a write
   * - ``trig_address``
     - in
     - 8
     - table word
   * - ``trig_write_data``
     - in
     - 32
     - trig word to write
   * - ``read_copy``
     - in
     - 2
     - table that reads return, CONTROL.READ_COPY
   * - ``trig_read_data``
     - out
     - 32
     - trig word read, two edges after the strobe edge
   * - ``derotated_valid``
     - out
     - 2
     - E9, lanes S0 and S1 valid
   * - ``derotated_x``, ``derotated_y``
     - out
     - 40
     - E9, derotated symbols

.. list-table:: trig_table
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clock``
     - in
     - 1
     - macro clock
   * - ``enable``
     - in
     - 1
     - access in this cycle (``ce_in``)
   * - ``write_enable``
     - in
     - 1
     - the access writes (``we_in``)
   * - ``address``
     - in
     - 8
     - word address (``addr_in``)
   * - ``write_data``
     - in
     - 32
     - word to write (``wd_in``)
   * - ``read_data``
     - out
     - 32
     - word read at the last enabled edge (``rd_out``)

.. list-table:: slicer
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``run``
     - in
     - 1
     - clears the valid bits when low
   * - ``slicer_scale``
     - in
     - 9
     - SLICER_SCALE, A
   * - ``derotated_valid``
     - in
     - 2
     - E9, lanes S0 and S1 valid
   * - ``derotated_x``, ``derotated_y``
     - in
     - 40
     - E9, derotated symbols
   * - ``carrier_sum_x``, ``carrier_sum_y``
     - out
     - 13
     - E11, signed observation sums of the word
   * - ``carrier_weight``
     - out
     - 6
     - E11, weight of the word
   * - ``symbol_count``
     - out
     - 2
     - E11, symbols per polarization in the word

.. list-table:: error_accumulator
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``run``
     - in
     - 1
     - clears ``block_valid`` when low
   * - ``divider_phase``
     - in
     - 2
     - divider value d
   * - ``carrier_sum_x``, ``carrier_sum_y``
     - in
     - 13
     - E11, from the slicer
   * - ``carrier_weight``
     - in
     - 6
     - E11, from the slicer
   * - ``symbol_count``
     - in
     - 2
     - E11, from the slicer
   * - ``timing_error_sum``
     - in
     - 24
     - E11, signed Gardner sum of the word
   * - ``timing_error_count``
     - in
     - 3
     - E11, Gardner terms of the word
   * - ``strobe_margin``
     - in
     - 14
     - E11, signed strobe margin of the word
   * - ``block_valid``
     - out
     - 1
     - the block sums belong to a running datapath
   * - ``block_timing_sum``
     - out
     - 26
     - signed
   * - ``block_timing_weight``
     - out
     - 5
     -
   * - ``block_carrier_sum_x``, ``block_carrier_sum_y``
     - out
     - 18
     - signed
   * - ``block_carrier_weight``
     - out
     - 8
     -
   * - ``block_symbol_count``
     - out
     - 4
     -
   * - ``block_strobe_margin``
     - out
     - 16
     - signed

.. list-table:: symbol_packer
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock, staging register and ``symbol_phase``
   * - ``clk_div2``
     - in
     - 1
     - output word clock
   * - ``run``
     - in
     - 1
     - clears the valid bits when low
   * - ``divider_odd``
     - in
     - 1
     - bit 0 of the divider value d
   * - ``derotated_valid``
     - in
     - 2
     - E9, lanes S0 and S1 valid
   * - ``derotated_x``, ``derotated_y``
     - in
     - 40
     - E9, derotated symbols
   * - ``symbol_valid``
     - out
     - 8
     - slot valid bits
   * - ``symbol_data``
     - out
     - 128
     - slot s in bits [16s + 15 : 16s]
   * - ``symbol_phase``
     - out
     - 1
     - high in each clk_core cycle that ends on a clk_div2 edge
