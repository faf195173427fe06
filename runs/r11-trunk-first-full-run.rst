Run 11: first full run with the clock trunk
===========================================

``make release THREADS=8 SIGNOFF_JOBS=12`` ran from a clean clone of 6f19646 with an empty
HOME. It was the first run of the trunk, the frozen outline, the hold target of 10 ps and
the new hand-off checks past global routing. It did not reach the sign-off.

The stages to GDS ran clean. Global routing gave the figures of run 10's second structure
exactly (clk_core setup -0.54 ps, TNS -1.1 ps, hold 9.40 ps, no overflow), and each trunk
net kept its guides on M6 and M7. Detailed routing took 53 minutes and 31.0 GB and ended
with no violation and no antenna violation.

The routed flavor swaps (182 in func, 124 in shift) left three scan hops under the 10 ps
hold target at FF, and one of them under zero::

   route_eco: shift, interpolator.accumulator.advance_active[75]$_DFF_P_/SI at -1.62 ps, 11.02 ps with HB3xp67_ASAP7_75t_L
   route_eco: shift, kalman_filter.captured_timing_p0[19]$_DFF_P_/SI at 2.86 ps, 18.63 ps with HB4xp67_ASAP7_75t_L
   route_eco: shift, lane_steering.midpoint_lane_data[79]$_DFF_P_/SI at 8.45 ps, 21.40 ps with HB1xp67_ASAP7_75t_L
   route_eco: buffer stage not run (ECO_BUFFER=1 runs it), misses above are left to the sign-off

The buffer stage was still gated off, so the miss reached the final database. The
hand-off check of shift mode at FF later read the same -1.618 ps. The next commit runs the
buffer stage whenever a miss remains.

The run then stopped in the own checks' bad inputs. tests/cases/slow_clock_branch.tcl
still counted the repository root from its old folder and could not find the flow
library. With that fixed in the clone, the own checks and ``make views`` ran:

* scan shift through 16 chains and the reset X check passed, and each failed on its
  broken netlist
* the floorplan check passed at 52.0% and rejected the turned bank and the grown die
* the six hand-off sessions matched their references to 0.000 ps
* the timing model check passed with 2,076 figures at SS and FF and caught the moved arc
* the hand-off check's bad input (scan_in[7]'s hold budget 10 ps earlier) was not
  rejected, because that port's hold path had more than 18 ps of slack on this database

The bad input now moves sample_valid's setup budget to 935 ps, which fails on any
database. On this one it gave -274.304 ps of func setup at SS against 11.150 ps.

The clock report on the routed database with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - clk_core insertion / skew
     - 321.7 / 57.3
     - 208.7 / 26.9
   * - clk_div2 insertion / skew
     - 283.7 / 5.0
     - 198.8 / 5.6
   * - clk_div4 insertion / skew
     - 301.1 / 23.6
     - 213.9 / 26.8
   * - clk_core to clk_div2, clk_core to clk_div4 pairs
     - 18.7, 28.6
     - 13.7, 23.5

Beside this run's placement, ``.ci/run`` passed on another clean clone of 6f19646 started
with an empty HOME, in 23 min 44 s. Every tool was present, so it installed nothing.

Not run: the sign-off. It was started by hand on this database and stopped, to leave
memory for the detailed route of run 12.
