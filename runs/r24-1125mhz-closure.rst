Runs 24 to 26: closure at 1,125 MHz by class
============================================

Three flow runs in working builds judged the fixes that the trial on run 23's database
(r23-1125mhz-trial) called for, with the flow constrained at the 1,125 MHz grade from
synthesis on. They ran side by side on this machine, so their stage times are longer
than a run alone would take.

.. list-table::
   :header-rows: 1

   * - Run
     - Changes against release 1.2's flow
     - Stage reached
   * - 24
     - the 1,125 MHz constraints in every stage, advance_active held by an enable at its D
       pins, larger launching scan flops open to timing repair
     - final database and GDS (``make grt``, then ``make gds`` at eight threads)
   * - 25
     - run 24 and the Kalman update's saturation decided before its normalizing shift
     - global route (``make grt`` at six threads)
   * - 26
     - run 25 with the 94 advance_active registers under their RTL names, commit 40b456a
     - global route (``make grt`` at six threads)

In runs 24 and 25, synthesis merged advance_active's enable back into its flops after
the registers had been renamed, so those 94 flops came out as anonymous cells. Run 26's
synthesis keeps every one of the 7,238 flop names of run 23. The names do not change
timing, but the sign-off matches registers by name, so runs 24 and 25 cannot be signed
off; they serve to judge timing.

Global route
------------

Slack from the global route stage's own report (ps, SS, estimated from the guides),
cell area without taps and fill, and the SLVT share (``scripts/vt_share.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23 at 941.176 ps
     - Run 24
     - Run 25
     - Run 26
   * - clk_core setup
     - -0.84
     - -0.46
     - -0.42
     - -0.09
   * - clk_div4 setup
     - +22.77
     - +4.72
     - +0.05
     - +4.17
   * - hold, worst group
     - +19.06
     - +26.29
     - +24.41
     - +25.31
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - cells, area
     - 106,915, 14,139.3 um2
     - 109,208, 14,353.7 um2
     - 109,640, 14,386.4 um2
     - 109,299, 14,345.5 um2
   * - SLVT share
     - 10.99%
     - 12.05%
     - 12.76%
     - 12.48%
   * - synthesized cells at the floorplan
     - 13,213.7 um2
     - 13,250.1 um2
     - 13,303.3 um2
     - 13,282.7 um2

All three are at the same point as run 23 was at its own grade, 52.3 ps shorter in
period. Timing repair stops at its margin, so slack at global route does not separate the
Kalman change from sizing: run 25 reached the same slack with 432 more cells and a higher
SLVT share than run 24. ABC's delay estimate for the Kalman filter fell from 2,587 to
2,486 ps with the change, and the worst Kalman path at global route (``grade_trial.py``
on the guides' estimate) held 3,371 ps of logic in run 25 against 3,383 ps in run 24 and
3,497 ps routed in the trial.

The worst path of each class at global route, from ``scripts/grade_trial.tcl`` with the
guides' estimate (TRIAL_SPEF=guides), run 24 against run 25 (ps)::

   class of the plan                    run 24  run 25
   phase accumulator loop                  0.9     3.9
   carrier phase loop                    329.9   332.9
   clk_div4 to clk_core (Kalman out)     477.8   521.5
   coefficient addresses                   4.4    18.7
   table addresses                        27.7    37.7
   sample bus (port)                     177.5   160.0
   symbol bus (port)                     794.1   790.7
   clk_core to clk_div4                  133.4   102.1
   Kalman update, clk_div4                 7.2    -5.2

The script's estimate differs from the stage's own by a few ps (run 25's Kalman class
reads -5.2 ps here and +0.05 ps in the stage's report). advance_active has no class in
these two runs, since its flops have no names there.

Run 24 routed
-------------

Detailed routing took 5,527 s and ended with 0 violations (23,755 after the first pass).
Before the routed buffer stage, the sign-off's timing checks on the routed database
(``signoff run ... --only timing`` of both configurations, with ``[files]`` pointing at
route.odb in a copy outside the repository) read::

   mode and corner   setup 1,062.5 MHz   setup 1,125 MHz   hold
   func SS               +63.42              +11.13          +11.39
   func TT              +230.36             +178.07           +7.68
   func FF              +285.86             +233.57           +2.49
   shift SS             +892.01             +892.01           -6.00 (7 endpoints)
   shift TT             +906.97             +906.97           +2.39
   shift FF             +914.92             +914.92           +2.49

Setup at SS meets the 1,125 MHz limit by 11.13 ps and the specification's goal of
11.29 ps by 63.42 ps. The trial had -89.0 ps on release 1.2's database at 1,125 MHz.
The hold misses are the routed buffer stage's work. It swapped 108 cells to a slower
flavor in func mode and 14 in shift mode, left 10 misses under the 10 ps margin at FF in
func mode and 11 at SS and 6 at TT in shift mode, and inserted delay cells for them. With
22 cells new or changed and 47 nets to route again, the stage's whole-block detailed
route took 2,835 s and ended clean in its first try. Fill, the final database and the
GDS (177 cells, 0 errors) followed.

Final database
--------------

``signoff run`` of both configurations with ``--only timing,power,ir`` on run 24's final
database, and ``scripts/clock_report.tcl`` at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,062.5 MHz
     - 1,125 MHz
     - Release 1.3 target
   * - setup, func SS
     - +67.30 ps
     - +15.01 ps
     - at least 11.29 ps and 0
   * - setup, func TT / FF
     - +218.54 / +276.90 ps
     - +166.25 / +224.61 ps
     -
   * - hold, func SS / TT / FF
     - +28.64 / +16.50 / +8.66 ps
     - the same
     - at least 10 ps
   * - hold, shift SS / TT / FF
     - +13.74 / +16.50 / +8.66 ps
     - the same
     - at least 10 ps
   * - power at the workload, TT
     - 49.84 mW (clock tree 6.35)
     - 51.97 mW (clock tree 6.71)
     - at most 52.0 mW at 1,062.5 MHz
   * - static IR drop
     - 2.44%
     - 2.56%
     - at most 3%
   * - clk_core insertion and skew, SS
     - 289.7 ps, 31.4 ps
     - the same
     - at most 290 ps and 50 ps

Every timing, power and IR check passed at both grades (10 checks each). Hold at FF is
8.66 ps in both modes, under the 10 ps that the hold repair aims at: the buffer stage's
own extraction had its misses at 10 ps or more, so the two extractions differ by about
1.3 ps there. The latest clk_core register at SS is 289.7 ps, 0.3 ps under release 1.2's
target (run 23: 286.1 ps). Cell area and SLVT share were read at global route only
(above). DRC, LVS, routing, equivalence and the other checks were not run on this
database.

.. image:: r24-overview.png

Stage times against the release budget
--------------------------------------

Run 24's stages, in seconds, beside run 23's (both at eight threads; run 24 shared the
machine with runs 25 and 26 and a CI run):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 23
     - Run 24
   * - synthesis
     - 289
     - 302
   * - placement
     - 1,453
     - 1,875
   * - scan, clock tree, repair
     - 409
     - 837
   * - hold, both modes
     - 539
     - 755
   * - global route
     - 839
     - 944
   * - detailed route
     - 5,754
     - 5,527
   * - routed repair stages before the buffer route
     - 1,050
     - 845
   * - routed buffer stage's detailed route
     - 3,250
     - 2,835
   * - final database and GDS
     - 47
     - 54

The flow to GDS took 3 h 48 min in run 23 and 3 h 35 min in run 24. With both grades'
sign-offs side by side and the project's checks and views beside the recorded ones, the
plan's budget is the flow (about 3 h 40 min), the two recorded sign-offs (about 50 min)
with the checks beside them, the comparison of the hand-off timing (about 5 min) and the
two release sign-offs (about 45 min): about 5 h 20 min. The routed buffer stage's
whole-block route is 47 to 54 min of it for a few dozen cells. That leaves about 40 min
of margin below six hours, which is not enough to count on; the budget is not yet
confirmed by a timed run of the release flow, and the route of only the changed nets is
not done (README, Open).

What failed or was not checked
------------------------------

* Runs 24 and 25 lost the names of the advance_active flops (above). Found in the
  trial script's class query on run 24's global route; fixed in run 26.
* The full sign-off was not run on any of the three runs. Run 24's final database had
  the timing, power and IR checks of both configurations only.
* Run 26 was not routed in this session.
