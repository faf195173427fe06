Implementation after placement
------------------------------

The stages after global placement turn the placed netlist into the routed block. Scan
flops replace the plain flops before placement, so that the placer sees their real size,
and the chains are stitched once every flop has a place. The clock tree is built next,
timing is repaired with the built tree at the slow corner and hold again at FF, SS and TT
in both modes, and the design is routed, filled and streamed. Each stage saves its
database in the flow's build folder and is redone only when the content of its inputs
changes.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Stage
     - Database
     - Work
   * - scan swap
     - (inside placement)
     - every flop becomes its scan twin, SE of every flop and clock gate on ``scan_en``
   * - scan
     - ``scan.odb``
     - 16 chains stitched by location, legal placement
   * - cts
     - ``cts.odb``
     - clock muxes and divider gates placed, clock tree built and balanced
   * - repair
     - ``repair.odb``
     - slew, capacitance, fanout, setup and hold at SS with the built tree
   * - hold
     - ``hold_func.odb``, ``hold_shift.odb``
     - hold at FF, SS and TT, functional mode first, then shift mode
   * - grt
     - ``grt.odb``
     - global route without overflow, repair on the routed estimate
   * - route
     - ``route.odb``
     - detailed route without violations, antenna check
   * - final
     - ``final.odb``, ``final.def``, ``final.v``
     - filler cells in every empty site
   * - gds
     - ``final.gds``
     - stream of the DEF with the kit's cell layouts

Scan
~~~~

Synthesis maps every register to DFFHQN\ *x*\ N. Its scan twin SDFH\ *x*\ N has the same
D, CLK and QN pins and adds SE and SI, so the swap changes only the master and keeps the
instance name and flavor. No ASAP7 scan flop has an asynchronous reset, which is why the
RTL has none. The SE pin of every scan flop joins ``scan_en``. Synthesis infers clock gates
(ICGx1) with SE tied low. Their SE pins join ``scan_en`` too, so in shift mode every
clock gate is open, the divider gates included. Until the chains are stitched, SI sits on
the flop's own D net.

The chains are stitched after global placement. A flop belongs to the clk_core tree when
its clock traces back, through the clock gates, buffers and the clock mux, to
``clk_core``, and to the pclk tree when it traces to ``pclk``. The clk_core tree holds the
clk_core, clk_div2 and clk_div4 registers. No chain mixes the two trees, because in shift
mode they are separate trees from the two clock muxes and a chain between them would need
a lockup latch. The 16 chains are shared between the trees in proportion to their flops,
with at least one chain each. The flops of a tree are sorted west to east and cut into
slabs of equal count, one chain per slab, so the chains of one tree differ in length by
at most one flop. Within a slab the chain starts at the flop nearest the west edge and
continues to the nearest flop not yet taken.

A chain never ends on a synchronizer stage that feeds a later stage, because its output
would then also drive the scan output. Synchronizer stages are found by the register name
``stage`` under each synchronizer instance and told apart by connection.

.. list-table:: Scan ports
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Use
   * - ``scan_mode``
     - selects ``scan_clk`` in both clock muxes and gates ``scan_out``
   * - ``scan_en``
     - selects SI in every scan flop and opens every clock gate
   * - ``scan_clk``
     - shift clock of both trees
   * - ``scan_in[i]``
     - input of chain *i*, through a port buffer
   * - ``scan_out[i]``
     - AND of the last flop of chain *i* with ``scan_mode``, through a port buffer

The constraints of both modes hold ``scan_en`` and ``scan_mode`` by case analysis, so
neither the port buffers of the placement stage nor a repair in either mode would drive
their loads, one SE pin per flop and one gate per scan output along the whole strip. The
scan stage lifts both cases for its own session, gives each port a buffer and repairs
slew, capacitance and fanout with the shift constraints, which builds their buffer trees
and drives the new scan nets.

``scan_out[i]`` is gated with ``scan_mode`` rather than ``scan_en``. It therefore stays
low whenever the block is in functional mode, whatever ``scan_en`` does, and it still
shows the last flop of its chain during capture. SDFH has only an inverting output, so
every flop inverts the bit that it shifts. A chain of odd length delivers the inverse of
the bits shifted in, one of even length delivers them unchanged. The stitch writes
``scan_chains.txt`` in the build folder, which lists each chain with its tree, length and
inversion and then its flops from ``scan_in`` to ``scan_out``.

Clock tree
~~~~~~~~~~

The clk_core tree starts at the clock mux of ``clk_core``, which is placed beside the west
pin with any buffer between them and takes the SLVT cell of its size. The pclk mux is
placed beside the ``pclk`` pin in the same way. The divider gates of clk_div2 and clk_div4
are placed beside the gate tap nearest the centroid of their registers, the symbol packer
for clk_div2 and the Kalman filter and offset tracker for clk_div4. The enable gates that synthesis inferred
(ICGx1, RVT) become ICGx5 in SLVT (``clock_gate_cell_fast``), because the branches behind
them set the latency that the rest of the tree is balanced to. The divider gates become
ICGx8DC in SLVT (``clock_divider_gate_cell``), and the constraints find them and their
copies by their instance names. The
placed muxes and gates are held in place while the tree is built, since the tree builder
otherwise moves them to the middle of their sinks.

clk_core leaves its mux on a spine of two BUFx16f (SLVT), one beside the mux and one at
a quarter of the core width, which carries it along the centre line to the centre node
at 192.4 um. The spine drives no load on the way. From the centre node a balanced tree
of BUFx16f reaches two quarter-point nodes (96 and 288 um), four eighth-point nodes (48,
144, 240 and 336 um) and, from each eighth-point node, the taps of two bands, so that
every tap is reached through the same three node buffers and about 168 um of wire. Each
tap drives the sinks of one of eight bands of 47.8 um by the core height, about 700
registers. The clock gates of a band hang on a second tap of the band, with no tree
ahead of them.

A clock gate whose registers lie in more than one band gets a copy in each of those
bands, with the same enable and test enable, on that band's gate tap and at the
centroid of its registers there, so that no gated branch crosses a band. The divider
gates are copied the same way, beside each band's gate tap, and the constraints define
clk_div2 and clk_div4 on every copy (``clocks.div2_gate.gate*``). The clock gates below
a divider gate hang, band by band, on a further copy of the divider gate in ICGx8DC with
no tree ahead of them.

The stage builds the trees below the gates itself. The registers of each gate copy on a
gate tap are cut into clusters of at most 20 within 50 um, at the median of the wider
side, and each cluster gets a leaf buffer (BUFx16f) at its centroid. The gate is then
copied until no copy drives more than six leaf buffers (``clock_gate_leaf_fanout``), each
copy at the centroid of its own. A gate below a divider gate gets a copy per cluster,
which drives its registers without a leaf buffer, and the divider gate's copy above them
is copied in the same way over those copies. Every gated register is thus three cells
below its tree node (the gate tap, a gate and a leaf buffer, or below a divider gate the
gate tap and two gates), as a register on a register tap is (the tap, a first-level
buffer and a leaf buffer). The tree builder had put a root and two levels of buffers
under every gate, five cells below the node, and the gated branches set the insertion
delay of the whole tree. The divider counter is placed beside the gate of the larger
divided domain.

The spine and the tree nets keep twice the normal spacing (a non-default rule) and run
on M6, the spine in the channel between the M6 strap pairs south of the centre line and
the tree in the channel on it, with M7 for the via stacks and the step between the two.
Their buffers are placed on the site of a row segment nearest their spot, clear of fixed
cells, and stay fixed for the rest of the flow, so that legalisation moves the cells
around them instead. A buffer that would land on a trig table moves along its row to the
nearer end of the gap that the tables and their halo cut in the row, taken together
where two stand back to back. Run 19 placed two nodes in that gap, clear of the tables
but off the row, where they had no rail and no tap, and the sign-off's grid, LVS and IR
checks failed on them. The stage now stops if no row site lies within 400 sites of a
buffer's spot. The tree builder builds only the trees below the register taps and the
pclk tree. Its trees are of BUFx16f and BUFx12f (SLVT),
with sink clusters of at most 20 registers within 50 um, which keeps the slew at the
clock pins under 60 ps at TT. The root buffer that it puts behind each register tap is
removed, since the tap is a buffer of the same size. Clock wires are estimated with the
resistance and capacitance of M5 while the trees are built. The platform's default
clock wire estimate is close to three times the M5 resistance.

Release 1.0 fed the taps from the west end, on a trunk of four BUFx16f each driving the
next one and two taps (``CLOCK_DISTRIBUTION=trunk`` builds it again for comparison). Its
far taps were 114 ps behind its first ones at SS, and every nearer branch was delayed to
the far band. The segment length of both structures follows from the repeater delay of
M6 (11.9 ohm/um and 0.176 fF/um in the platform's figures). A stage of length *L* costs
the buffer's own delay, about 20 ps, plus 0.5 r c L\ :sup:`2` of wire, so the delay per
micron, 20 / L + 0.5 r c L, is least at L = (2 x 20 / r c)\ :sup:`1/2` = 138 um, and 7%
above that least value at 95.6 um, a quarter of the core.

The global router takes one layer range for all clock nets, so the spine and tree nets
are routed first, alone, on M6 and M7, and their guides are put back once the whole
design is routed. The router may put the horizontal run of a net between two channels
in any row between its pins, so the spine is routed with the tree's channel closed on M6
west of the centre node, and the tree with the spine's channel closed. The stage fails
if one of these nets has runs on other layers, or if a run of the spine lies beside a
run of the tree in the same gcell row. After routing, ``scripts/check_clock_layers.py``
reads the same from the routed wires.

The spine net between the two spine repeaters, whose pins share a gcell row, can still
be guided over several M6 rows joined by M7. In run 29 the guides of clkspine_net_0 ran
over seven rows between y = 23.94 and 31.92 um, and the routed net had 87% of its wire
on M6, which the clock layer check rejects. Why the router left the row was not found.
The routed ECO stage therefore replaces the M6 and M7 guides of such a net by one M6
guide along the row of its pins before its detailed route, keeps the via-stack guides at
the pins and removes the net's wires, so the router draws it again (run 30).

Release 1.0's structures were judged at the clock tree stage and after global routing,
with the wires estimated (run 10). The trunk with the clock gates inside the tap trees
gave the same insertion as the tree builder's own H-tree, because the tree builder put
two levels of buffers ahead of the gates and the gated branches are the deepest. Taps of
their own for the gates took 22 ps off. Clusters of 30 registers in place of 20 added
7 ps, since the gated branches kept three levels. The centre-fed tree was judged against
release 1.0's trunk on one scan database in run 16.

The SRAM clock pins are disconnected while the tree is built, because the tree builder
would otherwise put them on a separate tree, clocked ahead of the registers that feed
them. Each SRAM then gets a buffer of its own beside its clock pin, fed from the net above
the register leaf nearest to the SRAM, so that it is clocked with the registers around
it.

The tree builder's own latency balancing times the new tree before its wires are
estimated. Its delay buffers come out too long and make every register later than the
slowest gated branch, so they are removed. So are tree buffers with a single buffer or
gate as their load within 30 um. The tree is then balanced by the flow. Each branch, from
the root down, is delayed by whole buffers (BUFx2, SLVT, taken as 22 ps) as long as its
latest sink stays no later than the balance target. This runs in three rounds with the
wires estimated, because the added buffers load the nets above them. The target is the
latest sink that no delay buffer stands above, less a guard of 10 ps
(``clock_delay_guard``). Up to run 20 the target was the latest sink of the whole tree,
read again in each round, so it followed the branches that the first round's buffers had
made late (329.4 to 333.1 ps at the clock stage of run 20); and once routed, the padded
registers stood up to 9.8 ps later than the latest register without a delay buffer
(293.6 against 283.8 ps at SS on run 20's routed database, read by a probe with the
clock report's extraction), because the buffers keep their estimated delay while the
wires that they balance shrink. That padding set the clk_core insertion delay. The database
before the first round is written as ``cts_unpadded.odb``, whose clock report gives the
deepest branch without padding. The clock report counts the delay buffers of each tree
and names the cell that each chain feeds. The pclk tree
is delayed to the same latency as the clk_core tree. In shift mode scan_clk drives both
trees, and the APB fields cross from one to the other as plain paths, so trees of
different latency would miss hold there by the difference. The delay costs nothing
against the 10 ns pclk period.

The tree builder leaves some leaf nets with sinks far beyond the cluster diameter (18 on
the first pass, one of them 170 um wide), whose far sinks see slow clock edges. Before the
tree is balanced, the sinks of such a net are cut at the widest gap along x until every
part fits in the diameter, and each part beyond the first gets a copy of the leaf buffer
at its centroid, fed from the same net.

The specification's limits for the tree are held by ``scripts/clock_report.tcl`` (see
below): at most 350 ps of clk_core insertion delay, at most 420 ps for clk_div2 and
clk_div4 from the ``clk_core`` port, and at most 80 ps of skew within each domain and
between every clk_core register and divided-clock register that exchange data.

Timing repair
~~~~~~~~~~~~~

Port delays in the constraints count from the mean clock arrival of the built tree. The
constraints are therefore read only after the tree is built, with ``clock_tree_built`` set,
in every stage from repair on. Repair at the slow corner fixes slew, capacitance and
fanout first, then setup with a margin of 10 ps and hold with a margin of 15 ps.

Hold is then repaired with a margin of 10 ps in a session of its own for each mode and
corner, at FF, SS and TT in that order, each on the result of the one before, the
functional mode first and the shift mode on its result. One corner and one mode are
loaded at a time, because generated clocks mix the latencies of corners loaded together.
The FF pass may take setup slack, which it does not see. The SS and TT passes keep every
setup slack of their session, and SS is the corner where setup binds. In release 1.0 only
FF was repaired, and the sign-off's worst hold stood at SS and TT (8.73 ps in run 12). The functional pass covers the SRAM inputs, which need about 50 ps of
hold, and the shift paths into SI, which the functional constraints time as clk_core
paths. The shift pass covers the same paths on ``scan_clk`` and the scan ports. It leaves
``scan_en`` free instead of holding it at 1, because OpenSTA passes no rising edge through
a clock gate whose SE pin is held high, and every register behind a gate would then go
untimed. The sign-off holds ``scan_en`` at 1 and times those registers. Hold
repair may use the kit's delay cells (HB\ *n*\ xp67, LVT), which synthesis does not, so
that a short path takes one cell instead of a run of buffers. Each hold pass may add
buffers up to a fifth of the design's cells.

Routing, fill and stream
~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7, with the layer adjustment of 0.25
that the platform uses. Global routing must end without overflow. Timing is repaired once
more on the global route estimate and the moved nets are routed again. For its design
rule repair, ``scan_en`` and ``scan_mode`` are freed from their case analysis, because
``repair_design`` passes over held nets, and slew is repaired with a margin of 30%. The
scan enable nets of the clock gate copies read 286 to 319 ps of slew on this estimate in
run 19 and 321 to 324 ps extracted, over the kit's 320 ps. The violations
that detailed routing leaves are counted in its log, and the database goes on to fill and
GDS, where the sign-off's rule decks judge them. The ASAP7 technology file has no antenna
rules, so the antenna check that follows finds nothing to repair, and the stage fails if
it finds anything.

Hold is then repaired once more on the routed database, first by flavor swaps at FF in a
session of its own for each mode (``flow/lib/route_eco.tcl``), then by delay cells for
the misses left at FF, SS or TT. Each session extracts the
routed wires first and reads the constraints after them, as the sign-off does, because
the port budgets count from the mean clock arrival that the constraints measure as they
are read. The shift session leaves ``scan_en`` free, and it must already be free while the
constraints are read: OpenSTA passes no rising edge through a clock gate whose SE is held
at 1, and a mean without the gated registers picks another reference register. On the
final database of run 9, the shift hop from ``scan_in[6]`` into
``interpolator.accumulator.advance_active[75]`` reads the same hold slack at FF in the
session as in the sign-off (+2.51 ps), where the former order read -1.30 ps. The
functional setup at SS reads +14.19 ps in both.

The repair first swaps cells on the failing paths to the next slower flavor (SLVT to LVT,
LVT to RVT), which has the same size and pins, so no wire changes. On each failing path
the driver nearest the endpoint is swapped first, one cell a path a round, and only while
its output has at least 500 ps of setup slack at the fast corner. A path takes about 0.55
of its slow-corner delay at the fast corner, so a path at zero slack at SS still shows
about 420 ps at FF, and 500 ps there leaves some 140 ps at SS. With 200 ps, one swap of a
launching flop to RVT cost 2.3 ps of setup at SS. The launching flop is the last
candidate, for a chain hop in which one flop feeds the next SI directly. A swapped flop is
kept only while the hold slack at its own data input stays above the target. The target
is 10 ps of hold slack at FF, and it and the other settings of the routed repair are in
``flow/menkent_tcr/eco.tcl``.

The shift session sees only shift timing, where every setup check is on the 10 ns
scan_clk, so the fast-corner guard says nothing there about a launching flop's functional
paths. A session at SS in func mode (``flow/lib/route_eco_setup.tcl``) therefore writes,
after the functional swaps, each flop's least setup slack over its data input and outputs,
and the shift session swaps a flop only where that slack is at least 50 ps. On the
routed database of run 7, the one hop that still missed hold (a launching flop feeding
the next SI directly) had 107.8 ps of functional setup slack at SS; swapped from LVT to
RVT it had 79.7 ps, and its hold at FF went from -0.95 to +7.9 ps, both read with the
sign-off's extracted parasitics. Extraction drops the router's patches from the session's
database, so the swaps are written to a list and applied to the routed database in a
session of its own (``flow/lib/route_eco_apply.tcl``). A first pass that wrote the
extracted database instead lost ten wires of the GDS and broke four M2, M3 and V1 rules
in the sign-off's rule decks.

The swaps cannot reach a chain hop whose launching flop also starts a functional path
with little setup slack. The misses that they leave are judged again on the swapped
database, at FF, SS and TT in each mode, one session a corner
(``flow/lib/route_eco_misses.tcl``), with the parasitics of the shift session, since no
wire has changed. Where several sessions list a pin, the largest cell is kept. Each miss is listed with the smallest of
the kit's delay cells (HB1xp67 to HB4xp67, LVT) that lifts it over the target when it is
placed in front of the failing pin alone. A session at SS in func mode
(``flow/lib/route_eco_buffer.tcl``) then inserts those cells by ``insert_buffer
-load_pins``. Where a pin's setup slack at SS would fall under 20 ps, the next smaller
cell is used, and where even the smallest breaks that limit the pin keeps its miss. Setup
paths under 15 ps at SS, a little over the sign-off's goal of 11.29 ps, are mended by
resizing alone, because rebuffering builds its trees
from global routes, which a routed database lacks (RSZ-0074). Every other placed cell is
locked while the new and resized cells are legalised. The wires of each net on a new,
moved or resized cell are removed, and those nets get an incremental global route. A
flavor swap keeps its wires. The session reads its parasitics from a file and never
extracts, and it writes the database before the detailed route. Where no miss is left in
either mode, the stage copies the swapped database unchanged, says so in its log and
routes nothing. The fill stage reads the result as ``eco_shift.odb``.

The detailed route and the antenna check run in sessions of their own
(``flow/lib/route_eco_detail.tcl``, driven by ``flow/lib/route_eco_retry.tcl``). The
router passes over the whole block however few nets changed, so a try takes about 30
minutes and 31 GB at eight threads. It can stop with DRT-1231 (a pin without access
point) on a net that no change touched. The next try then starts again from the
database of the buffer stage and also removes the wires of each net so named. Every try
first straightens the spine net as described under the clock tree above. The stage
fails after three tries, on any other error line, on a pin named twice, or when no
database is written.

On the routed database of run 9, a target of 10 ps took 225 swaps in func mode and 8 in
shift mode, against 28 and 2 at 3 ps. The worst setup slack at SS stayed at +14.19 ps
(func) and +887.62 ps (shift), but the worst hold slack at FF did not move either
(+2.63 ps in func mode, +2.51 ps in shift mode), because the pins that bind are hops that
no swap may reach. The swaps left 12 pins under 10 ps in each mode, the same pins in
both, and 1 and 2 pins under 3 ps. Either target therefore sends the block through the
buffer stage. On a copy of that database, with the setup target raised to 20 ps so that
the resizing runs as well, the stage inserted 12 delay cells (ten HB1xp67, one HB2xp67
and one HB4xp67) and swapped 9 cells to SLVT, which raised the
worst setup slack at SS from +14.19 to +20.30 ps before routing. Its detailed route did not
finish: it stopped in its third pass with DRT-1231 on the SI of kalman_filter.q1_step[8],
a pin of no touched net, both with the nets of the new cells alone (24 nets) and with those
of their neighbours within a row (306 nets). That led to the retries above.

In run 12 the swaps left three scan hops under 10 ps at FF, the worst at -1.62 ps in
shift mode. The stage put an HB3xp67, an HB1xp67 and an HB4xp67 in front of them. Its
first detailed route stopped with DRT-1231 on the SE pin of
``derotator.carrier.phase[11]``, and the second, with that scan enable net's wires
removed as well, ended with no violation. The stage cost 8 um of wire (493,077 to
493,085 um) and 72 vias, left the worst setup slack at SS at +11.29 ps, and raised the
worst hold slack at FF to +9.91 ps in both modes. The sign-off's figures are in the
run's record.

Every empty site then gets a filler cell (FILLER or FILLERxp5, in the flavor of its
neighbours, since a gap takes their implant). Decap cells are left out, because their M1
shapes placed after routing can break spacing to the wires. The database and the DEF are
written before any extraction, which would drop the router's patches.

The GDS is streamed by KLayout from the DEF with the layer map of the platform's
technology file. The LEF files are given to the reader by full path, because the
technology file names them relative to the DEF's folder and a DEF streamed from elsewhere
silently loses its vias. The standard cells take their layout from the kit's GDS. The
kit ships no layout for the fakeram macros, which stay empty cells and are taken as black
boxes.

Implementation checks
~~~~~~~~~~~~~~~~~~~~~

These scripts check what the sign-off tool does not measure. Each fails when it cannot run
(a missing file or tool, a crash or a simulation without a verdict). The block is one flat
level, so the sign-off's timing of the flat layout is also its flat timing, and no script
of the project times across a hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Script
     - What it measures
     - Limit
   * - ``scripts/scan_shift_sim``
     - Icarus simulation of the netlist with the kit's cell models in shift mode
       (``scan_mode`` and ``scan_en`` high, ``scan_clk`` toggling). A random pattern is
       shifted into every chain, and each ``scan_out`` must show it after exactly the
       chain's length, inverted for a chain of odd length. The netlist must hold as many
       scan flops as the chain list, and ``scan_out`` must be low with ``scan_mode`` low.
     - every bit of every chain
   * - ``scripts/reset_xcheck``
     - four-state Icarus simulation of the synthesized or final netlist with the kit's
       cell models. Both clocks run with scan off, ``rst_n`` and ``presetn`` are pulsed,
       and after 64 clk_core cycles the control outputs are sampled for 64 more.
     - no X or Z on ``symbol_valid``, ``symbol_phase``, ``apb_pready``,
       ``apb_pslverr``, ``scan_out``
   * - ``scripts/clock_report.tcl``
     - clock latency of every register and SRAM clock pin on the routed database, with
       parasitics extracted at SS or FF (one corner a session), taken as the mean of the
       early and late arrival so that the constraints' derates drop out. Insertion is the
       latest sink of each domain, skew the spread of its sinks. Pairs that exchange data
       are the clk_core registers in the fan-in of each divided-clock register's D pin
       and those whose D pins are in the fan-out of its output, scan paths left out.
     - 350 ps insertion (clk_core), 420 ps (clk_div2, clk_div4), 80 ps skew in each
       domain and for every pair
   * - ``scripts/vt_share.tcl``
     - SLVT cells among the standard cells of a database or netlist, filler, decap and
       tap cells left out
     - 25%
   * - ``scripts/check_scan.tcl``
     - the chains as stitched in the database, traced from each ``scan_in`` through SI
       and the flop outputs to its ``scan_out``. Every register but the SRAMs is a scan
       flop on exactly one chain, each chain is clocked from one tree (clk_core or pclk),
       no chain ends on a synchronizer stage that feeds a later one, every SE pin is on
       ``scan_en`` and every ``scan_out`` is gated by ``scan_mode``
     - 16 chains, no fault

The cell models for the simulations are the kit's RVT models, read in place, and copies
of them made at run time for the LVT and SLVT names. In the copies each flop output has
a delay of 20 ps. Without it a register behind a longer run of zero-delay clock buffers
would take its neighbour's new value in the same time step.

The commands, from the repository root, with ``FLOW_SETUP=flow/menkent_tcr/setup.tcl``:

.. code-block:: sh

   scripts/scan_shift_sim --netlist build/flow/final.v --chains build/flow/scan_chains.txt
   scripts/reset_xcheck --netlist build/flow/final.v
   CLOCK_REPORT_DB=build/flow/final.odb CLOCK_REPORT_CORNER=SS openroad -exit -no_init scripts/clock_report.tcl
   CLOCK_REPORT_DB=build/flow/final.odb CLOCK_REPORT_CORNER=FF openroad -exit -no_init scripts/clock_report.tcl
   VT_SHARE_DESIGN=build/flow/final.odb openroad -exit -no_init scripts/vt_share.tcl

``make backend-checks`` runs the simulations, the clock report and the SLVT share on the
final database, and ``make scan-check`` the chain check on the stitched database, which CI
also runs together with ``make scan-check-fails``. That target breaks a copy of the
database (``tests/cases/break_chains.tcl``: a first synchronizer stage moved to the end of a
chain and a pclk flop moved into a clk_core chain) and passes only if the check names both
faults. ``tests/cases/break_netlist.py``
writes the bad inputs on which the two simulations are seen to fail: a netlist whose
chain 0 bypasses one flop, and one whose ``rst_n`` reaches every cell pin as unknown.

``make backend-checks-fail`` shows each check failing on a bad input made from the final
database and netlist in the ``faults`` folder of the build: ``bypassed_flop.v`` and
``unknown_reset.v`` (from ``tests/cases/break_netlist.py``) for the two simulations,
``slow_clock_branch.odb`` for the clock report at SS and FF, and ``all_slvt.odb``, with
every LVT cell swapped to its SLVT twin, for the SLVT share. ``tests/cases/slow_clock_branch.tcl``
adds BUFx2 (SLVT) buffers to one clk_core leaf net until its registers are 100 ps later at
FF and removes that net's routed wire, so the report extracts every other net and takes the
leaf and the new nets without wire load. The target passes only when every check fails
with the verdict of its fault, and a check that passes or stops for another reason fails
it.
