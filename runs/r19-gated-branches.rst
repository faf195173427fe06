Run 19: gated branches built by the clock stage, to sign-off
============================================================

Run 19 was ``make signoff THREADS=8 SIGNOFF_JOBS=12`` at commit 25a78c7, in a second
checkout whose build held copies of run 18's databases up to scan stitching, so it ran
from the clock stage on the same scan database as runs 16 to 18. It is the third attempt
at release 1.2's insertion target. Every stage ran to the sign-off, which gave SIGNOFF
FAIL on three causes, listed under Sign-off. The fixes are in the next commit and have
been run only to global routing.

Cause and change
----------------

On run 18's tree before padding, every gated register stood five cells below its tree
node (the gate tap, the gate, and the tree builder's root and two branch levels), and a
register on a register tap three (the tap, a first-level buffer and a leaf buffer). The
gated branches reached 330 to 364 ps at SS and the others 264 to 321 ps, so the
balancing padded most of the tree up to the gated branches. The clock stage now builds
the trees below the gates itself. The registers of each gate copy are cut into clusters
of at most 20 within 50 um, each with a BUFx16f leaf buffer, and the gate is copied until
no copy drives more than six leaves. A gate below a divider gate gets a copy per cluster
that drives its registers directly. Enable gates are ICGx5 and divider gates ICGx8DC.
The stage added 34 copies, and 48 gates drive 170 leaf buffers. Every gated register is
now three cells below its node.

Clock tree
----------

Clock report (``scripts/clock_report.tcl``), clk_core at SS unless marked. The clock
stage and global route use estimated wires, the final database extracted ones::

                               run 18          run 19
   clock stage, balanced       356.5           325.7 ps
   clock stage, FF             249.5           227.9 ps
   deepest unpadded branch     363.5 (div4)    328.2 ps (gated clk_core)
   global route                347.8           315.5 ps
   final, SS                   not routed      290.5 ps
   final, FF                   not routed      201.2 ps
   skew, final SS / FF         -               25.1 / 19.4 ps
   delay buffers, clk_core     260             222
   delay buffers, pclk         38              32

At the final database clk_div2 reads 279.4 ps (skew 5.2) and clk_div4 296.2 ps (skew
26.4) at SS, and exchanging pairs 5.8 ps (clk_div2) and 18.5 ps (clk_div4). The latest
clk_core register, ``control.registers.trig_write_data[8]``, splits into port 1.4, mux
22.6, spine 60.7, tree 96.2, gate tap 36.5, a balancing delay buffer 24.1, gate 24.9 and
leaf 24.2 ps. The earliest, ``derotator.lanes[1].y.real_sine[11]``, is at 265.4 ps. The
target of at most 290 ps is missed by 0.5 ps. Every branch now reaches its tree node
through three cells, and the tap inputs are reached at about 181 ps on the routed wires,
so what is left lies in the spine and the tree above the taps and in the padding that the
clock stage sets with wires estimated from placement.

Routing and repair
------------------

Global routing ended without overflow, with 653,801 um of wire, and setup at -1.22 ps
(TNS -4.9 ps), where run 18 stood at -8.42 ps. Detailed routing converged::

   iteration   0      1     2     3   4  5  6
   violations  23615  2590  1437  29  1  1  0

It took 2,912 s and 30.8 GB. On the routed wires, setup at SS was +17.68 ps and hold at
FF -3.21 ps (func) and -5.40 ps (shift). The swaps changed 97 cells in func mode and 22
in shift mode, and the miss sessions left one pin at FF in each mode, one at TT in each,
and one at SS in shift mode. The buffer stage put an HB4xp67 in front of
``control.registers.timing_q0[6]`` SI and an HB1xp67 in front of
``control.slave.abandoned`` D. Its detailed route ended clean in the first try (1,512 s,
31.0 GB), with no DRT-1231 stop. The final database has 493,418 um of wire and 1,043,474
vias. ``scripts/split_pins.py`` finds 8 pins in the DRT-1231 state (a wire end of the
pin's own net on a gcell line over the pin), all with another connection to their net.

Own checks
----------

Every own check passed and caught its bad input: the scan shift (16 chains, 541 cycles),
the reset simulation, the clock report at SS and FF, the SLVT share (11.17% of 107,134
cells), the clock layer check (spine rows 31.376 to 32.208 um, tree rows 36.496 to 37.008
um), the scan and floorplan checks, the six hand-off timing sessions (each within 1 ps of
its reference, func SS setup 17.575 ps) and the model check.

Sign-off
--------

::

   PASS  slack        36 of 36      setup func SS 17.575 ps, hold func FF 9.411 ps
   PASS  power        4 of 4        49.53 mW, clock 6.38 mW
   PASS  clocks       19 of 19      clock slew 40.3 ps at TT
   PASS  drc          3 of 3        0 violations, 37,079 stock markers
   PASS  equiv, rtl, crossings, structure, routing, goals (7 of 7) and 14 more
   FAIL  grid         connected/VDD, VSS: clknode_2, clknode_6 cut off
   FAIL  lvs          wells: 2 n-wells reach no tap; opens: VDD, VSS at clknode_2
   ERROR ir           VDD, VSS not in one piece
   FAIL  electrical   slew: clocks.div4_gate.gate/SE 324.4 ps at SS, 320 allowed
   SIGNOFF FAIL menkent_tcr: 24 passed; failed: grid, ir, lvs, electrical

The clock stage had moved the nodes clknode_2 and clknode_6 off the trig tables onto the
gap that the tables' halo cuts in their row (295.056 and 343.656 um, where the rows start
at 296.676 and 345.276 um). A cell there has no rail and no tap. It happened in run 18 as
well. The node is now placed only on a site of a row segment, and on the clock stage of
the next commit all 108,562 cells lie on row segments, where run 19's final database has
two cells off them.

Three scan enable pins of clock gate copies exceed the kit's 320 ps slew, at 321.1 to
324.4 ps. Their nets, a BUFx24 with 65 loads (18 of them ICGx8DC copies) and one with 81
loads, read 251 ps with placement estimates and 286 to 319 ps with global route
estimates, so no repair saw them. Global routing now repairs slew with a 20% margin.

The recorded sign-off wrote runs/signoff.csv, which is restored to release 1.0's record,
since the run failed.

Against run 12
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (release 1.0)
     - Run 19
   * - clk_core insertion, SS / FF
     - 321.8 / 209.0 ps
     - 290.5 / 201.2 ps
   * - clk_core skew, SS / FF
     - 57.3 / 27.0 ps
     - 25.1 / 19.4 ps
   * - delay buffers, clk_core tree
     - 374 (release 1.0's structure on run 16's database)
     - 222
   * - setup, func SS / TT / FF
     - 11.29 / 204.60 / 275.30 ps
     - 17.58 / 210.24 / 266.09 ps
   * - hold, func SS / TT / FF
     - 8.73 / 8.73 / 9.91 ps
     - 25.94 / 16.98 / 9.41 ps
   * - power at TT, total / clock tree
     - 50.11 / 6.98 mW
     - 49.53 / 6.38 mW
   * - cell area, cells placed
     - 14,267.5 um2, 108,091
     - 14,153.3 um2, 107,134
   * - wire length
     - 493,086 um
     - 493,418 um
   * - route / buffer stage route
     - 2,926 / 3,289 s (two tries)
     - 2,912 / 1,512 s

Not run: the sign-off of a database with both fixes, the release sign-off, and the clean
``make release``. The IR drop was not computed, because the grid was not in one piece.
The picture runs/r19-overview.png is ``flow/lib/overview.tcl`` on run 19's final
database, with the spine and tree's legend drawn in their highlight colour.
