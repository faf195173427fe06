Run 13: release 1.0, one make release
=====================================

Commit a877020 was cloned into an empty folder and built with one command, ``make
release THREADS=8 SIGNOFF_JOBS=12``, which ran from RTL to GDS, through the project's
own checks and their bad inputs, the hand-off views and their checks, the recorded
sign-off, ``make views-signoff-compare`` and the release sign-off. The specification's
locked limits were placed beside the clone before the start, so both sign-offs ran the
lock check. HOME was the machine's own (run 12 used an empty one). No file of the
clone was changed during the run. The make ended with exit status 0 after 15,514 s
(4 h 18 min 34 s), with a peak of 31.2 GB in the buffer stage's detailed route.

Commit a877020 differs from 4daa861, the commit that run 12 named as release 1.0, only in
run records, the README and the integration notes, and no stage reads them.

Same result as run 12
---------------------

Every file that the flow writes was compared with run 12's build of 6046fae:

* byte for byte equal: the synthesis netlist, the floorplan, grid, placement and clock
  tree databases, the swap and miss lists of the routed repair, the final database,
  its netlist and DEF, the clock reports at SS and FF, the abstract, the three timing
  models, the six hand-off SDCs, the model check's table and both layout pictures;
* the global-route database differs in its bytes, but its log differs only in run times
  and its slack file is equal;
* the parasitics of the views (SS, TT and FF) differ only in their date line;
* the GDS differs only in the date fields of its library and structure headers (1,424
  bytes in 178 records; both files are 153,498,168 bytes).

The buffer stage put in the same three delay cells. Its first detailed route stopped
after 27 minutes with DRT-1231 on the same scan enable pin as in run 12
(``derotator.carrier.phase[11]$_SDFF_PN0_/SE``), and the second try, with that net's
wires removed, ended with 0 violations. At eight threads the route and its ECO
therefore repeat exactly, DRT-1231 included.

Stage times (s, from ``build/flow/times.txt``)::

   synth 135, floorplan 10, grid 7, place 1,052, scan 50, cts 70, repair 136,
   hold_func 79, hold_shift 47, grt 1,037, route 2,926, swaps 244, misses 101,
   eco_buffer 62, eco_route 3,289 (try 1 1,619, try 2 1,670), final, GDS and
   picture 34, timing views 313, hand-off SDC sessions 437, model check 135

The recorded sign-off ran from 02:09 to 02:42 UTC (33 minutes) and the release sign-off
from 02:46 to 03:20 (34 minutes).

Sign-off
--------

The recorded sign-off::

   setup/func/SS      0.01129 ns     hold/func/SS    0.008734 ns
   setup/func/TT      0.204596 ns    hold/func/TT    0.00873 ns
   setup/func/FF      0.275304 ns    hold/func/FF    0.009908 ns
   setup/shift/SS     0.892042 ns    hold/shift/SS   0.008734 ns
   setup/shift/TT     0.907619 ns    hold/shift/TT   0.00873 ns
   setup/shift/FF     0.91506 ns     hold/shift/FF   0.009908 ns
   die_area_um2 29606.5, cells 108091 placed, cell area 14267.5 um2
   drop 2.45 % (17.15 mV), clock slew 44.273 ps, port skew 30.4 ps
   power 50.108 mW, mutants 100 %, lines 97.75 %, branches 96.48 %
   DRC 0, 37054 markers of stock classes
   SIGNOFF PASS menkent_tcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It rewrote runs/signoff.csv in the clone with the same content as the committed file
(``git status`` in the clone was clean after the run). ``make views-signoff-compare``
then held the six hand-off sessions to the report's figures, each within 1 ps::

   check_handoff_timing: PASS (func SS): setup 11.290 ps, hold 8.734 ps, each within 1 ps of the reference
   check_handoff_timing: PASS (func TT): setup 204.596 ps, hold 8.730 ps, each within 1 ps of the reference
   check_handoff_timing: PASS (func FF): setup 275.304 ps, hold 9.908 ps, each within 1 ps of the reference
   check_handoff_timing: PASS (shift SS): setup 892.042 ps, hold 8.734 ps, each within 1 ps of the reference
   check_handoff_timing: PASS (shift TT): setup 907.619 ps, hold 8.730 ps, each within 1 ps of the reference
   check_handoff_timing: PASS (shift FF): setup 915.060 ps, hold 9.908 ps, each within 1 ps of the reference

The release sign-off (``--release``, which fails on any open item and compares the
figures with the record)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS menkent_tcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both sign-offs note, as in run 12, that the SRAMs are black boxes in DRC and LVS with
typical-only timing views, that ASAP7 has no LVS deck, that the DRC deck ran on 63 of the
die's 312 windows and left 37,054 markers of 16 stock rule classes unjudged, and that
the RTL comparison rests 1,847 of its 22,637 compare points on 20,000 random cycles.

Own checks
----------

The same make ran the project's own checks and their bad inputs::

   PASS: 7193 floorplan checks on build/flow/place.odb (utilization 52.0%, die 5.00:1, 8 macros)
   check_scan: PASS
   scan_shift_sim: PASS, 16 chains, 541 shift cycles
   reset_xcheck: PASS, control outputs known for 64 cycles after the resets
   vt_share: PASS, SLVT 11.44% of 108091 cells, limit 25.00%
   model_compare: PASS, 2076 figures at SS FF within their windows
   caught scan_shift_sim: FAIL, 30 errors
   caught reset_xcheck: FAIL, 128 unknown control outputs
   caught vt_share: FAIL, SLVT 99.72% of 108091 cells, limit 25.00%
   caught clock_report: FAIL (SS): clk_core insertion 476.0 ps, clk_core skew 211.4 ps
   caught clock_report: FAIL (FF): clk_core skew 112.8 ps
   caught check_handoff_timing: FAIL (func SS): setup -274.640 ps against 11.290 ps
   caught model_compare: FAIL, 2 outside their window, SS symbol_data[77] late 393.3 model, 403.9 flat, difference -10.6 outside -3 to +3

The scan check rejected the broken chains (``check_scan: FAIL, chain 0 ends on
clocks.core_reset_synchronizer.stage[0]$_DFF_P_, not the last stage of its
synchronizer``, and chain 1 mixes the clk_core and pclk trees), and the floorplan check
the turned bank (``FAIL: 53 of 7193 floorplan checks``) and the grown die (``the die is
384.75 x 77.22 um, not the frozen 384.75 x 76.95 um``).

Trial: the buffer stage with a raised hold target
-------------------------------------------------

After the release run, a copy of its build ran the buffer stage again with the target
raised from 10 to 10.5 ps, from the release clone::

   ECO_HOLD_MARGIN=10.5 make -o <copy>/flow/eco_swaps.odb BUILD=<copy> THREADS=8 ROUTE_THREADS=8 eco

The swaps are those of run 13, so only the miss lists, the buffer stage and its detailed
route ran again. After the swaps 49 functional and 57 shift endpoints stood under 10.5 ps
at FF, and the stage put in 57 delay cells (54 HB1, 2 HB3, 1 HB4), which lowered setup
at SS on their pins by 14 to 52 ps, to 191.3 ps or more. Its first detailed route stopped
after 28 minutes (1,708 s, 31.2 GB) with DRT-1231 on the same scan enable pin as the
release run's first try, ``derotator.carrier.phase[11]$_SDFF_PN0_/SE``. Three cells in
run 12 and run 13 and 57 here all stop on that pin, which no change touches, so the stop
comes from the routed database and not from the patch. The second try, with that net's
wires removed, ended with 0 violations after 35 minutes (the stage took 3,819 s, 31.4
GB).

The same measuring session (below) on the trial's database gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (10 ps target, 3 cells)
     - Trial (10.5 ps target, 57 cells)
   * - hold at FF, func and shift
     - 9.908 ps
     - 10.094 ps
   * - endpoints under 10 / 10.5 ps at FF, each mode
     - 2 / 48
     - 0 / 6
   * - hold at SS, func and shift
     - 8.734 ps
     - 8.738 ps
   * - setup at SS, func / shift
     - 11.290 / 892.042 ps
     - 11.280 / 892.042 ps
   * - wire, vias (detailed route's totals)
     - 493,085 um, 1,047,184
     - 493,134 um, 1,047,408

The 57 cells lift the worst FF hold by only 0.19 ps: six endpoints are still under 10.5
ps after the second try (which ones, and why, was not read), and the cells leave the binding
hold at SS (and TT) where it was, since the stage targets FF. They cost 49 um of wire,
224 vias and 0.01 ps of setup. A higher hold margin at SS would need the target set at
that corner, not a higher target at FF. The trial was not carried to GDS or sign-off.

A measuring session (OpenROAD, a fresh extraction of the database after the buffer
stage, the flow's ECO constraints) on run 13's own database gave the sign-off's figures
exactly:
hold 9.908 ps at FF in both modes, 8.734 ps at SS, setup 11.290 ps at SS; 2 endpoints
under 10 ps at FF in each mode and 48 under 10.5 ps. The measuring script is scratch and
not part of the project.

Not run or open
---------------

* DRC draws with other seeds were not repeated on this GDS. The draws of run 12 (seeds
  2 to 4) were made on a GDS whose content is the same.
* The items under Open in the README stay open in this release.
