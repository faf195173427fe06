Run 27: release 1.3, the repaired carrier and timing acquisition at both grades
===============================================================================

Run 27 laid out the RTL of the carrier and timing acquisition repair (commits 9b93704 and
7e96d16: the slicer's carrier observation from the diagonal symbols, the timing covariance
held at its start value for 64 blocks, new reset values of TIMING_P0 and CARRIER_R) with
the flow of commit 40b456a, constrained at 1,125 MHz from synthesis on, and signed the
final database off at both grades. It ran in the working checkout with build/ linked to a
fresh folder: ``make gds THREADS=14 ROUTE_THREADS=12`` from 11:04 to 13:16 UTC on the tree
of 7e96d16, then ``make release THREADS=14 ROUTE_THREADS=12 SIGNOFF_JOBS=12`` at commit
48db356 from 13:16 to 14:24 (3 h 20 min from the start of synthesis). Between the two
commits only the testbench, its vectors, the model's test list and documents changed, so
no flow stage ran again: the stage input hashes matched and the make went straight to the
checks. The lock folder of the specification stood beside the checkout. No file of the
checkout was changed during the make but runs/signoff.csv, which the recorded sign-off
writes.

Sign-off
--------

Both recorded sign-offs gave SIGNOFF PASS (28 checks each; frozen, antenna, rebuilt,
levels, faults and record not applicable), and both release sign-offs, run after them
with ``--release``, gave SIGNOFF PASS as well (29 checks each, the record compared). The
recorded sign-offs ran from 13:16 to 13:39 beside the project's checks and views, which
ended at 13:57, and the release sign-offs from 13:58 to 14:24. From the recorded reports
(the hold line shortened)::

    setup/func/SS  0.015431 ns, interpolator.accumulator.tau[11] to tau[4]   (1,125 MHz)
    setup/func/SS  0.067718 ns, the same path                                (1,062.5 MHz)
    hold/func/FF   0.009963 ns, kalman_filter.phase_correction[14] to
                   derotator.carrier.step_none[7]/SI
    power_mw 52.534 (1,125 MHz), 50.379 (1,062.5 MHz, goal at most 52)
    ir_drop_pct 2.561 (1,125 MHz), 2.447 (1,062.5 MHz)
    slew/func/TT 39.09 ps (at most 60)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 23), 1,062.5 MHz
     - Run 27, 1,062.5 MHz
     - Run 27, 1,125 MHz
   * - setup at SS, func
     - +16.35 ps
     - +67.72 ps
     - +15.43 ps
   * - hold at FF, func and shift
     - +10.0 ps
     - +9.96 ps
     - +9.96 ps
   * - power at the workload, TT
     - 49.50 mW (clock tree 6.35)
     - 50.38 mW (clock tree 6.74)
     - 52.53 mW (clock tree 7.12)
   * - IR drop
     - 2.45%
     - 2.45%
     - 2.56%
   * - cells at synthesis, placed
     - 105,566, 106,926
     - 107,584, 110,442
     - the same database
   * - bench acquisition in reset_defaults
     - 1,282 cycles
     - 192 cycles
     - 192 cycles

Clock report (``scripts/clock_report.tcl``, extracted routes): clk_core insertion 288.0 ps
at SS and 201.4 ps at FF, skew 38.0 and 26.4 ps; clk_div2 260.6 ps, clk_div4 287.1 ps;
clk_core to clk_div4 pairs 26.2 ps at SS. SLVT share 12.08% of 110,442 cells
(``scripts/vt_share.tcl``). Scan shift through 16 chains and 542 shift cycles and the
reset X check pass. Five pins of the final database are at risk of DRT-1231 in a later
routed ECO (``scripts/split_pins.py``), each with another connection to its net.

Flow
----

Synthesis gave 13,428.0 um2 at the floorplan (run 26: 13,282.7 um2), the slicer's ring
classes and the hold counter included. At global route clk_core setup was -0.73 ps (TNS
-1.4 ps), clk_div4 +3.85 ps and hold +21.59 ps, with no overflow. The detailed route at 12
threads went 23,713, 2,858, 1,726, 37, 5, 4, 3 and 0 violations in 2,097 s (514,966 um,
1,079,139 vias, 32.2 GB). After the route, setup at SS was +11.95 ps; the swap sessions
took 97 cells (func) and 38 (shift) to a slower flavor, and the buffer stage changed 19
cells, 16 of them new hold delay cells, and routed 43 nets again, for 13 func and 15 shift
misses under 10 ps at FF. Its first detailed route stopped after 1,067 s with DRT-1231 on
control.slave.apb_pready/SE; the retry removed that pin's net wires and ended with 0
violations in 1,008 s.

Stage times (s, build/flow/times.txt)::

    synth 187, floorplan 10, grid 8, place 1,216, scan 58, cts 88, repair 316,
    hold sessions 345 (six), grt 405, route 2,097, swaps 259, misses 327 (six),
    eco_buffer 70, eco_route 2,075 (two tries), final 15, GDS 14, picture 5

CI
--

``.ci/run`` on a clean clone of 48db356 with HOME set to an empty path passed in 1,836 s
(30 min 36 s) while run 27's detailed route ran beside it: placement 1,253 s, synthesis
157 s, the three constraint checks 249 s.

What was not run or not checked
-------------------------------

* The make ran in the working checkout, not a clean clone, with the flow stages from the
  tree of 7e96d16 and the checks at 48db356 (stage inputs identical).
* Thread counts differ from runs 23 and 24 (14 for the flow, 12 for the detailed routes),
  so the routes are not compared with earlier runs'.
* The sign-off's notes stand as in run 23 (SRAM macros as black boxes, typical-only macro
  timing, traced LVS, DRC on part of the die's windows, one RC rule set for both corners,
  power activity without cell delays, no antenna rules).
* Hold at FF is 9.96 ps, under the 10 ps that the hold repair aims at.

Picture
-------

runs/r27-overview.png is ``flow/lib/overview.tcl`` on the final database, as in run 23.
