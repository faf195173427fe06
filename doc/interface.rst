Menkent-TCR interface
=====================

Menkent-TCR takes one 128-bit word of equalized samples per clk_core cycle and returns
one 128-bit word of derotated symbols per clk_div2 cycle. It is configured and observed
over an APB4 slave on pclk. Every setting is a register in clk_core, and each APB access
reaches it through a request and acknowledge handshake, so pclk, which runs at 100 MHz,
may have any phase to clk_core. This document gives what can be seen at the ports. The
function behind the ports is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - main clock, 1.0625 GHz or 1.125 GHz (the speed grade)
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to clk_core
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``sample_valid``
     - in
     - 1
     - clk_core
     - ``sample_data`` holds a word
   * - ``sample_data``
     - in
     - 128
     - clk_core
     - input word, lane *n* in bits [16\ *n* + 15 : 16\ *n*]
   * - ``symbol_valid``
     - out
     - 8
     - clk_div2
     - slot *s* holds a symbol
   * - ``symbol_data``
     - out
     - 128
     - clk_div2
     - output word, slot *s* in bits [16\ *s* + 15 : 16\ *s*]
   * - ``symbol_phase``
     - out
     - 1
     - clk_core
     - high in each clk_core cycle that ends on a clk_div2 edge
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - write byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - ignored
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer complete
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer refused
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan_clk replaces clk_core and pclk
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable, opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - chain outputs

Every output is driven by a register. ``scan_in`` and ``scan_out`` are connected when
the 16 scan chains are stitched, so in the RTL ``scan_in`` is open and ``scan_out`` is
tied low. ``scan_out`` is low whenever ``scan_mode`` is low, in the stitched netlist as
well.

Samples and symbols
-------------------

Lanes 0 to 3 of ``sample_data`` are polarization X and lanes 4 to 7 polarization Y,
lane 0 and lane 4 the oldest. A lane holds I in its low byte and Q in its high byte,
both two's complement. A word is accepted at a clk_core edge when ``sample_valid`` is
high and the datapath is running (see Run control). A word that is not accepted has no
effect, so input gaps of any length and pattern are allowed and do not change the
latency of any symbol.

Slots 0 to 3 of ``symbol_data`` are X and slots 4 to 7 are Y, laid out like the input
lanes, with the I and Q bytes sat8((z + 1) >>> 1) of the derotated symbol z.
``symbol_valid[s]`` is always equal to ``symbol_valid[s + 4]``, and a slot whose valid
bit is low carries zero. The output register loads at every clk_div2 edge. Slots 0, 1,
4 and 5 carry the symbols of the word captured 11 clk_core cycles before that edge, and
slots 2, 3, 6 and 7 those of the word captured 10 cycles before it. The latency from
the capture edge of a word to the edge that presents its symbols is therefore fixed:

.. list-table::
   :header-rows: 1

   * - Divider value at the capture edge
     - Latency
     - Slots
   * - d even
     - 10 clk_core cycles
     - 2, 3, 6, 7
   * - d odd
     - 11 clk_core cycles
     - 0, 1, 4, 5

A word gives at most two symbols per polarization, the earlier one in the lower slot.
The supported input rate is 2.0 < samples per symbol <= 2.1, that is 1.0 < STEP <= 1.05.
Outside it the interpolator can run out of window: an instant that falls more than one
sample behind the window is dropped and STATUS.DROP is set. The bit stays set until it
is cleared over APB, also if the rate returns into the range. Symbols keep flowing after
a drop.

Clocks
------

clk_div2 and clk_div4 are gated copies of clk_core made inside the block. A two-bit
divider counts clk_core edges, and d(*t*) is its value after clk_core edge *t*. d
increments by one at every edge, modulo 4.

.. list-table::
   :header-rows: 1

   * - Clock
     - Rises at the clk_core edges *t* with
   * - clk_div2
     - d(*t*) = 0 or 2
   * - clk_div4
     - d(*t*) = 0

``symbol_phase`` is high after edge *t* when d(*t*) is odd, so it is high in each
clk_core cycle that ends on a clk_div2 edge. The chip can align its own divided clock
with it. While the core reset is in, both gates pass every clk_core edge and
``symbol_phase`` is high after every edge from *S* + 2 to *R* + 1 (edges as defined
under Resets), which again marks each cycle that ends on a clk_div2 edge. From *R* + 2
on it follows d.

With ``scan_mode`` high, scan_clk drives both the clk_core and the pclk trees.
``scan_en`` high opens every clock gate, the divider gates included, so every register
shifts on scan_clk.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` returns all logic on clk_core, clk_div2 and clk_div4 to its reset state. It
passes a two-stage synchronizer on clk_core and then one register per floorplan region,
and the divider is held at 0 while the reset is in. Let *R* be the first clk_core edge at which
the first synchronizer stage samples ``rst_n`` high. Then:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - *R*
     - first stage high
   * - *R* + 1
     - second stage high
   * - *R* + 2
     - region reset registers low, d(*R* + 2) = 0, last edge at which the gates are open for the reset
   * - *R* + 3
     - first edge at which registers see the reset low

The divider value at every later edge is d(*t*) = (*t* − *R* − 2) mod 4, so the phase
of clk_div2 and clk_div4 follows from the release alone. The assertion is synchronized
in the same way. If *S* is the first edge at which the first stage samples ``rst_n``
low, the registers see the reset from edge *S* + 3. From that edge the output register
is reloaded at every clk_core edge, and ``symbol_valid`` is low after edge *S* + 4.

``rst_n`` must be held low for at least four pclk periods (40 ns), so that the APB side
is certain to see the core reset before it ends (see below).

APB reset
~~~~~~~~~

``presetn`` passes its own two-stage synchronizer on pclk and resets only the APB state
machine and its side of the handshake. It must be held low for at least one pclk period,
and the master must hold ``apb_psel`` low at every pclk edge at which ``presetn`` is low.
The slave takes the reset only at the third or fourth pclk edge after ``presetn`` falls.
The transfer in flight ends earlier, at the first edge with ``apb_psel`` low (see APB
transfers), so it is never answered in a later transfer.

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every setting and status bit returns to its reset value, RUN among them, so the
       datapath stops in its start state and IDLE is 1. The divider restarts from 0. The coefficient banks and trig tables
       keep their contents. The telemetry snapshot is cleared. Words arriving while the
       reset is in are dropped. The APB side completes every access with ``apb_pslverr``
       and no wait state while it sees the core in reset (next section).
   * - ``presetn`` alone
     - The access in flight is abandoned: ``apb_pready`` is not raised for it, and it has
       been performed either completely or not at all. No setting changes, the datapath
       keeps running, and the outputs are not disturbed. While the APB side is in reset
       ``apb_pready`` stays low, so no transfer completes. After the release an access is
       started only once the acknowledge of the abandoned one has been seen low twice in
       a row, so a transfer that is presented in the first pclk cycle after the release
       gets wait states and is then performed normally.

APB accesses and the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB side holds a two-stage pclk synchronizer of the core reset. While its output is
high, a transfer completes in its first access cycle with ``apb_pslverr`` high,
``apb_prdata`` zero and no effect. The window opens two to three pclk edges after the
region reset registers go high and closes two to three pclk edges after *R* + 2, so a
transfer started in the first pclk cycle after ``rst_n`` rises is always refused. Every
transfer is either refused in this way or performed on the released core, never both.

A transfer in flight when the core reset arrives completes with ``apb_pslverr`` as soon
as the APB side sees the reset. Whether it was performed before the reset is not
defined. A register write performed then is undone by the reset, a memory write is kept.

Run control
-----------

CONTROL.RUN starts and stops the datapath. The running state is a clk_core register
``run``, which is internal.

* ``run`` rises at the first edge *t*\ :sub:`0` − 1 with d(*t*\ :sub:`0` − 1) = 3 at
  which CONTROL.RUN = 1 and IDLE = 1 before the edge. IDLE falls at the same edge.
* Words captured at edges *t* >= *t*\ :sub:`0` (d(*t*\ :sub:`0`) = 0) are accepted.
  Block *b* is the words captured at *t*\ :sub:`0` + 4\ *b* to *t*\ :sub:`0` + 4\ *b* + 3.
  Since d(*t*\ :sub:`0`) = 0, every block starts at a clk_div4 edge.
* Writing CONTROL.RUN = 0 makes ``run`` fall at the next clk_core edge after the write
  reaches clk_core. Every valid bit in flight is cleared, the window, the accumulators
  and the partial block are dropped, and every unit returns to its start state, which
  the units' sections of the specification give. Symbols of words already accepted
  may be lost.
* IDLE rises 32 clk_core edges after the edge at which ``run`` falls and stays high
  while ``run`` is low. It is 1 after the core reset.

The write that sets RUN takes effect at the fifth or sixth clk_core edge after its start
edge (APB transfers), so *t*\ :sub:`0` is not exactly predictable from the ports. When
IDLE is 1, *t*\ :sub:`0` lies 7 to 11 clk_core edges after that start edge, and always
before the ``apb_pready`` of the write, because the acknowledge takes at least two pclk
cycles to return. Words presented before ``apb_pready`` may therefore be accepted. When
RUN is written while IDLE is still 0, ``run`` rises at the first edge with d = 3 after
the edge at which IDLE rises.

Setting RUN again after a stop starts from an empty window, a fresh block 0 and the
start state of every unit. Settings, memories, STATUS.DROP and the telemetry snapshot
are kept.

Register map
------------

All registers are 32 bits wide on APB, live in clk_core and are reset by ``rst_n``.
Bits not listed read as zero and ignore writes. Signed fields are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 8 14 36

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Content
   * - 0x000
     - CONTROL
     - [0] RUN, [3:2] READ_COPY
     - rw
     - 0x0
     - run request, copy that memory reads return (0 to 3)
   * - 0x004
     - STATUS
     - [0] IDLE, [1] DROP
     - ro, w1c
     - 0x1
     - datapath idle, sticky drop flag
   * - 0x008
     - STEP
     - [25:0]
     - rw
     - 0x1008312
     - input samples per output instant, unsigned, 24 fraction bits (1.002)
   * - 0x00C
     - SLICER_SCALE
     - [8:0]
     - rw
     - 0x040
     - slicer level A in derotated symbol units
   * - 0x010
     - TIMING_SCALE
     - [15:0]
     - rw
     - 0xF800
     - signed
   * - 0x014
     - CARRIER_SCALE
     - [15:0]
     - rw
     - 0x28BE
     - signed
   * - 0x018
     - OFFSET_GAIN
     - [4:0]
     - rw
     - 0x09
     - right shift of the offset loop
   * - 0x01C
     - INIT_FREQUENCY
     - [23:0]
     - rw
     - 0x0
     - start carrier frequency, signed, full turn per symbol = 2\ :sup:`24`
   * - 0x020
     - INIT_DRIFT
     - [19:0]
     - rw
     - 0x0
     - start drift, signed, samples per output instant, 24 fraction bits
   * - 0x024
     - TIMING_Q0
     - [31:0]
     - rw
     - 0x0002_0000
     - unsigned
   * - 0x028
     - TIMING_Q1
     - [31:0]
     - rw
     - 0x0004_0000
     - unsigned
   * - 0x02C
     - TIMING_R
     - [31:0]
     - rw
     - 0x0200_0000
     - unsigned
   * - 0x030
     - TIMING_P0
     - [31:0]
     - rw
     - 0x0800_0000
     - unsigned
   * - 0x034
     - TIMING_P1
     - [31:0]
     - rw
     - 0x4000_0000
     - unsigned
   * - 0x038
     - CARRIER_Q0
     - [31:0]
     - rw
     - 0x0020_0000
     - unsigned
   * - 0x03C
     - CARRIER_Q1
     - [31:0]
     - rw
     - 0x0000_8000
     - unsigned
   * - 0x040
     - CARRIER_R
     - [31:0]
     - rw
     - 0x0000_2986
     - unsigned
   * - 0x044
     - CARRIER_P0
     - [31:0]
     - rw
     - 0x0080_0000
     - unsigned
   * - 0x048
     - CARRIER_P1
     - [31:0]
     - rw
     - 0x0100_0000
     - unsigned
   * - 0x080
     - TELEMETRY_THETA
     - [31:0]
     - ro
     - 0x0
     - θ, signed, samples, 24 fraction bits; a read takes the snapshot
   * - 0x084
     - TELEMETRY_DRIFT
     - [31:0]
     - ro
     - 0x0
     - drift δ of the snapshot, 20 bits sign-extended
   * - 0x088
     - TELEMETRY_PHASE
     - [23:0]
     - ro
     - 0x0
     - carrier phase φ of the snapshot, full turn = 2\ :sup:`24`
   * - 0x08C
     - TELEMETRY_FREQUENCY
     - [31:0]
     - ro
     - 0x0
     - frequency ω of the snapshot, 24 bits sign-extended
   * - 0x090
     - TELEMETRY_OFFSET
     - [23:0]
     - ro
     - 0x0
     - X to Y offset ψ of the snapshot, full turn = 2\ :sup:`24`
   * - 0x094
     - TELEMETRY_COUNT
     - [15:0]
     - ro
     - 0x0
     - Kalman updates since the start, wraps
   * - 0x400 to 0x4FF
     - COEFFICIENT
     - [7·TAPS − 1:0]
     - rw
     -
     - coefficient word of phase *n* at 0x400 + 4\ *n*, *n* = 0 to 63
   * - 0x800 to 0xBFF
     - TRIG
     - [31:0]
     - rw
     -
     - cosine in [15:0], sine in [31:16] of phase step *n* at 0x800 + 4\ *n*

Every other address is unmapped. The formats, units and reset values of the scales and
of the Q, R and P registers are derived in the Kalman filter section of the
specification. The coefficient word format is given in its interpolator section (tap
*j* in bits [7\ *j* + 6 : 7\ *j*], 1.0 = 64), and the trig word in its carrier path
section (1.0 = 16384). The memories have no reset value. They keep their contents
through both resets.

The reset values of TIMING_SCALE and TIMING_R are derived for the reset slicer level and
a raised-cosine pulse of roll-off 0.25. For another slicer level or pulse shape,
software writes both registers with values derived in the same way before it sets
CONTROL.RUN.

The Kalman constants and SLICER_SCALE may be written while the datapath runs. Q, R,
TIMING_SCALE, CARRIER_SCALE and OFFSET_GAIN are taken at the first clk_div4 edge after
the write reaches its register, and the next state update uses them (clock boundary of
the Kalman filter section in the specification). SLICER_SCALE acts at the second
clk_core edge after it reaches its register (Carrier path, Slicer). The P registers,
INIT_FREQUENCY and INIT_DRIFT act only at the next start, and TIMING_P0 and TIMING_P1
also at the timing updates that the acquisition hold replaces after it, which lie before
the strobe margin's average has been non-negative for 32 valid blocks in a row (Kalman
filter section, Start). A write of STEP while running acts at a block boundary within the next
two blocks, and which one is not specified. For a defined result, write them while IDLE
is 1.

APB transfers
-------------

The slave follows APB4. It completes a transfer by raising ``apb_pready`` for one cycle
of the access phase, and ``apb_prdata`` and ``apb_pslverr`` are valid in that cycle.
Every transfer, read or write, crosses to clk_core and back, so it has wait states: three
or four at the nominal clocks, one more when a transfer follows the previous one without
an idle cycle, and more after ``presetn``. The master must wait for ``apb_pready`` and
must not count on a number. A transfer refused because of the core reset has no wait
state.

The slave starts a transfer at the pclk edge that ends its setup phase, or later while it
has not yet seen the acknowledge of the previous transfer low. That acknowledge falls at
the third clk_core edge after the pclk edge that raised the previous ``apb_pready`` and is
seen low from the third pclk edge after it falls, each one edge later when its
synchronizer resolves late. At 100 MHz this delays by one pclk cycle a transfer that
follows the previous one without an idle cycle.

A transfer is performed at the fifth clk_core edge after its start edge, or at the sixth
when the request meets the synchronizer close to a clk_core edge. A register write takes
effect at that edge, a read returns the register as it stood before it, and a read of
TELEMETRY_THETA takes the snapshot at it. The admission check of a memory access sees
IDLE and CONTROL.RUN as they stood one edge earlier.

A transfer whose ``apb_psel`` is low at a pclk edge before its ``apb_pready`` is
abandoned. It gets no ``apb_pready``, and it is performed completely or not at all. A
master leaves a transfer early only while it is reset, so this happens only with
``presetn``.

``apb_pprot`` is ignored. ``apb_paddr[1:0]`` are ignored, so an access always addresses
the aligned word. A register write updates only the byte lanes whose ``apb_pstrb`` bit
is set, and ``apb_pstrb`` is ignored on reads. A write whose only set strobes miss a
register's bits completes normally and changes nothing. STATUS.DROP is cleared by a
write with ``apb_pwdata[1]`` = 1 and ``apb_pstrb[0]`` = 1. Writes to IDLE are ignored.

A refused transfer has no effect and returns ``apb_prdata`` = 0:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Refused with ``apb_pslverr`` when
   * - any, unmapped address
     - always
   * - write to 0x080 to 0x094
     - always (read-only)
   * - COEFFICIENT or TRIG, read or write
     - IDLE = 0 or CONTROL.RUN = 1 at the admission check
   * - COEFFICIENT or TRIG write
     - ``apb_pstrb`` is not 0xF
   * - any
     - the APB side sees the core in reset

Memory accesses
~~~~~~~~~~~~~~~

The four coefficient banks and the four trig tables hold equal contents. A write to
COEFFICIENT or TRIG goes to all four copies at the same clk_core edge, the one after
the edge that performs the transfer, and a read returns the copy selected by
CONTROL.READ_COPY (0 to 3, X S0, X S1, Y S0 and Y S1 for the trig tables, output
position 0 to 3 for the coefficient banks). A coefficient write
takes bits [7·TAPS − 1:0] of ``apb_pwdata`` and a read returns them with the upper bits
zero.

The admission check is made once, before the transfer is performed, and an admitted
access completes before RUN can be set by a later transfer. The check includes
CONTROL.RUN because the datapath takes the memory ports as soon as ``run`` rises, which
can be up to four clk_core cycles after RUN is set while IDLE is still 1.

Telemetry snapshot
~~~~~~~~~~~~~~~~~~

A read of TELEMETRY_THETA copies θ, δ, φ, ω, ψ and the update count into the snapshot
at the edge that performs the read and returns the new θ. The filter and the offset
tracker load all six at the same clk_div4 edge, so the snapshot always holds one update.
Reads of 0x084 to 0x094 return the snapshot and do not change it, so they stay
consistent with each other and with the last TELEMETRY_THETA read however long after it
they come. Before the first snapshot after a reset they read zero.

Concurrent requests
-------------------

Requests that meet on one register, memory or resource resolve as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - APB write of CONTROL.RUN = 1 while IDLE = 0 (drain)
     - Accepted. ``run`` rises at the first edge with d = 3 after IDLE rises.
   * - APB write of CONTROL.RUN = 0 while the datapath runs
     - ``run`` falls at the next clk_core edge, then the drain of 32 cycles.
   * - APB memory access against the running datapath
     - Refused, no effect (table above). The datapath is never disturbed.
   * - APB memory access against a start (RUN = 1 written, ``run`` not yet high)
     - Refused. The start goes ahead.
   * - Broadcast write against READ_COPY
     - A write always reaches all four copies. READ_COPY selects only the copy a read
       returns, and a change of it acts from the next read.
   * - Telemetry snapshot against a Kalman update
     - The snapshot edge sees either all six values before the update or all six after
       it.
   * - Drop event against a write that clears STATUS.DROP in the same cycle
     - DROP stays set.
   * - APB access during the core reset
     - Refused at once with ``apb_pslverr``.
   * - APB access in flight when ``rst_n`` is asserted
     - Completes with ``apb_pslverr``. Its effect is undone by the reset, except a memory
       write, which may or may not have been made.
   * - APB access in the first pclk cycle after ``rst_n`` rises
     - Refused at once with ``apb_pslverr``, no effect.
   * - APB access in flight when ``presetn`` is asserted
     - Abandoned without ``apb_pready``. Performed completely or not at all.
   * - APB access while ``presetn`` is asserted or in the first pclk cycle after it rises
     - Held with wait states, then performed normally.
   * - Input words during the core reset or before *t*\ :sub:`0`
     - Dropped.
   * - Input words during a stop (``run`` low)
     - Dropped.

The order of two APB transfers is the order on the bus, because the slave takes one at a
time and each completes in clk_core before its ``apb_pready``.
