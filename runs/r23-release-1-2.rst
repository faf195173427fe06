Run 23: release 1.2, one make release
=====================================

Commit b8dbbcb was cloned into an empty folder and built with one command, ``make
release THREADS=8 SIGNOFF_JOBS=12``, which ran from RTL to GDS, through the project's
own checks and their bad inputs, the hand-off views and their checks, the recorded
sign-off, ``make views-signoff-compare`` and the release sign-off. A copy of the
specification's lock folder (limits, the locked testbench of release 1.1 and the locked
pending list) was placed beside the clone before the start, so both sign-offs ran the
lock check. No file of the clone was changed during the run but runs/signoff.csv, which
the recorded sign-off writes. The make
started at 14:05:47 UTC and ended with exit status 0 at 20:23:31 (6 h 17 min 44 s),
with a peak of 31.2 GB in each detailed route.

Run 22 was the same make of the same commit on an earlier machine. Both of its
sign-offs gave SIGNOFF PASS, but that machine was shut down before its record landed,
and its build folder went with it, so no report of run 22 is kept and none of its
figures stands in the project. Run 23 repeats it on a new machine, whose cores are
slower: the stages took up to twice as long as in run 21.

Same result as run 21
---------------------

Run 21 built the same commit from the clock stage to detailed routing, on the scan
database of runs 16 to 20; run 23 built it from the RTL. Run 23 gave the same figures at
every stage that both ran: the clock stage's balance targets
(319.4, 316.9 and 316.9 ps in its three rounds) and delay buffers (42 in the clk_core
tree and 30 in pclk), the global route's slack (clk_core -0.84 ps, clk_div4 22.77 ps, TNS
-2.3 ps), wire (653,298 um) and slew repair (43 buffers in 24 nets), and the detailed
route's violations per iteration (23,865, 2,683, 1,506, 21 and 0), wire (493,069 um) and
vias (1,041,114). The route at eight threads therefore repeats on a new machine.

Clock tree
----------

Clock report (``scripts/clock_report.tcl``) on the final database, with parasitics
extracted from the routed wires at each corner, against release 1.0's final database
(run 12). The latest and earliest clk_core registers break down by stage (cell delay
with the wire after it, ps):

.. list-table::
   :header-rows: 1

   * - Stage from the clk_core port
     - Latest, SS
     - Earliest, SS
     - Latest, FF
     - Earliest, FF
   * - port wire
     - 1.4
     - 1.4
     - 0.7
     - 0.7
   * - clock mux (AO22x2)
     - 22.8
     - 22.8
     - 14.1
     - 14.1
   * - spine (two BUFx16f on M6)
     - 60.6
     - 60.6
     - 44.7
     - 44.7
   * - tree (centre, quarter and eighth nodes)
     - 101.6
     - 101.6
     - 73.0
     - 68.8
   * - band tap
     - 36.8 (gate tap)
     - 21.3 (register tap)
     - 16.7 (register tap)
     - 19.6 (gate tap)
   * - clock gate (ICGx5)
     - 35.0
     - none
     - none
     - 17.0
   * - root and first level
     - none
     - 25.1
     - 31.2
     - none
   * - leaf buffer
     - 27.8
     - 24.2
     - 21.0
     - 12.5
   * - total
     - 286.1
     - 256.9
     - 201.4
     - 177.3

The registers are ``error_accumulator.block_timing_sum[25]`` (latest at SS, below the
band 4 copy of a clock gate), ``clocks.core_reset_synchronizer.stage[1]`` (earliest at
SS), the clock pin of the derotator's trig table macro ``derotator.tables[0]`` (latest at
FF) and ``slicer.lanes[0].error_y[5]`` (earliest at FF). No delay buffer stands on any of
the four paths: the latest register at SS is also the deepest unpadded branch, so the
insertion is set by the tree itself and not by the balancing. In release 1.0 the latest
register carried eleven BUFx2 and 182.7 ps of balancing delay behind the first trunk
segment.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Run 12, SS / FF
     - Run 23, SS / FF
     - Limit or target
   * - clk_core insertion
     - 321.8 / 209.0
     - 286.1 / 201.4
     - 350; release 1.2: at most 290 at SS
   * - clk_core skew (5,554 clock pins)
     - 57.3 / 27.0
     - 29.1 / 24.1
     - 80; release 1.2: at most 50 at SS
   * - clk_div2 insertion / skew (132 registers)
     - 283.3 / 198.2, skew 4.3 / 4.7
     - 261.7 / 182.7, skew 3.7 / 4.1
     - 420 / 80
   * - clk_div4 insertion / skew (1,469 registers)
     - 301.2 / 214.0, skew 23.6 / 27.0
     - 287.7 / 196.1, skew 29.7 / 18.0
     - 420 / 80
   * - clk_core to clk_div2, exchanging registers (968 pairs)
     - 18.2 / 13.2
     - 17.4 / 12.0
     - 80
   * - clk_core to clk_div4, exchanging registers (1,257 pairs)
     - 28.7 / 23.5
     - 27.1 / 15.8
     - 80

The latest clk_div2 register at SS (``symbol_packer.symbol_data[108]``) is reached
through the tap beside the divider gates and ``clocks.div2_gate.gate`` (ICGx8DC); the
latest clk_div4 register (``kalman_filter.q0_step[11]``) sits below the band 4 copy of
``clocks.div4_gate.gate`` and an enable gate copy below it (68.2 ps in the two gates).

Delay cells per tree, from the clock report of the final database:

* clk_core: 42 BUFx2, in 41 places, each one cell deep but for two ahead of
  ``clktap_7``: 28 ahead of leaf or first-level buffers, 10 ahead of clock gates and 4
  ahead of band taps (``clktap_3``, ``clktap_6`` and ``clktap_7``). 1,099 of the 5,554
  clk_core sinks lie behind one. Release 1.0's structure on run 16's scan database had
  374.
* pclk: 30 BUFx2 in two chains of 15, ahead of the root buffer of the pclk registers
  and of the gate ``_105075_``, at x 5.7 um beside the pclk pin. The clock stage
  delays the pclk tree to the clk_core tree's target (316.9 ps in round 3), because in
  shift mode scan_clk drives both trees and the APB fields cross from the pclk tree to
  the clk_core tree as plain paths. Run 19 had 32 there.

The clock layer check reads the spine on M6 between rows 31.376 and 32.208 um and the
tree on rows 36.496 to 37.008 um (2 spine and 7 tree nets, PASS), and it caught the bad
copy with a 20 um run of ``clkspine_net_0`` lowered to M4.

Routing and repair
------------------

Global routing: no overflow, 653,298 um of wire, setup at SS -0.84 ps (TNS -2.3 ps) after
its repair, which inserted 57 buffers and resized 359 cells; its slew repair inserted 43
buffers in 24 nets. Detailed routing converged in five iterations (23,865, 2,683, 1,506,
21, 0 violations), in 5,754 s and 31.2 GB, with 493,069 um of wire and 1,041,114 vias.

On the routed wires the worst setup at SS was 13.28 ps. The swaps changed 134 cells in
func mode (three rounds) and 14 in shift mode. The miss sessions left, under the 10 ps
hold target, the same three scan hops at FF in each mode (``interpolator.partial[189]``
SI at -1.47 ps in func and -2.98 ps in shift mode, the others at 9.43 and 9.59 ps), none
at SS in func mode and eight pins of the APB slave's registers at SS in shift mode (1.60
to 8.37 ps), and one pin at TT in func mode and six in shift mode. The buffer stage then put 11 delay
cells in front of those pins (one HB3xp67 before ``interpolator.partial[189]`` SI, ten
HB1xp67) and changed three cells to their SLVT flavour, 14 cells new or changed and 22
nets routed again::

   route_eco: HB3xp67_ASAP7_75t_L before interpolator.partial[189]$_DFF_P_/SI, setup at SS 323.7 ps, was 366.3
   route_eco: HB1xp67_ASAP7_75t_L before control.slave.access_address[2]$_DFF_P_/D, setup at SS 4993.2 ps, was 5014.7
   route_eco: 14 cells new or changed, 22 nets routed again
   route_eco: 0 violations left, see build/flow/eco_route_drc.rpt
   route_eco: detailed route done in try 1, see build/flow/eco_route_1.log

The buffer stage's detailed route ended clean in its first try (92, 28, 28, 1, 1 and 0
violations in six iterations), with no DRT-1231 stop, in 3,250 s and 31.2 GB. In the
final database ``scripts/split_pins.py`` finds 7 pins in the DRT-1231 state (a wire end
of the pin's own net on a gcell line over the pin), all 7 with another connection to
their net.

Own checks
----------

Every own check passed on the final database and caught its bad input::

   scan_shift_sim: PASS, 16 chains, 541 shift cycles
   reset_xcheck: PASS, control outputs known for 64 cycles after the resets
   clock_report: PASS (SS)
   clock_report: PASS (FF)
   vt_share: PASS, SLVT 10.99% of 106926 cells, limit 25.00%
   check_clock_layers: PASS, 2 spine and 7 tree nets in build/flow/final.odb
   split_pins: 7 pins at risk in build/flow/final.odb, 7 truncated ends on a gcell line over an own-net pin, 0 of them with no other connection, 0 pins on routed nets without geometry skipped
   caught scan_shift_sim: FAIL, 30 errors
   caught reset_xcheck: FAIL, 128 unknown control outputs
   caught   clkspine_net_0 runs 20.0 um on M4

   caught clock_report: FAIL (SS): clk_core insertion 437.7 ps, clk_core skew 180.8 ps
   caught clock_report: FAIL (FF): clk_core skew 112.3 ps
   caught vt_share: FAIL, SLVT 99.86% of 106926 cells, limit 25.00%
   check_scan: 7238 scan flops, 5 synchronizers; left out of the chains: 8 SRAM macros (fakeram7_256x32, fakeram7_64x21)
   check_scan: PASS
   check_scan: also chain 1 mixes the clk_core and pclk trees, first control.slave.apb_prdata[6]$_SDFFE_PP0P_
   check_scan: FAIL, chain 0 ends on clocks.core_reset_synchronizer.stage[0]$_DFF_P_, not the last stage of its synchronizer
   PASS: 7193 floorplan checks on build/flow/place.odb (utilization 52.0%, die 5.00:1, 8 macros)
   FAIL: 53 of 7193 floorplan checks on build/flow/turned_bank.odb
   FAIL: 1 of 7193 floorplan checks on build/flow/grown_die.odb

Hand-off views
--------------

``make views`` wrote the abstract, the netlist, the parasitics and timing models at SS,
TT and FF, and the six hand-off SDCs, one corner a session. Each hand-off timing session
held its worst slack within 1 ps of its reference::

   check_handoff_timing: PASS (func SS): setup 16.349 ps, hold 26.269 ps, each within 1 ps of the reference
   check_handoff_timing: PASS (func TT): setup 205.125 ps, hold 16.185 ps, each within 1 ps of the reference
   check_handoff_timing: PASS (func FF): setup 267.538 ps, hold 10.014 ps, each within 1 ps of the reference
   check_handoff_timing: PASS (shift SS): setup 891.903 ps, hold 16.786 ps, each within 1 ps of the reference
   check_handoff_timing: PASS (shift TT): setup 907.023 ps, hold 14.577 ps, each within 1 ps of the reference
   check_handoff_timing: PASS (shift FF): setup 914.839 ps, hold 10.014 ps, each within 1 ps of the reference
   caught check_handoff_timing: FAIL (func SS): setup -266.412 ps against 16.349 ps
   model_compare: PASS, 2076 figures at SS FF within their windows
   caught model_compare: FAIL, 2 outside their window, SS symbol_data[77] late 376.0 model, 386.6 flat, difference -10.6 outside -3 to +3

The pin table of the integration notes, made again by ``scripts/pin_table.py`` from the
new abstract, is the same as release 1.0's, and so are the M9 supply pins and the M8
obstruction bands: no pin moved. The per-bit model differences and the reference pins
of the hand-off SDCs are in the integration notes.

Sign-off
--------

The recorded sign-off (from report.json of ``build/signoff/menkent_tcr``)::

   setup/func/SS      0.016349 ns    hold/func/SS    0.026269 ns
   setup/func/TT      0.205125 ns    hold/func/TT    0.016185 ns
   setup/func/FF      0.267538 ns    hold/func/FF    0.010014 ns
   setup/shift/SS     0.891903 ns    hold/shift/SS   0.016786 ns
   setup/shift/TT     0.907023 ns    hold/shift/TT   0.014577 ns
   setup/shift/FF     0.914839 ns    hold/shift/FF   0.010014 ns
   die_area_um2 29606.5, cells 106926 placed, cell area 14140.0 um2
   drop 2.451 % (17.157 mV), clock slew 39.965 ps, port skew 39.9 ps
   power 49.500 mW (clock 6.353, sequential 7.128, combinational 4.913, macros 31.106, leakage 1.349 among them)
   mutants 100 %, lines 97.75 %, branches 96.48 %
   DRC 0, 37034 markers of stock classes
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS menkent_tcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It rewrote the menkent_tcr rows of runs/signoff.csv in the clone, which this record
carries; the menkent_tcr_eco rows of release 1.1 are unchanged. ``make
views-signoff-compare`` then held the six hand-off sessions to the report's figures, each
within 1 ps:

::

   check_handoff_timing: PASS (func SS): setup 16.349 ps, hold 26.269 ps, each within 1 ps of the reference
   check_handoff_timing: PASS (func TT): setup 205.125 ps, hold 16.185 ps, each within 1 ps of the reference
   check_handoff_timing: PASS (func FF): setup 267.538 ps, hold 10.014 ps, each within 1 ps of the reference
   check_handoff_timing: PASS (shift SS): setup 891.903 ps, hold 16.786 ps, each within 1 ps of the reference
   check_handoff_timing: PASS (shift TT): setup 907.023 ps, hold 14.577 ps, each within 1 ps of the reference
   check_handoff_timing: PASS (shift FF): setup 914.839 ps, hold 10.014 ps, each within 1 ps of the reference

The release sign-off (``--release``, which fails on any open item and compares the
figures with the record):

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 650 s
   PASS  drc          3 of 3 items passed, 1170 s
   PASS  ir           2 of 2 items passed, 1367 s
   PASS  rtl          7 of 7 items passed, 2241 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS menkent_tcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its 107 figures in report.json equal the recorded run's but for the RTL simulation's
run time. The lock check compared the clone with the copy of the lock folder (limits,
testbench and pending list), and the seven goals of signoff/menkent_tcr.toml include
release 1.2's setup (at least 11.29 ps) and power (under 50.11 mW) goals.

Worst paths
-----------

The worst setup path at SS in func mode (sign-off report ``timing/func/SS/setup.rpt``)
runs from ``interpolator.accumulator.advance_active[1]`` to
``interpolator.accumulator.tau[16]`` D, with 16.3 ps of slack. Its launch clock reaches
307.0 ps through the spine, ``clknode_0``, ``clknode_1``, ``clknode_4``,
``clkgatetap_2``, the band 2 copy of a clock gate (``_145729__band2``, ICGx5) and a leaf
buffer; its capture clock reaches 245.2 ps through ``clknode_1``, ``clknode_3``,
``clktap_1``, a first-level and a leaf buffer. The two share the spine and the tree down
to ``clknode_1``, which gives 21.8 ps of reconvergence pessimism back, and neither
carries a delay buffer. The data path is 837 ps of logic in the timing accumulator's
advance and tau update. In release 1.0 the worst path (+11.29 ps,
``control.registers.slicer_scale[2]`` to ``slicer.lanes[0].error_x[8]``) launched behind
seven delay buffers and captured after four trunk segments.

The worst hold path, at FF in both modes (10.014 ps), is a scan hop from
``interpolator.window[20]`` QN straight to ``interpolator.window[37]`` SI. Both clocks
come down the same path to ``clkbuf_2_2__f_clktap_net_0`` below ``clktap_0`` and part at
their leaf buffers (``clkbuf_leaf_9`` launch at 165.4 ps early, ``clkbuf_leaf_8``
capture at 197.6 ps late), so the hold check sees the leaf skew and the 10 ps
uncertainty, less 24.0 ps of reconvergence pessimism. The hold repair's 10 ps target at
FF sets it. At SS and TT the worst hold is 26.3 and 16.2 ps in func mode (release 1.0:
8.7 ps at both).

Against run 12
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (release 1.0)
     - Run 23 (release 1.2)
   * - clk_core insertion, SS / FF
     - 321.8 / 209.0 ps
     - 286.1 / 201.4 ps
   * - clk_core skew, SS / FF
     - 57.3 / 27.0 ps
     - 29.1 / 24.1 ps
   * - clk_div2 / clk_div4 insertion, SS
     - 283.3 / 301.2 ps
     - 261.7 / 287.7 ps
   * - delay buffers, clk_core tree / pclk tree
     - 374 (release 1.0's structure on run 16's database) / not counted
     - 42 / 30
   * - setup, func SS / TT / FF
     - 11.29 / 204.60 / 275.30 ps
     - 16.35 / 205.13 / 267.54 ps
   * - setup, shift SS / TT / FF
     - 892.04 / 907.62 / 915.06 ps
     - 891.90 / 907.02 / 914.84 ps
   * - hold, func SS / TT / FF
     - 8.73 / 8.73 / 9.91 ps
     - 26.27 / 16.19 / 10.01 ps
   * - hold, shift SS / TT / FF
     - 8.73 / 8.73 / 9.91 ps
     - 16.79 / 14.58 / 10.01 ps
   * - power at TT, total / clock tree
     - 50.11 / 6.98 mW
     - 49.50 / 6.35 mW
   * - clock pin slew at TT
     - 44.3 ps
     - 40.0 ps
   * - cell area, cells placed
     - 14,267.5 um2, 108,091
     - 14,140.0 um2, 106,926
   * - SLVT share
     - 11.44%
     - 10.99%
   * - wire length, vias
     - 493,086 um, not recorded
     - 493,084 um, 1,041,204
   * - static IR drop
     - 2.45% (17.15 mV)
     - 2.45% (17.16 mV)
   * - DRC
     - 0, 37,054 stock markers
     - 0, 37,034 stock markers
   * - routed buffer stage
     - 3 delay cells, DRT-1231 in the first try
     - 11 delay cells and 3 cells resized, clean in the first try

Stage times
-----------

From ``build/flow/times.txt`` (s). Run 13, release 1.0's make release, ran on the earlier
machine, whose cores were faster (run 21's global route took 449 s and its detailed route
2,428 s there, against 839 and 5,754 s here for the same result)::

   run 23: synth 289, floorplan 20, grid 17, place 1,453, scan 71, cts 120, repair 218,
   hold sessions 540 (six), grt 839, route 5,754, swaps 428, misses 515, eco_buffer 104,
   eco_route 3,250 (one try), final 25, GDS 22, picture 8, timing views 606 (three
   corners), hand-off SDC sessions 851 (six), model check 275, overview 26
   run 13: synth 135, floorplan 10, grid 7, place 1,052, scan 50, cts 70, repair 136,
   hold_func 79, hold_shift 47, grt 1,037, route 2,926, swaps 244, misses 101,
   eco_buffer 62, eco_route 3,289 (two tries), final, GDS and picture 34, timing views
   313, hand-off SDC sessions 437, model check 135

The recorded sign-off ran from 18:58 to 19:40 UTC (41 minutes), ``make
views-signoff-compare`` to 19:46, and the release sign-off from 19:46 to 20:23 (37
minutes). From the clone to the GDS took 3 h 48 min (14:05 to 17:53).

What was not run or not checked
-------------------------------

* The sign-off's notes stand as it gives them: the SRAM macros are black boxes taken as
  their LEF pins in DRC and LVS, their timing views are typical only and their power is
  what their Liberty and the stated figures give; the kit has no LVS deck, so the GDS's
  metal and vias were traced to the cells' pins and no device was extracted; the DRC
  deck ran on 63 of the die's 312 windows; one set of RC rules serves the slow and the
  fast corner; the power activity comes from a run without cell delays; the kit has no
  antenna rules. 110 register changes of the RTL comparison are set aside by rule
  without proof (RAM idle pins, unused reads, order of words, scan mode).
* The GDS was not compared with run 22's or run 21's, whose builds are lost; only run
  21's committed figures up to detailed routing were compared.
* No stage was timed on the earlier machine's cores, so the stage times above do not
  compare run 13 and run 23 on equal terms.

Picture
-------

runs/r23-overview.png is ``flow/lib/overview.tcl`` on the final database: the clk_core
tree (yellow), the spine and the balanced tree on M6 along the centre line (green), the
clk_div2 gate beside the east taps, the clk_div4 tree in the loop band, the pclk tree at
the west edge, and the eight SRAM macros.
