Run 12: release 1.0
===================

Commit e2d2529 was cloned into an empty folder and built with ``make release THREADS=8
SIGNOFF_JOBS=12``, with HOME set to a new, empty folder. During its detailed route the
clone was fast-forwarded to 6046fae, which changes only the hand-off check's bad input
(``tests/cases/move_input_delay.py``) and the integration notes. No stage had read
either file by then, and the makefiles are the same in both commits. The make then
stopped at the sign-off, because the sign-off refuses ``--record`` together with
``--release``. Its two sign-off runs were started by hand on the same build, in the
order that the ``release`` target of 4daa861 now runs them: ``signoff run
signoff/menkent_tcr.toml -j 12 --record``, then ``make views-signoff-compare``, then
``signoff run ... -j 12 --release --out build/signoff/release``. Release 1.0 is
therefore commit 4daa861, and the runs it rests on are the build of 6046fae and those
two sign-offs. This record lands after it.

Every stage up to global routing gave the same figures as run 11, and the routed-repair
logs list the same swaps and the same three misses, so the route at eight threads gave
the same result.

Clock tree
----------

The trunk, four BUFx16f segments along the centre line on M6 and M7 with a gate tap in
each band, gives 321.8 ps of clk_core insertion at SS, 28.2 ps under the limit and 23.2
ps less than run 9. The latest and earliest clk_core registers break down as follows
(clock report with extracted parasitics, cell delay with the wire after it):

.. list-table::
   :header-rows: 1

   * - Segment from the clk_core port
     - Latest, SS (ps)
     - Earliest, SS (ps)
     - Latest, FF (ps)
     - Earliest, FF (ps)
   * - port wire
     - 1.5
     - 1.5
     - 0.8
     - 0.8
   * - clock mux (AO22x2)
     - 25.3
     - 25.3
     - 15.5
     - 15.5
   * - trunk and taps
     - 48.8
     - 162.8
     - 86.5
     - 34.2
   * - balancing delay buffers
     - 182.7
     - 20.8
     - 49.9
     - 80.3
   * - clock gate
     - 17.4
     - 17.3
     - none
     - none
   * - root and first level
     - 26.4
     - 19.3
     - 31.2
     - 17.6
   * - branch and leaf levels
     - 19.7
     - 17.7
     - 25.1
     - 33.6
   * - total
     - 321.8
     - 264.6
     - 209.0
     - 181.9

The latest register at SS (``interpolator.coefficient[54]``) sits behind the first trunk
segment, and the tree builder delays it by eleven BUFx2 cells to the far end of the
trunk. The insertion is therefore set by the far band (four trunk segments, a gate tap,
a clock gate and three levels), and the delay chains at the near end cost area and clock
power, not insertion.

Routed repair
-------------

The swaps changed 182 cells in func and 124 in shift. Three scan hops stayed under the
10 ps hold target at FF, and the buffer stage put one delay cell in front of each::

   route_eco: HB3xp67_ASAP7_75t_L before interpolator.accumulator.advance_active[75]$_DFF_P_/SI, setup at SS 319.5 ps, was 359.1
   route_eco: HB1xp67_ASAP7_75t_L before lane_steering.midpoint_lane_data[79]$_DFF_P_/SI, setup at SS 747.4 ps, was 767.4
   route_eco: HB4xp67_ASAP7_75t_L before kalman_filter.captured_timing_p0[19]$_DFF_P_/SI, setup at SS 191.3 ps, was 243.3
   route_eco: 3 cells new or changed, 6 nets routed again
   route_eco: try 1 stopped with DRT-1231 on derotator.carrier.phase\[11\]$_SDFF_PN0_/SE
   route_eco: wires of net9036 removed for derotator.carrier.phase\[11\]$_SDFF_PN0_/SE
   route_eco: 0 violations left, see build/flow/eco_route_drc.rpt
   route_eco: detailed route done in try 2, see build/flow/eco_route_2.log

The first detailed route stopped after 27 minutes with DRT-1231 on a scan enable pin
that no change touched, the same pin as in a trial with 57 delay cells on run 11's
database. The second, with that net's wires removed as well, ended clean after 29
minutes. Each took 31.4 GB, as much as the full route, because the router passes over
the whole block even where little changed. The stage cost 8 um of wire (493,077 to
493,085 um) and 72 vias, and lifted the worst hold at FF from -1.62 ps (shift, run 11
after the swaps) to the figures below. Timed again in ECO sessions after a fresh
extraction, the three pins met the target, but two other scan hops that had stood at
about 10.0 ps ended at 9.91 and 9.96 ps, because the second try rerouted a scan enable
net of 56 pins and 147 nets changed length. Both meet hold, and the target is the flow's
margin, not a limit.

Sign-off
--------

The recorded sign-off gave SIGNOFF PASS on every check that applies to the block::

   setup/func/SS      0.01129 ns     hold/func/SS    0.008734 ns
   setup/func/TT      0.204596 ns    hold/func/TT    0.00873 ns
   setup/func/FF      0.275304 ns    hold/func/FF    0.009908 ns
   setup/shift/SS     0.892042 ns    hold/shift/SS   0.008734 ns
   setup/shift/TT     0.907619 ns    hold/shift/TT   0.00873 ns
   setup/shift/FF     0.91506 ns     hold/shift/FF   0.009908 ns
   die_area_um2=29607 (goal 29,606 to 29,607)
   drop 2.45 % (17.15 mV), clock slew 44.273 ps, port skew 30.4 ps
   power_mw=50.108, mutants 100 %, lines 97.75 %, branches 96.48 %
   SIGNOFF PASS menkent_tcr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It wrote runs/signoff.csv anew. Its lock check was not applicable, because the clone's
folder had no locked limits beside it. They were linked in before the release run, whose
lock check passed, and ``signoff lock`` in the checkout passes as well. ``make
views-signoff-compare`` then ran the six hand-off sessions against the figures of the
sign-off's report, and each was within 1 ps (func SS 11.290 ps setup and 8.734 ps hold,
shift FF 915.060 ps and 9.908 ps). The own checks and their bad inputs, run by the same
make, all passed and all caught their faults:

::

   scan_shift_sim: PASS, 16 chains, 541 shift cycles
   reset_xcheck: PASS, control outputs known for 64 cycles after the resets
   vt_share: PASS, SLVT 11.44% of 108091 cells, limit 25.00%
   check_scan: PASS
   PASS: 7193 floorplan checks on build/flow/place.odb (utilization 52.0%, die 5.00:1, 8 macros)
   caught check_handoff_timing: FAIL (func SS): setup -274.640 ps against 11.290 ps
   model_compare: PASS, 2076 figures at SS FF within their windows
   caught model_compare: FAIL, 2 outside their window, SS symbol_data[77] late 393.3 model, 403.9 flat, difference -10.6 outside -3 to +3

The release sign-off (``--release``, which fails on any open item and compares the
figures with the record) then passed on the same build, with the lock check in force::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS menkent_tcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 37 minutes and 12.8 GB, and the recorded one 40 minutes. Both note, as in run 9,
that the SRAMs are black boxes in DRC and LVS with typical-only timing views, that ASAP7
has no LVS deck, that the DRC deck ran on 63 of the die's 312 windows and left 37,054
markers of 16 stock rule classes unjudged, and that the RTL comparison rests 1,847 of
its 22,637 compare points on 20,000 random cycles. Three more draws of the DRC deck on
the same GDS (``signoff run ... --only drc --seed N`` for N = 2, 3 and 4, 63 windows
each) passed as well, with 39,117, 38,273 and 37,373 markers of the stock classes. The
draws may overlap, so they give no count of the windows covered.

Before and after
----------------

Run 9 is the last sign-off before the trunk (commit 2375cad). The sign-off reports slack
per mode and corner, not per clock. Every figure of both runs is positive, so the total
negative slack is zero in every clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 12
   * - clk_core insertion, SS / FF
     - 345.0 / 255.2 ps
     - 321.8 / 209.0 ps
   * - clk_core skew, SS / FF
     - 45.8 / 49.3 ps
     - 57.3 / 27.0 ps
   * - clk_div2 insertion and skew, SS
     - 311.0, 6.5 ps
     - 283.3, 4.3 ps
   * - clk_div4 insertion and skew, SS
     - 335.2, 25.7 ps
     - 301.2, 23.6 ps
   * - exchanging pairs, clk_div2 and clk_div4, SS / FF
     - 19.8 and 25.0 / 7.7 and 41.0 ps
     - 18.2 and 28.7 / 13.2 and 23.5 ps
   * - setup, func SS / TT / FF
     - 14.19 / 190.18 / 250.64 ps
     - 11.29 / 204.60 / 275.30 ps
   * - setup, shift SS / TT / FF
     - 887.62 / 904.59 / 912.93 ps
     - 892.04 / 907.62 / 915.06 ps
   * - hold, func SS / TT / FF
     - 7.73 / 4.40 / 2.63 ps
     - 8.73 / 8.73 / 9.91 ps
   * - hold, shift SS / TT / FF
     - 6.73 / 4.40 / 2.51 ps
     - 8.73 / 8.73 / 9.91 ps
   * - TNS, every clock
     - 0
     - 0
   * - routed repair, swaps func / shift, delay cells
     - 28 / 2, none
     - 182 / 124, 3
   * - cells placed, cell area
     - 108,685, 14,320.7 um2
     - 108,091, 14,267.5 um2
   * - wire length
     - 496,063 um
     - 493,086 um
   * - DRC, markers of stock classes
     - 0, 37,149
     - 0, 37,054
   * - IR drop, VDD
     - 2.45%
     - 2.45%
   * - clock slew at TT
     - 34.2 ps
     - 44.3 ps
   * - power, workload at TT
     - 50.37 mW
     - 50.11 mW
   * - of it macros / clock / registers / other
     - 31.11 / 7.21 / 7.13 / 4.92 mW
     - 31.11 / 6.98 / 7.13 / 4.89 mW
   * - leakage, within the above
     - 1.36 mW
     - 1.36 mW

The setup slack at SS fell by 2.9 ps. The worst path still runs from a slicer_scale
register to a slicer error register (``control.registers.slicer_scale[2]`` to
``slicer.lanes[0].error_x[8]`` in the sign-off's setup report). Its launch clock leaves
the trunk after the second segment and a chain of seven delay buffers, and its capture
clock after the fourth segment, a gate tap and a clock gate, so the two clock paths
share only two trunk buffers and the 5% derate falls on more of them. Hold rose by 1.0
to 7.4 ps at every corner, from the 10 ps target of the routed repair.

Not run or open
---------------

* The routed buffer stage's detailed route takes about 30 minutes a try for any number
  of cells, and one try in two stopped with DRT-1231 here. It is bounded at three tries.
* The flow's own shift sessions read the kit's clock gate Liberty with its when
  condition, which the sign-off drops.
* The trial of the buffer stage with a raised hold target on run 11's database was
  stopped in its second try to leave memory for this run's route, so its slack and wire
  figures were not measured.
