Testbench
---------

The top-level testbench, ``menkent_tcr_tb`` in tb/menkent_tcr_tb.sv, drives the block
only through its ports and checks it only at its ports. It was written from this
specification and the interface document, without the RTL's internals. Each run loads
the reference model's vectors from tb/vectors/<run>/ (with seg0/, seg1/ and so on for
runs of several segments), configures the block over APB, plays the model's input words
from the first accepted edge on and compares every output symbol in order with the
model's. The decisions of the acquisition segments are also judged against the
transmitted symbols (see Acquisition), and the telemetry of the observation, offset and
timing start segments against limits of the Kalman filter section (see Telemetry).

The run is selected by ``+test=<run>`` and the clk_core period by ``+period_ns``.
``+vectors=<folder>`` reads the vectors from another folder and ``+seed=<n>`` changes
the testbench's own random numbers (reset cycles, pclk phases, words outside the
model's stimulus). A run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and its first
error, and stops after five errors. An error line gives the cycle and, for a symbol,
its index, the output edge and slot, the capture edge and stimulus line of the word the
slot belongs to, and the expected and received X and Y components. The testbench
writes no file.

Clocks and resets
~~~~~~~~~~~~~~~~~

clk_core runs at ``+period_ns`` and pclk at 10 ns with no fixed phase to it, except
where a run below sets a faster pclk.
``scan_clk``, ``scan_mode``, ``scan_en`` and ``scan_in`` are held low. Both resets are
released between clock edges, so the testbench knows the first clk_core edge *R* at
which the synchronizer samples ``rst_n`` high, and from the reset timing of the
interface document the divider value after every edge, d(*t*) = (*t* − *R* − 2) mod 4.
``rst_n`` is held low for at least 40 ns and ``presetn`` for three pclk periods, and no
access is made until the APB side has seen the core reset end.

Input words are driven at the falling edge of clk_core before the edge that captures
them, and the outputs are sampled at the falling edge after the edge that loads them.
The APB master drives 1 ns after a pclk edge, or 0.2 of a pclk period after it when
pclk runs faster than 5 ns. It samples ``apb_pready``, ``apb_prdata`` and
``apb_pslverr`` at the falling edge before the completing edge, and gives up after 64
pclk cycles at 10 ns (640 ns at a faster pclk) without ``apb_pready``.

Starting the datapath
~~~~~~~~~~~~~~~~~~~~~

Blocks and the filter's pairs of blocks count from the first accepted edge
*t*\ :sub:`0`, so the model's line 0 must be captured exactly at *t*\ :sub:`0`. With
IDLE high, *t*\ :sub:`0` follows the start edge of the RUN write by 7 to 11 clk_core
edges, fixed by where the request meets the clk_core synchronizer, which depends only
on the phase of pclk against clk_core. The start edge is the pclk edge that ends the
setup phase, or a later one while the slave has not yet seen the acknowledge of the
previous transfer low (interface document, APB transfers). The RUN write follows an
idle pclk cycle, so at 10 ns its start edge is the edge that ends its setup phase. The
testbench stops pclk before each start and restarts it at a fixed delay after a
clk_core edge with d = 0, chosen so that no pclk edge of the next 64 falls within 40 ps
of a clk_core edge.

After each release of ``rst_n`` the first start is made with random valid words at the
input. Its first symbol must be in slot 2 at *t*\ :sub:`0` + 10, which gives the distance
from the pclk restart to *t*\ :sub:`0`, and *t*\ :sub:`0` must lie 7 to 11 edges after the
pclk edge that ends the setup phase of the write. RUN is then cleared and IDLE awaited,
and every later start at the same phase plays the model's words from the predicted
*t*\ :sub:`0`. Random valid words are driven until then and must not be accepted, so a
start earlier than predicted shows as symbols in the slots of those words, and a later
one as a missing first symbol.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Rule
   * - symbols
     - Every valid slot pair, {Y slot *s* + 4, X slot *s*}, equals the model's next
       symbol (expect.hex), and each segment ends with exactly the model's count of
       symbols from its stimulus lines.
   * - slot ownership
     - At an edge with d = 0 or 2, slots 0 and 1 belong to the word captured 11 cycles
       earlier and slots 2 and 3 to the word captured 10 cycles earlier. The slots of a
       word that was not accepted are empty: a gap, a word before *t*\ :sub:`0`, a word
       from IDLE after a stop, a word during a core reset.
   * - latency
     - The first accepted word of a segment and the first word after every gap have a
       symbol in their own slots, 10 cycles after capture at even d and 11 at odd d.
   * - slot contents
     - ``symbol_valid[s]`` equals ``symbol_valid[s + 4]``, an empty slot carries zero,
       and a word with one symbol has it in lane S0.
   * - output register
     - ``symbol_valid`` and ``symbol_data`` change only at edges with d = 0 or 2.
   * - ``symbol_phase``
     - Equal to bit 0 of d after every edge from *R* + 2 on, and high from the fourth
       edge of a core reset up to *R* + 1, with every slot empty.
   * - APB
     - Every configuration access completes without ``apb_pslverr``, every refused
       access returns ``apb_prdata`` = 0, and IDLE rises within 40 STATUS reads of
       clearing RUN.
   * - DROP
     - STATUS.DROP after a segment equals what the run requires and what the model
       ends the segment with.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 13 34 38 15

   * - Run
     - Drives
     - Checks
     - Review finding
   * - workload
     - a valid word in every cycle at 2.004 samples per symbol
     - symbols, that the stimulus has no gap, DROP clear; prints ``symbols_per_cycle``
     - throughput
   * - gaps
     - the model's input gaps of 1, 3, 4 and 1,000 cycles
     - symbols, the latency of the first word after every gap, DROP clear; prints
       ``loop_latency_cycles``
     - R1
   * - acq_2001, acq_2004
     - two segments at 2.001 and 2.004 samples per symbol with initial timing errors of
       opposite sign, RUN cleared and set between them, and in acq_2004 a third segment
       with a small timing covariance, three acquisition segments, ten timing starts,
       a fourth acquisition segment, a tracking segment and two segments for the
       settled count's limit (see below), 20 segments in all
     - symbols of every segment, DROP clear after each, in segments 3 to 5 and 16 of
       acq_2004 every decision from block 300 on against the transmitted symbols, and
       in segments 6 to 15 the update from which θ has settled
     - R3, Kalman filter section (acquisition)
   * - rate_2100
     - one segment at 2.1 samples per symbol
     - symbols, DROP clear
     - R3
   * - rate_1995
     - one segment at 1.995 samples per symbol, below the supported range
     - symbols, DROP set, kept by a write of 1 without ``apb_pstrb[0]`` and by a
       write of 0, cleared by a write of 1
     - R3
   * - resets
     - 20 assertions of ``rst_n`` at random cycles with valid words at the input,
       released at random cycles and points of the cycle, each followed by the settings
       and the same segment; memories are written once
     - symbols of every segment, the latency of its first word; prints
       ``latency_spread_cycles``
     - R5
   * - reset_alone
     - segment 0 with a telemetry snapshot; ``presetn`` alone during a read, during a
       write and during the setup phase of a write, and during reads and writes at 0 to 4
       edges into their access phase with ``presetn`` held one and two pclk periods, all
       with traffic running; then ``rst_n`` alone in mid-traffic with accesses during the
       reset and in the first pclk cycle after each release; then segment 1 without
       writing the memories again; then, with the datapath idle and pclk at 10, 2.6,
       1.5 and 1.24 ns, ``presetn`` in the setup phase and at 0 to 7 edges into the
       access phase of reads and writes, held one and two pclk periods, each followed
       at once by a transfer in the first pclk cycle after the release and by
       transfers back to back behind it; then, at pclk 10 and 1.24 ns, ``rst_n`` at
       0 to 4 edges into the access phase of a write, with transfers back to back
       through the reset and its release
     - symbols through the ``presetn`` pulses, every transfer presented in the first
       pclk cycle after ``presetn`` performed on its own register, every abandoned write
       performed completely or not at all, no other setting changed, transfers during the
       core reset and in the first cycle after it refused with ``apb_pslverr`` and no
       wait state, settings at reset values, telemetry snapshot cleared and memory words
       kept after ``rst_n``, segment 1 against the model; in the sweeps a read after an
       abandoned access returns its own register and never the abandoned access's
       value, a write after an abandoned write of the same register leaves the later
       value, a read after an abandoned write returns the old or the new value and
       keeps returning it, the write in flight at a core reset is undone, refused
       writes change nothing and the first accepted write is performed
     - R5
   * - run_restart
     - segment 0, RUN cleared with valid words still at the input, segment 1; then RUN
       cleared and set back to back while running, with pclk at 4 ns so that the second
       write lands in the 32-cycle drain, and segment 1 again
     - IDLE, a coefficient word read back while idle, symbols of every segment, the
       start after the drain 40 to 44 edges after the pclk edge that ends the setup
       phase of the clearing write
     - R6
   * - xy_offset
     - a fixed X to Y phase offset with a carrier frequency offset, then eight constant
       inputs and four X to Y turns at reset settings (see Telemetry)
     - X and Y symbols against the model, the carrier phase of the constant inputs and
       the time constant of the offset tracker
     - R7, Kalman filter section (offset tracker)
   * - apb_map
     - accesses to every register, unmapped addresses and both memories, and a run
       with random input words; then every tap set to 63, every trig word to cosine
       0.25 and sine 0, and 400 words of full-scale samples (X lanes I = −128 and
       Q = 127, Y lanes the reverse), which take every interpolator output to both
       limits of sat\ :sub:`10`
     - reset values, read and write of every field with four patterns, byte strobes,
       ``apb_paddr[1:0]`` ignored, ``apb_pslverr`` and no effect at unmapped addresses
       and for writes to telemetry, memory writes refused without all strobes, memory
       accesses refused while running and accepted while idle, every word of both
       memories read back from every copy through CONTROL.READ_COPY, the telemetry start
       state with sign extension, the snapshot held between reads of TELEMETRY_THETA,
       its update count against the cycles since *t*\ :sub:`0`, every full-scale
       symbol from the second word on X (−64, 64) and Y (64, −64), where unclipped
       interpolator outputs would give ±94
     - R5, R6
   * - reset_defaults
     - one segment at 2.004 samples per symbol and +200 ppm, one level of 32 input LSBs,
       with the memories written and no register written before RUN, so every setting
       holds its reset value
     - no write to TIMING_SCALE or TIMING_R in config.hex, every setting read back at its
       reset value before RUN and after the segment, symbols, DROP clear, settling (see
       below); prints ``acquisition_cycles`` and ``settled_evm_db``
     - reset values

Findings R2, R4, R8 and R9 are covered by sign-off timing, the model and the floorplan
checks. The testbench checks only the function of ``symbol_phase`` (R2).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Figure
     - Run
     - Measurement
   * - ``symbols_per_cycle``
     - workload
     - X symbols of the words captured from *t*\ :sub:`0` + 64 to 16 cycles before the
       last word, divided by the cycles of that span
   * - ``loop_latency_cycles``
     - gaps
     - capture edge of the word whose symbol first departs from the open-loop symbols,
       minus *t*\ :sub:`0`
   * - ``latency_spread_cycles``
     - resets
     - largest spread, over the 20 releases, of the cycles from the capture of the first
       word to the first output word holding a symbol, taken separately for each
       clk_div2 phase of that word
   * - ``acquisition_cycles``
     - reset_defaults
     - capture edge of the word holding the last symbol of the first window of the
       settled run (see below), minus *t*\ :sub:`0`
   * - ``settled_evm_db``
     - reset_defaults
     - decision error over the second half of the windows, in dB against the mean
       symbol energy

APB clock rate
~~~~~~~~~~~~~~

In the interface document pclk runs at 100 MHz, at any phase to clk_core. At 100 MHz the
clk_core side of the handshake settles within one pclk cycle, so only a faster pclk
shows whether the slave waits for the acknowledge of an abandoned transfer to fall
before it starts the next one. reset_alone therefore repeats its ``presetn`` sequences
at pclk periods down to 1.24 ns, far shorter than the interface's 10 ns. These catch a
slave that starts a request after a single low sample of the synchronized acknowledge
and one whose request survives ``presetn``, which at 10 ns pass every run. The same wait
after a request dropped by the core reset cannot be seen at the ports, because ``rst_n``
is held for at least 40 ns, far longer than the handshake takes to settle.

With a pclk period of 1.04 ns or less, about one clk_core period, the slave answers the
transfer presented in the first pclk cycle after ``presetn`` with the abandoned read's
data, or completes a write without performing it. This was seen with a variant of
reset_alone that ran the sweep at one pclk period of 0.2 to 1.04 ns, with ``presetn``
from the setup phase to 14 or 30 edges into the access phase. At 1.1 ns the sweep
passes. Such rates lie far outside the interface, whose pclk runs at 100 MHz.

Results
~~~~~~~

The figures below come from one run of ``make mutants THREADS=6``, which runs ``signoff
run signoff/menkent_tcr.toml --only lock,design,bench,mutants,coverage -j 6``, on commit
263e890, with the RTL of c4e2391.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - lock, design
     - pass, 3 of 3 and 14 of 14 items
   * - every run
     - pass, figures 1.9961, 24, 0, 192 and −18.1 dB, 2.7 s of simulation for the
       twelve runs (33 s with the build)
   * - mutants, all
     - 30 of 30 caught, against a bar of 26, and one proved equivalent
   * - mutants, control logic
     - 20 of 20 caught, against a bar of 14, and two proved equivalent
   * - line coverage
     - 97.9% (1,023 of 1,045)
   * - branch coverage
     - 96.7% (520 of 538)

Coverage misses saturation and clamp arms of the Kalman filter's gain and covariance
path that no model case drives, the default arm of the register decoder, one arm of the
timing detector's pairing of symbol and midpoint lanes and the lead limit of the phase
accumulator.

A mutant that holds bit 19 of ``x00_sum`` at 0 in the saturation test of ``x00`` in
rtl/kalman_filter.sv turns any negative ``x00_sum`` into the negative limit. Segment 5
of acq_2004 makes the carrier's sum negative. With CARRIER_P1 = 0xFFFF_FFFF the carrier
covariance overshoots during acquisition and *P*\ :sub:`01` turns negative. A trace of
the model of d66aec2, made outside the committed scripts, gives a sum of −3,980 at
carrier update 10 of the segment's 251, and the least timing sum after the first 64
blocks is 11,795. In the mutant run above the mutant departs from the model at symbol
208 of segment 5, and acq_2004 fails. The overshoot depends on the carrier weights of
the first blocks. A trace of the first 400 words of seeds 124 to 523 of this signal at
2,000 words, with CARRIER_P1 at eight values from 0x2000_0000 to 0xFFFF_FFFF, showed it
only at seed 467 on the model of 7e96d16, so a change of the segment's seed or length
can lose it.

Small timing covariance
~~~~~~~~~~~~~~~~~~~~~~~

The timing gain is formed from the reciprocal of 16·\ *P*\ :sub:`00` + *R*\ ′ (see the
Kalman filter section), and in every other segment the leading one of that denominator
lies at bit 20 or above. The third segment of acq_2004 takes it lower. It plays 1,000
words at 2.004 samples per symbol and −150 ppm with TIMING_R = 0x10, TIMING_Q0 = 0x80,
TIMING_Q1 = 0, TIMING_P1 = 0 and INIT_DRIFT = 0xFF626, the drift of that clock offset,
so the timing loop has no drift to learn and its covariance falls to the smallest
exponent. A trace of the model's denominator on the model of 7e96d16, made outside the
committed scripts, puts the leading one at bit 20 while the timing covariance holds its
start value for the first 64 blocks, briefly at bits 6 and 13 as the covariance falls,
and at bit 18 from then to the end of the segment, where *P*\ :sub:`00` settles at 2950
and *R*\ ′ at 2\ :sup:`18` (a denominator of 309,344). The loop still locks without
dropping an instant. ``python3 -m model.vectors --test acq_2004 --measure`` gives lock
from edge 289, no error after lock and a timing error of 0.027 symbols rms for the
segment. On the revision that added the segment, bit 18 inverted in the search for the
leading one made the reciprocal take bit 15 as the leading one, the gain rose about six
times, and acq_2004 failed at symbol 111 of the segment.

Settling at reset values
~~~~~~~~~~~~~~~~~~~~~~~~

reset_defaults plays the signal for which the reset values of TIMING_SCALE and
TIMING_R are derived in the Kalman filter section, at the reset STEP and with one level
of 32 input LSBs, the reset SLICER_SCALE of 64. Its config.hex must hold no write to
either register, and every setting is read back against its reset value before RUN and
again after the segment.

Besides comparing every symbol with the model, the run measures settling from the
received symbols. Each component is compared with the nearest 16QAM level
(±SLICER_SCALE/2 and ±3·SLICER_SCALE/2 output LSBs), and the squared errors are summed
over windows of 128 symbols. A trailing partial window is left out. A window's error is
taken in dB against the mean symbol energy of 10 squared levels, and a window below
−16 dB is settled. The settled run starts at the first window from which every later
window is settled. The run fails unless the last window is settled and the word that
ends the first window of the settled run is captured within the first half of the
stimulus lines.

The bench run on commit 263e890 printed the results below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Result
     - Value
   * - symbols compared with the model
     - 7982, no mismatch
   * - first window of the settled run
     - 2 of 62
   * - ``acquisition_cycles``
     - 192 (block 48)
   * - worst window of the settled run
     - −16.1 dB
   * - ``settled_evm_db``
     - −18.1 dB

The run passes with little margin. Its worst settled window is 0.1 dB inside the limit.
The −16 dB limit is looser than the lock measure of the reference model, which places
lock for the same segment much later (Reference model and test signals, Results). The
segment's input clips more often than that of the other runs, and the reset
TIMING_SCALE is not the ideal scale for it (Reference model and test signals, Tests).

Acquisition
~~~~~~~~~~~

The model and the RTL share their loops, so a loop that settles at a false phase in
both passes the comparison with the model. Segments 3 to 5 and 16 of acq_2004 are
therefore also judged against the transmitted symbols. They use the settings of the
other traffic segments (STEP 0x0100_8312, SLICER_SCALE 48, TIMING_SCALE 0xEF9E,
CARRIER_SCALE 0x3653). Segments 3 and 4 keep every Kalman register at its reset value
and play 3,000 words without phase noise. Segment 5 writes CARRIER_P1 = 0xFFFF_FFFF,
the largest start covariance of the frequency, and plays 2,000 words with the phase
noise of the other traffic segments. Segment 16 is played after the ten timing starts.
It keeps every Kalman register at its reset value and plays 3,200 words without phase
noise.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Segment
     - Signal
   * - 3
     - carrier turned by 28 degrees from the first sample, 2.004 samples per symbol,
       timing offset 0.3 symbols, no clock or frequency offset, 2.7 LSB of noise per
       component (26 dB), a valid word in every cycle
   * - 4
     - carrier at 0 degrees, timing offset 0.519 symbols, +29 ppm, 1.3e-4 turns per
       symbol, 2 LSB of noise per component (28.6 dB), each cycle after word 24
       invalid with a probability of 0.2 (3,679 cycles, 82% valid)
   * - 5
     - CARRIER_P1 = 0xFFFF_FFFF, timing offset 0.19 symbols, −77 ppm, −2.5e-4 turns
       per symbol, 26 dB, a valid word in every cycle; the carrier's *X*\ :sub:`00`
       sum before saturation is negative at one update
   * - 16
     - carrier at 344 degrees, timing offset 0.514 symbols, +29 ppm, 1.3e-4 turns per
       symbol, 26 dB, each cycle after word 24 invalid with a probability of 0.2
       (3,993 cycles, 80% valid)

Segment 16 starts near the unstable zero of the Gardner detector. The timing loop keeps
its start gain while the strobe margin average is negative (Kalman filter section,
Start). A trace of the model of 881772b, made outside the committed scripts, gives a
negative average up to update 111 of this segment and the end of the hold at update 144,
so a loop that gives up the start gain at update 64 is still near half a symbol then.

The generator writes truth.hex with the transmitted symbols of both polarizations, from
the channel and not from the model's output, as levels ±1 and ±3 in the slot format.
meta.hex gives the deadline of 300 blocks and the length of truth.hex. The deadline is
the acquisition that the Kalman filter section states, every decision right within 300
blocks of the start. A block is four accepted words, so block 300 starts at the
1,200th accepted word.

Each received component is decided with thresholds at 0 and ±SLICER_SCALE. From the
first symbol of block 300 on, every decision of a polarization must equal the
transmitted symbol at one symbol offset within ±8 and one quarter-turn. The offset and
quarter-turn with the fewest wrong decisions are searched, so a loop held at a false
phase fails at every one of them. X and Y must take the same offset, since they share
the timing. At least 1,000 decisions must be judged, and a segment without a deadline or
without its truth.hex fails. The run prints the block from which every decision is
right.

``python3 -m model.vectors --test acq_2004 --measure`` gives the figures below on
commit 42d192c, whose model is that of 881772b. The bench run on the same commit,
``signoff run signoff/menkent_tcr.toml --only lock,design,bench``, prints the
same blocks.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Segment 3
     - Segment 4
     - Segment 5
     - Segment 16
   * - decisions judged per polarization
     - 3,593
     - 3,593
     - 1,597
     - 3,992
   * - wrong decisions from block 300 on
     - 0
     - 0
     - 0
     - 0
   * - every decision right from block
     - 30 (X), 32 (Y)
     - 58 (X), 54 (Y)
     - 5 (X), 6 (Y)
     - 115 (X), 115 (Y)
   * - lock by the model's measure, edge
     - 289
     - 391
     - 417
     - 687
   * - phase error, degrees rms
     - 0.33
     - 0.28
     - 1.30
     - 0.42
   * - EVM
     - −23.6 dB
     - −25.1 dB
     - −22.6 dB
     - −23.7 dB

A scratch copy with rtl/slicer.sv, rtl/kalman_filter.sv, rtl/kalman_block.sv,
rtl/register_file.sv, model/slicer.py and model/kalman_filter.py of 07fda88, before the
acquisition repair, the old reset values of TIMING_P0 and CARRIER_R in the bench and its vectors
regenerated from that model was run with ``--only design,bench``. acq_2004 failed with
2,670 (X) and 2,684 (Y) of 3,593 decisions wrong in segment 3, the carrier about 29
degrees off, and 523 and 521 wrong in segment 4 after the timing hang-up, while segments
0 to 2 and the other eleven runs passed.

A second scratch copy, with the testbench and vector generator of 43781ef and with
rtl/kalman_filter.sv and model/kalman_filter.py of 30116d0, whose timing hold ends at update 64, and with its
vectors regenerated from that model by ``make model``, was run with ``--only
design,bench``. acq_2004 failed at segment 16 alone, with 2,048 (X) and 2,031 (Y) of
3,991 decisions wrong from block 300 on at every quarter-turn and symbol offset, while
every symbol equalled that model's and segments 3 to 5, the timing starts and the other
eleven runs passed. In that copy ``python3 -m model.vectors --test acq_2004 --measure``
gives every decision of both polarizations right only from block 799, the segment's
last, and no lock. A trace of that model, made outside the committed scripts, gives a
negative strobe margin average at 579 updates, the last of them update 760. The
committed vectors fail the same RTL earlier, at symbol 466 of segment 16 against the
model.

``tests/cases/break_truth.py`` writes broken copies of acq_2004's vectors, which the
run reads with ``+vectors=``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - X of symbol 3000 in segment 3 with I negated
     - fail, 1 of 3,593 X decisions wrong
   * - Y of segment 4 one symbol later
     - fail, X at offset 0 and Y at offset 1
   * - no deadline in meta.hex of segment 3
     - fail, no acquisition deadline
   * - no truth.hex in segment 4
     - fail, no truth.hex of 6,014 lines
   * - deadline at block 740 in segment 3
     - fail, 80 decisions judged
   * - every X symbol of segment 3 turned a quarter
     - pass, at 3 quarter-turns

End of the timing hold
~~~~~~~~~~~~~~~~~~~~~~

The timing hold ends for good once the strobe margin average has been non-negative for
32 valid blocks in a row (Kalman filter section, Start). In tracking with the carrier
near 45 degrees and no frequency offset the average still dips below zero now and then,
and a loop that holds on the average alone reloads the start covariance at such a dip.
Segment 17 of acq_2004 is played after segment 16 to catch that loop, and its symbols
are compared with the model's. It plays 2,000 words at 2.004 samples per symbol with no
clock or frequency offset, a timing offset of 0.162 symbols, the carrier at 44.1 degrees
and 26 dB without phase noise. Each cycle after word 24 is invalid with a probability of
0.2 (2,446 cycles, 82% valid). The segment uses the traffic settings and keeps every
Kalman register at its reset value.

A trace of the model of 881772b, made outside the committed scripts, gives a settled
count of 32 from update 32 on and a negative average after updates 96, 228, 229, 318,
320, 500 and 541. The same model with the settled count ignored reloads the start
covariance at updates 97, 229, 319, 321 and 501, and its symbols depart from the
committed ones at symbol 670, from stimulus line 416.

A scratch copy of commit 93c417a with ``.hold(margin_average[19])`` in
rtl/kalman_filter.sv and the committed vectors was run with ``signoff run
signoff/menkent_tcr.toml --only design,bench -j 3``. acq_2004 failed at segment 17,
first at symbol 670 (output edge 103564, slot 2, stimulus line 416), where Y was
(−68, 24) against the model's (−69, 24). Segments 0 to 16 and the other eleven runs
passed. The same RTL with the testbench and vectors of d6849ce, before segment 17,
passed every run. The bench on commit 93c417a, ``signoff run signoff/menkent_tcr.toml
--only lock,design,bench -j 3``, passes.

Segments 18 and 19 fix the limit of the settled count at 32. Both are played after
segment 17 in the same way. Each plays 1,000 words at 2.004 samples per symbol with no
clock or frequency offset and 26 dB without phase noise. Each cycle after word 24 is
invalid with a probability of 0.2. The segments use the traffic settings and keep every
Kalman register at its reset value. In segment 18 the average turns negative when the
count stands at 31, so the filter clears the count and holds again, where a hold that
ends at 31 blocks does not. In segment 19 the average turns negative just after the
count has reached 32, so the filter no longer holds, where a hold that ends at 33 blocks
clears the count and holds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Segment 18
     - Segment 19
   * - timing offset, symbols
     - 0.401
     - 0.266
   * - carrier, degrees
     - 46.2
     - 47.5
   * - signal seed, gap seed
     - 10181, 10681
     - 11876, 12376
   * - cycles
     - 1,273
     - 1,222
   * - average negative after updates
     - 3 to 17, 19, 51, 55 to 59 and 267
     - 3, 36, 42 and 155 to 159
   * - settled count at the dip that decides
     - 31 after update 51
     - 32 after update 36
   * - settled count at 32 from update
     - 92
     - 36
   * - start covariance reloaded at updates
     - 5 to 17 (odd), 57 and 59
     - none
   * - limit one block off
     - 31
     - 33
   * - start covariance reloaded at updates, limit one block off
     - 5 to 17 (odd)
     - 37 and 43
   * - first differing symbol, limit one block off
     - 397 of 1,996, stimulus line 256
     - 295 of 1,996, stimulus line 176

The trace is of the model of 881772b, made outside the committed scripts, and a reload
at update *k* is the one made at the edge of update *k*. The segments were found by a
search, also outside the committed scripts, of 4,050 such starts with timing offsets of
0.2 to 0.45 symbols and the carrier at 40 to 50 degrees, 3,150 of them with 80% and 900
with 100% valid words. Four starts had a negative average at a count of 31, and two of
them gave other symbols with the limit at 31. Three had one just after the count reached
32, and all three gave other symbols with the limit at 33.

A scratch run of that model with SETTLED_BLOCKS at every value from 1 to 63 and at
10\ :sup:`9` gives the first symbols below that differ from the committed ones. Every
limit other than 32 changes segment 18 or segment 19, and neither segment changes at 32.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SETTLED_BLOCKS
     - Segment 18
     - Segment 19
   * - 1 to 3
     - symbol 83
     - none
   * - 4 to 31
     - symbol 397
     - none
   * - 33 to 63 and 10\ :sup:`9`
     - none
     - symbol 295

Scratch copies of commit cb98a0a were run with the committed vectors and ``signoff run
signoff/menkent_tcr.toml --only design,bench -j 3``. In each, both the hold and the
count update of rtl/kalman_filter.sv compare the settled count with a limit N in place
of testing its bit 5. Where acq_2004 fails, the segments before the failing one and the
other eleven runs pass. The limits of 31 and 33 with the testbench and vectors of
8513a9d, before segments 18 and 19, pass every run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - RTL
     - Result
   * - ``settled_count < 6'd31``
     - fail, segment 18 at symbol 397 (output edge 107180, slot 2, stimulus line 256),
       X (−28, 22) and Y (−77, 14) against the model's (−28, 23) and (−76, 13)
   * - ``settled_count < 6'd33``
     - fail, segment 19 at symbol 295 (output edge 109696, slot 2, stimulus line 176),
       X (16, −73) and Y (72, 29) against the model's (20, −71) and (70, 29)
   * - ``settled_count < 6'd16``
     - fail, as at 31
   * - ``settled_count < 6'd48``
     - fail, as at 33
   * - as committed
     - pass, all twelve runs

The bench on commit cb98a0a, ``signoff run signoff/menkent_tcr.toml --only
lock,design,bench -j 3``, passes in 21 s.

The RTL was run with limits of 16, 31, 33 and 48 and as committed, and the model at the
limits above. A count that clears or counts on other blocks than the filter's was not
tried. Segments 18 and 19 each depend on a single dip at one update, which a change to
the strobe margin or to the average ahead of the count will move. Nothing checks that
segment 17 still has a dip after update 32, or that segments 18 and 19 still have theirs
at counts of 31 and 32, when the vectors are regenerated from a changed model.

Telemetry
~~~~~~~~~

A loop whose observation or gain departs from the Kalman filter section in the model and
in the RTL alike passes the comparison with the model. Three groups of segments therefore
judge the telemetry against limits of that section. Each segment is played from a fresh
start, with RUN cleared, IDLE awaited and RUN set, and a valid word in every cycle from
*t*\ :sub:`0`. They use STEP 0x0100_8312, the memories of the other segments and
INIT_DRIFT = INIT_FREQUENCY = 0, and except for the offset segments the traffic settings
(SLICER_SCALE 48, TIMING_SCALE 0xEF9E, CARRIER_SCALE 0x3653). Every other register holds
its reset value, and a setting is written only where the register holds another value.

.. list-table::
   :header-rows: 1
   :widths: 17 43 40

   * - Segments
     - Signal
     - Judged
   * - xy_offset 1 to 8
     - 40 constant words, every X lane at (I, Q) = (25, 24), (28, 24), (24, 25) and
       (24, 28) with every Y lane at (24, 24), then the same four values in Y with X at
       (24, 24)
     - TELEMETRY_PHASE after update 10. X observes the carrier in its imaginary
       component and Y in its real one, so the two phases with X's real or Y's
       imaginary component moved must be equal, and the two with X's imaginary or Y's
       real component moved must differ.
   * - xy_offset 9 to 12
     - every register at its reset value (SLICER_SCALE 64, OFFSET_GAIN 9), 640 words
       of 16QAM at 2.004 samples per symbol, 32 LSB per level, no noise, no clock,
       frequency or timing offset, the carrier within 4 degrees of a lock point and Y
       turned against X by +0.03, −0.03, +0.02 and −0.02 turns
     - the first update at which TELEMETRY_OFFSET has gone 1 − 1/e of the way to Y's
       turn, which must lie in 96 to 160
   * - acq_2004 6 to 15
     - 400 words of 16QAM at 2.004 samples per symbol, 24 LSB per level, 26 dB, no
       clock or frequency offset, timing offsets between 0 and 0.4 symbols and the
       carrier within 10 degrees of a lock point, drawn at random for each of the ten
     - for each start the first update from which TELEMETRY_THETA stays within 0.1
       samples (0.05 symbols) of its mean over updates 51 to 100; the median over the
       ten must be 40 at most (160 clk_core edges)

Update *k* takes the block of words 4\ *k* − 4 to 4\ *k* − 1, and a block without a
valid word moves no state. The 40 words of an observation segment are therefore the
words of its first ten updates, and the telemetry holds the state of update 10 however
late it is read. That snapshot must also equal the model's.

The offset tracker's step of 2\ :sup:`2 − OFFSET_GAIN` of the error gives a time
constant of about 128 blocks (Kalman filter section, Offset tracker). For a noise-free
signal the update at which ψ crosses 1 − 1/e of the turn depends on the data. 52 random
starts of the model of d66aec2 at the same settings, made outside the committed
scripts, cross it at updates 115 to 152. The limits, 96 and 160 updates, lie a quarter
below and above 128, and a step of half or twice the stated size (a time constant of
256 or 64 blocks) falls outside them. The timing loop keeps its start gain only while
the strobe margin average is negative, and not at all once it has been non-negative for
32 valid blocks in a row (Kalman filter section, Start). The median limit of 40
updates lies well inside 64 updates, so a loop that keeps its start gain through the
first 64 updates fails it. In these starts such a loop settles after update
57 at the earliest.

Both judgements need the telemetry of every update, and one snapshot (TELEMETRY_THETA,
then TELEMETRY_OFFSET in the offset segments, then TELEMETRY_COUNT) takes about 15
clk_core cycles for each transfer even with pclk at 1.5 clk_core periods. The offset
and timing segments are therefore started again and again at that pclk, each start
playing the whole segment against the model. A start takes snapshots back to back from
its first, aimed at the first update not yet seen, to the segment's last update, and
the aim of the next start moves by the updates that its first snapshot missed. Every
snapshot must equal the model's state after its update (telemetry.hex), and a segment
fails unless every update from 1 to its last is seen within 24 starts. An offset
segment takes 15 starts and a timing start 10. The run start at this pclk is measured
once, as at 10 ns.

``python3 -m model.vectors --test xy_offset --test acq_2004 --measure`` gives the model's
figures, and the bench on the RTL of c4e2391 prints the same (bench run on commit
263e890). The RTL before the mend, of a315f97, was run with the same bench and
generator and vectors of the model of a315f97 in a scratch folder (``+vectors=``),
since the committed vectors fail its symbol comparison first. There it passed every
comparison with the model and failed every telemetry judgement. A scratch copy of the
offset segments with 400 updates gave its crossings.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - RTL of c4e2391
     - RTL of a315f97
   * - phase after update 10, X real moved
     - 0x000000, 0x000000
     - 0xFF9CE1, 0xFEA036
   * - the same, X imaginary moved
     - 0x00D5E7, 0x02D096
     - 0x006CD9, 0x016B67
   * - the same, Y real moved
     - 0xFF365D, 0xFD4BA8
     - 0xFF9CE1, 0xFEA036
   * - the same, Y imaginary moved
     - 0x000000, 0x000000
     - 0x006CD9, 0x016B67
   * - update at 1 − 1/e of the turn, segments 9 to 12
     - 135, 135, 139, 138
     - none by update 160 (0.447, 0.447, 0.439 and 0.446 of the way), 270, 266, 287
       and 271 in the scratch copy
   * - update from which θ has settled, segments 6 to 15
     - 9, 3, 27, 1, 5, 4, 7, 5, 15, 7, median 6.0
     - 68, 68, 67, 64, 59, 61, 66, 57, 58, 61, median 62.5

``tests/cases/break_telemetry.py`` writes broken copies of the vectors of xy_offset or
acq_2004, which the run reads with ``+vectors=``. On the RTL of c4e2391 each fails as
below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result
   * - acq_2004 segment 6, θ of update 20 in telemetry.hex one LSB high
     - fail, snapshot of update 20 against the model
   * - xy_offset segment 9, ψ of update 100 one LSB high
     - fail, snapshot of update 100 against the model
   * - xy_offset segment 3, φ of update 10 one LSB high
     - fail, TELEMETRY_PHASE after update 10 against the model
   * - xy_offset segment 4 replaced by segment 3
     - fail, X imaginary phases equal
   * - xy_offset segment 9 with a quarter of its turn in meta.hex
     - fail, 1 − 1/e reached at update 23
   * - xy_offset segment 10 without its turn in meta.hex
     - fail, no X to Y turn
   * - acq_2004 segment 7 without its update count in meta.hex
     - fail, no telemetry
   * - xy_offset segment 1 without telemetry.hex
     - fail, no telemetry.hex of 10 updates

The check that every update is seen is not reached by any of these. No change of the
vectors keeps the snapshots from an update, since the update count runs on in every
block and a segment's state stays put after its last word.
