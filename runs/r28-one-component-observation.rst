Run 28: the carrier observation from one component per polarization, at both grades
==================================================================================

Run 28 laid out the RTL of commits c4e2391 and bb63e66 (the slicer's carrier error from the
imaginary component of X and the real component of Y on the ring-selected diagonal symbols,
the offset tracker's step doubled, the timing hold gated by the strobe margin, and the
slicer's own SLICER_SCALE registers) with the unchanged flow, constrained at 1,125 MHz from
synthesis on, and signed the final database off at both grades. It ran in a clean clone
of the repository with build/ linked to a fresh folder and the specification's lock folder
beside the clone: ``make gds THREADS=14 ROUTE_THREADS=12`` at bb63e66 from 17:34 to 19:27
UTC, then, after a fast-forward of the clone to fee9850, ``make release THREADS=14
ROUTE_THREADS=12 SIGNOFF_JOBS=12`` from 19:34 to 20:38 (3 h 4 min from the start of synthesis). Between the two commits only
documents changed, so no flow stage ran again. No file of the clone was changed during the
make but runs/signoff.csv, which the recorded sign-off writes.

A first layout of c4e2391 was stopped after its repair stage. Repair at 1,125 MHz ended at
-29.9 ps with 21 failing endpoints, where run 27 ended at +10.0 ps with none. The worst
path ran from control.registers.slicer_scale[3] through 137 ps of buffering, the ring
compare, the 3A adder and a ripple subtract to slicer.lanes[0].error_x[9] (-28.3 ps). In
bb63e66 the slicer registers the scale and the levels A, -A, 3A and -3A itself and forms
the error for A and for 3A side by side, so the ring compare only selects. The repair stage
of run 28 then ended at +9.98 ps with one endpoint in the derotator, as in run 27.

Sign-off
--------

Both recorded sign-offs gave SIGNOFF PASS (28 checks each; frozen, antenna, rebuilt,
levels, faults and record not applicable), and both release sign-offs, run after them
with ``--release``, gave SIGNOFF PASS as well (29 checks each, the record compared). The
recorded sign-offs ran from 19:35 to 19:57 beside the project's checks and views, and the
release sign-offs from 20:16 to 20:38. From the recorded reports::

    setup/func/SS  0.067415 ns (1,062.5 MHz), 0.015128 ns (1,125 MHz),
                   interpolator.accumulator.correction_applied[14] to tau[26]
    hold/func/FF   0.009551 ns, kalman_filter.captured_carrier_r[5] to
                   control.registers.carrier_r[5]   (shift/FF the same)
    power_mw 50.952 (1,062.5 MHz, goal at most 52), 53.132 (1,125 MHz)
    ir_drop_pct 2.445 (1,062.5 MHz), 2.558 (1,125 MHz)
    slew/func/TT 37.26 ps (at most 60)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27, 1,062.5 MHz
     - Run 28, 1,062.5 MHz
     - Run 28, 1,125 MHz
   * - setup at SS, func
     - +67.72 ps
     - +67.42 ps
     - +15.13 ps
   * - hold at FF, func and shift
     - +9.96 ps
     - +9.55 ps
     - +9.55 ps
   * - power at the workload, TT
     - 50.38 mW (clock tree 6.74)
     - 50.95 mW (clock tree 6.89)
     - 53.13 mW (clock tree 7.28)
   * - IR drop
     - 2.45%
     - 2.44%
     - 2.56%
   * - cells at synthesis, placed
     - 107,584, 110,442
     - 108,952, 112,209
     - the same database
   * - clk_core insertion, skew at SS
     - 288.0 ps, 38.0 ps
     - 292.2 ps, 51.1 ps
     - the same database
   * - line / branch coverage, mutants
     - 97.7% / 96.1%, 30 of 30
     - 97.9% / 96.7%, 30 of 30
     - 97.9% / 96.7%, 30 of 30

Clock report (``scripts/clock_report.tcl``, extracted routes): clk_core insertion 292.2 ps
at SS and 207.8 ps at FF, skew 51.1 and 37.3 ps; clk_div2 269.7 ps, clk_div4 293.1 ps;
clk_core to clk_div4 pairs 20.7 ps at SS. Both clk_core figures at SS miss the targets
that release 1.2 set for itself (290 and 50 ps) and meet the specification's (350 and
80 ps). The latest sink, derotator.lanes[1].y.imaginary_sine[5], hangs below the part of
a clock gate's band-7 copy that the clock stage split off and placed at y = 63.2 um,
26.7 um north of its tap. In run 27 that gate's single band-7 copy stood 2.2 um north and
9.3 um east of the tap. On the latest path the tap stage (buffer and wire) takes 38.3 ps
and the gate stage 40.9 ps, and the earliest sink's path has no gate, so the skew is
13.1 ps above run 27's. SLVT share 11.90% of 112,209 cells
(``scripts/vt_share.tcl``). Scan shift through 16 chains and 559 shift cycles and the
reset X check pass. Three pins of the final database are at risk of DRT-1231 in a later
routed ECO (``scripts/split_pins.py``), each with another connection to its net.

Flow
----

Synthesis gave 13,619.7 um2 at the floorplan (run 27: 13,428.0 um2). At global route
clk_core setup was -0.78 ps (TNS -0.8 ps), clk_div4 +6.90 ps and hold +26.05 ps, with no
overflow. The detailed route at 12 threads went 24,213, 2,770, 1,496, 61, 8, 7, 7 and 0
violations in 1,743 s (514,762 um, 1,085,547 vias, 31.9 GB). After the route, setup at
SS was +12.34 ps; the swap sessions took 143 cells (func) and 10 (shift) to a slower
flavor, and the buffer stage changed 30 cells, 28 of them new hold delay cells, and
routed 56 nets again, for 15 func misses under 10 ps at FF and 15, 13 and 4 shift misses
at FF, SS and TT. Its first detailed route stopped after 952 s with DRT-1231 on
kalman_filter.captured_carrier_p1[5]/SI; the retry removed the wires of that pin's net
(_046818_) and ended with 0 violations in 1,017 s.

Stage times (s, build/flow/times.txt)::

    synth 167, floorplan 10, grid 7, place 1,273, scan 54, cts 85, repair 261,
    hold sessions 291 (six), grt 325, route 1,743, swaps 218, misses 270 (six),
    eco_buffer 55, eco_route 1,968 (two tries), final 16, GDS 14, picture 5

CI
--

``.ci/run`` on a clean clone of 6e85d40 with HOME set to an empty folder passed in 1,605 s
(26 min 45 s) while run 28's global and detailed route ran beside it: placement 1,076 s,
synthesis 145 s, the three constraint checks 217 s.

What was not run or not checked
-------------------------------

* Hold at FF is 9.55 ps, under the 10 ps that the hold repair aims at (sign-off's limit
  is 0). The buffer stage's own extraction put the path at 10 ps or more.
* clk_core insertion (292.2 ps) and skew (51.1 ps) at SS miss release 1.2's own targets of
  290 and 50 ps. The clock stage was not changed in this run.
* Thread counts equal run 27's (14 for the flow, 12 for the detailed routes).
* The sign-off's notes stand as in run 27 (SRAM macros as black boxes, typical-only macro
  timing, traced LVS, DRC on part of the die's windows, one RC rule set for both corners,
  power activity without cell delays, no antenna rules).

Picture
-------

runs/r28-overview.png is ``flow/lib/overview.tcl`` on the final database, as in run 27.
