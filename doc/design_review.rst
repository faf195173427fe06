Design review
=============

The plan was reviewed against the requirements before design work, by reading and by
hand calculation, and a second reading of the plan added three cases on the Kalman loop
(K1 to K3). Each row gives the failing case found in the plan, the fix taken into the
specification, and the bench run or implementation run that covers it. Bench runs are
named by their plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case in the plan
     - Fix
     - Covered by
   * - R1
     - high
     - Stalling the whole datapath on an input gap delays the block whose first word is
       followed by four empty cycles to cycle 30, and the latency grows with the gap.
     - A gap holds only the window, the phase accumulator's advance and its parity.
       Later stages move on with valid bits.
     - ``gaps`` (gaps of 1, 3, 4 and 1,000 cycles, loop latency and input-to-output
       latency after each gap)
   * - R2
     - high
     - ``symbol_phase`` at 750 ps on clk_core leaves about 161 ps for clock-to-output and
       the port buffer.
     - ``symbol_phase`` gets 470 ps, half a clk_core period, from a register at the east
       pin. The 750 ps budget covers the symbol bus on clk_div2.
     - sign-off timing of ``symbol_phase`` in func mode at SS, port skew at its register
   * - R3
     - high
     - A seven-sample window has no room for a backward timing correction, and at
       exactly two samples per symbol there is no margin at all.
     - Eight-sample window, deferral of an instant that finds no free position, a lag
       limit of one sample with the rest of a backward correction carried.
     - ``acq_2001``, ``acq_2004`` (both signs of initial timing error), ``rate_2100``,
       ``rate_1995`` (DROP set)
   * - R4
     - high
     - The covariance recursion does not fit one clk_div4 cycle, and splitting it inside
       the update lengthens the loop to 30 cycles.
     - One-cycle state update, covariance and gain in a two-cycle pipeline that
       advances once per two blocks. Loop latency 24 cycles.
     - placed timing of kalman_filter at SS, the covariance study of the reference model
       (Kalman filter section)
   * - R5
     - high
     - Settings held on pclk were reset by ``presetn`` alone while the core kept
       running, and the first access after the release could write a bank under
       traffic.
     - Every setting lives once in clk_core under ``rst_n``. Each access crosses by a
       handshake. The APB side refuses accesses while the core is in reset.
     - ``reset_alone``, ``resets``
   * - R6
     - medium
     - With RUN low the pipeline froze in place, so a memory read drove the macro output
       under a waiting stage and the window joined samples from before and after the
       stop.
     - Clearing RUN drains the pipeline and drops the window and the partial block.
       Memory accesses are accepted only while IDLE is high.
     - ``run_restart``, ``apb_map``
   * - R7
     - medium
     - Rotating Y by the offset and then by the carrier phase needs eight more
       multipliers and a phasor that no table provides.
     - The Y tables are addressed by the carrier phase plus the offset.
     - ``xy_offset``
   * - R8
     - medium
     - The first regions put about 62% of the logic area into the western third.
     - Regions cut by estimated cell area and moved to the counts of the first
       synthesis.
     - placement density map of the first placed run, floorplan check in CI
   * - R9
     - low
     - Four coefficient banks in a row on the centre line cannot all face the phase
       accumulator and leave no room for hold buffers.
     - The banks stand in a column, about 5 um apart, pins facing east, each beside the
       FIR band of its position.
     - floorplan check in CI, hold buffers and hold slack at the banks in the first
       routed run
   * - K1
     - high
     - The gain cannot come from the weight of the blocks it corrects, because it is
       ready only after them. A gain from an empty earlier pair (weight 0) applied to a
       block of eight symbols corrects eight times the error where eight ninths is
       right.
     - The gain is computed in advance for the greatest possible weight of a pair, so a
       lighter block is corrected less, never more. The covariance is updated with the
       gain and the weights actually applied.
     - ``acq_2001``, ``acq_2004`` (start after RUN), ``gaps`` (a long gap), the
       covariance study
   * - K2
     - high
     - With the phase accumulator held in a gap, a correction that arrives during the
       gap is either overwritten by the next one or applied late, up to 48 cycles after
       the word.
     - A gap holds only the advance per output. Every correction is added once, in its
       scheduled cycle, gaps included, and a backward remainder joins the carried
       amount.
     - ``gaps`` (the 1,000-cycle gap falls after the first word of a block)
   * - K3
     - high
     - With corrections still in flight, five blocks measure the same timing error and
       the filter requests it five times, overshooting by more than the error itself.
     - Each block's innovation has subtracted the corrections that were issued but not
       yet applied when it was sampled: five timing corrections and four carrier
       corrections with the schedule of the pipeline section.
     - ``acq_2001``, ``acq_2004`` (both signs, so the backward side is exercised), the
       covariance study

Release 1.1
-----------

The plan for release 1.1, which changes the reset values of TIMING_SCALE and TIMING_R by
an ECO on release 1.0's routed database, was read against the register file, the
synthesis script, the routed ECO stages, the sign-off configuration and release 1.0's run
records. The ECO's records are run 14 (r14-reset-value-eco, development) and run 15
(r15-release-1-1, the release).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case in the plan
     - Fix
     - Covered by
   * - E1
     - high
     - Synthesis names each flop after its cell type, which holds the reset value
       (``timing_r[26]$_SDFFE_PP1P_`` becomes ``..._PP0P_``), so a register diff of the
       1.0 and 1.1 netlists by name finds three registers removed, three added and none
       changed, and a patch that looks flops up by name finds none.
     - Registers are paired by name without the type suffix, and the routed database
       keeps its flop names.
     - ``make eco-diff``: the three changed bits listed, and a netlist with a fourth
       changed register rejected
   * - E2
     - high
     - Copying the three registers' fan-in cones from the new netlist brings in the write
       decode, the write strobe and the read-back multiplexers, about a hundred cells and
       fifty nets with new loads, among them outputs of settings registers that start the
       worst setup path (+11.3 ps at SS).
     - One gate a bit on the existing D net, OR with the reset for bits 11 and 25 and AND
       with its inverse for bit 26, proved by the equivalence check against the 1.1
       synthesis netlist.
     - The [frozen] figures (cells added, nets rerouted) and the equivalence check of the
       ECO's sign-off
   * - E3
     - high
     - Each detailed route covers the whole block (about 28 minutes and 31 GB a try) and
       the first try stops on DRT-1231 on an untouched scan enable pin. A route for the
       patch and another for a later repair add one to two hours and a second sign-off,
       and the hold check after routing looks only at FF, while SS and TT bind (8.73 ps).
     - Timing at SS, TT and FF is read on the placed patch, and any delay cells go in
       before a single detailed route. The cause of the DRT-1231 stop is found, and the
       clock report runs again at SS and FF.
     - Run 15's record: one detailed route (1,546 s, first try), and slack per mode and
       corner against run 13. Hold at SS and TT ends 0.008 and 0.013 ps lower, from the
       clk_core trunk over the patch, not from the patched pins
   * - E4
     - high
     - With the change written into rtl/ and tb/, the sign-off of the frozen design would
       compare the 1.0 netlist with the 1.1 RTL, its gate-level bench would expect 0xF800
       at reset, and writing the synthesis netlist would restart the 1.0 chain from
       synthesis.
     - rtl/, tb/ and the flow stay at release 1.0. The RTL, register map and bench change
       is a patch in eco/, applied to a copy, synthesised into a folder of its own and
       signed off by a configuration of its own.
     - Release 1.0's database rebuilt equal to run 13's, and the ECO's sign-off on the
       patched copy

Release 1.2
-----------

The plan for release 1.2, which feeds the clk_core tree from the centre of the strip, was
read against the clock settings and clock stage, the floorplan and grid settings, the
constraints, the run records of releases 1.0 and 1.1, and the locked files. Release
1.1's rows above refer to its own targets, which are at commit c38855e. The trial of the
new tree against release 1.0's on the same database is run 16 (r16-centre-fed-tree).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case in the plan
     - Fix
     - Covered by
   * - C1
     - high
     - Every tap of the centre-fed tree is reached at about 192 ps, no later than release
       1.0's far tap, and the derotator's clock gate with three levels below it takes
       about 129 ps below its tap, so the deepest branch stays near 321 ps and the
       padding returns.
     - A clock gate whose registers span more than one band gets a copy in each band, on
       that band's gate tap, in the clock stage. The trial measures the deepest branch
       without padding before routing.
     - Run 16: the clock report of the tree before padding, after padding and after
       global routing, against release 1.0's structure on the same scan database, with
       the delay buffers counted and the deepest unpadded branch broken down. Run 19:
       with the branches below the gates built by the clock stage, the deepest unpadded
       branch is 328.2 ps at the clock stage and clk_core insertion 290.5 ps routed at SS,
       against 321.8 ps in release 1.0. Runs 21 and 23: with the balancing held at the
       latest unpadded register less a 10 ps guard, 42 delay buffers in the clk_core tree,
       and the deepest unpadded branch is the latest register, at 286.1 ps routed at SS
       (run 23, the release run)
   * - C2
     - medium
     - A spine on M7, which is vertical in the kit, crosses 18 strap pairs, and the router
       would move it to M6 without the planned separation from the tree.
     - The spine runs on M6 with the trunk's rule, in a channel between M6 strap pairs of
       its own, and is routed first with the tree nets. M7 carries only via stacks and
       the step between channels.
     - The global route stage's guide check (layers, length and rows of each spine and
       tree net), and ``scripts/check_clock_layers.py`` on the routed wires, which fails
       on ``tests/cases/lower_spine.tcl``. Run 23: spine on M6 rows 31.376 to 32.208 um,
       tree on rows 36.496 to 37.008 um, PASS, and the lowered copy caught. Run 29: FAIL,
       clkspine_net_0 with 87% of its wire on M6, in rows down to 24.464 um, which stopped
       its ``make release`` after both recorded sign-offs had passed. Run 30, run 29's
       layout with the routed ECO stages run again and that net guided along its row: spine
       on M6 rows 31.376 to 32.208 um, tree on rows 36.496 to 37.008 um, PASS, and the
       lowered copy caught
   * - C3
     - medium
     - With release 1.1's testbench in the locked files, rebuilding release 1.0 at a877020
       or release 1.1 at c38855e fails the lock check on eight testbench files.
     - Earlier releases are rebuilt by ``scripts/rebuild_release``, whose lock folder
       holds only the locked limits file, unchanged since release 1.0.
     - The README's rebuild instructions, and the lock check of both commits beside a
       limits-only lock folder (pass) and beside the full one (fail)

Release 1.3
-----------

The plan for release 1.3, which closes the layout at 1,125 MHz and signs the same database
off at both speed grades, was read against the phase accumulator's RTL, the clock settings
and clock stage, the synthesis script, the floorplan check, both sign-off configurations,
the rebuild script and run 23's record. The trial of release 1.2's final database at the new
grade is r23-1125mhz-trial.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case in the plan
     - Fix
     - Covered by
   * - S1
     - high
     - Run 23 reached its recorded sign-off after 4 h 52 min and ended after 6 h 18 min.
       A second grade's two sign-offs and its hand-off constraints add about 88 min in
       series, so the release run would end after about 7 h 46 min.
     - Both grades' sign-offs run side by side, each in its own output folder, and the
       project's checks and views run beside the two recorded ones. A check after them
       fails when either configuration has lost its rows of the record. The routed buffer
       stage passes the database through when no hold or setup miss is left.
     - Run 30: 1 h 48 min from the start of the routed ECO stages to the end of both
       grades' recorded and release sign-offs at 14 threads (12 for the detailed routes),
       9 min of it between ``make gds`` and ``make release``, with the buffer stage's route
       in two tries. Run 29's flow from synthesis and its stopped ``make release`` came
       first, and the whole took 4 h 18 min from the start of synthesis
   * - S2
     - high
     - advance_active is loaded once per clk_div4 period behind a clock gate and feeds tau,
       which has no enable. The gate's deeper branch costs the path about 40 ps, and one
       band for both registers recovers only 2.5 ps, so the path stays near -33 ps at
       888.889 ps.
     - advance_active keeps an enable at its D pins (``ungated_registers`` in the flow
       settings). The trial looks for logic margin on this path and on every other gated
       launch near the limit, and timing repair may give a launching scan flop more drive.
     - The trial: clock part 40.0 ps of the -35.9 ps miss, and the loop itself (tau to
       tau) at +2.7 ps. Run 30: setup at SS +15.05 ps in the recorded sign-off at
       1,125 MHz, worst in the derotator (lanes[0].y.sine[6] to
       lanes[0].y.imaginary_sine[24]). Into tau, the worst path from advance_active
       (advance_active[2] to tau[3]) is at +16.0 ps and the worst from the applied
       correction (correction_applied[17] to tau[28]) at +16.7 ps
   * - S3
     - medium
     - The specification's configuration holds release 1.2's power goal of 50.11 mW while
       the plan allows 52.0 mW, and the same goal in the 1,125 MHz configuration fails at
       about 51.9 mW with no design change.
     - signoff/menkent_tcr.toml keeps the setup goal of 11.29 ps and raises the power goal
       to 52.0 mW. The 1,125 MHz configuration has no goal of its own beyond the limits.
     - Run 30: goals pass in both configurations' recorded and release sign-offs, 50.86 mW
       at 1,062.5 MHz against the goal of 52.0 mW, 53.03 mW at 1,125 MHz with no goal
   * - S4
     - medium
     - Synthesis maps with ABC at the clock period, so 5.6% less period could grow the
       cells past the floorplan check's bound of about 13,800 um2 (13,214 um2 at the
       freeze).
     - A trial synthesis at 889 ps before any layout, with the outline unchanged.
     - The trial: the netlist at 889 ps equals run 23's byte for byte. With release 1.3's
       changes, 13,303.3 um2 at the floorplan (run 25), 13,428.0 um2 with the acquisition
       repair (run 27), and 13,619.7 um2 with the mended carrier observation and the
       slicer's own registers (run 28, 53.4% of the core with the macros). Run 30:
       13,660.3 um2 with the settled count of the timing hold (53.5%). The floorplan check
       passes in CI and in run 30 on the placed database of the new grade
   * - S5
     - low
     - The lock folder now holds the 1,125 MHz limits file, which commit b8dbbcb lacks, so
       rebuilding release 1.2 beside a copy of it fails the lock check.
     - ``scripts/rebuild_release`` builds the lock folder of each release: the limits alone
       for releases 1.0 and 1.1, and the limits, the locked testbench and the pending
       list for release 1.2.
     - The README's rebuild instructions, and the lock check of b8dbbcb beside the script's
       lock folder (pass) and beside one with the 1,125 MHz limits added (fail)
