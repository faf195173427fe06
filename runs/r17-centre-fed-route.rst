Run 17: first detailed route of the centre-fed tree
===================================================

Run 17 was ``make signoff THREADS=8 SIGNOFF_JOBS=12`` in the working build of commit
1321f3a, on run 16's global route of the centre-fed tree (no overflow). Its detailed
route did not converge, and the run was stopped in the 31st of 64 iterations, so nothing
after detailed routing ran: no routed hold repair, fill, GDS, own checks, hand-off views
or sign-off.

::

   iteration   0     1     2     3    4    5    6 to 31
   violations  24541 2610  1553  73   36   36   24 to 27

The last reports before the stop list 24 violations, shorts on M1 (2), M2 (4), M3 (12) and
M4 (5) and one M4 spacing error. The router writes its violation report only at the end,
so a second route of the same global route was run with six iterations and the report
(``route_probe``, a script outside the repository, at 14 threads) to find where they lie.

The probe stopped with the same 24 violations after the same counts as the full route
(24541, 2610, 1553, ... 24), and its report names one cause for all of them. Each is
a short or spacing error between a trig table and the via stack of a tree net at a node
buffer's pin::

   Short  inst:derotator.tables[1].lookup.macro net:clknode_net_0  (289.836, 36.763) on M3
   Short  inst:derotator.tables[1].lookup.macro net:clknode_net_2  (290.304, 36.756) on M3
   Short  inst:derotator.tables[3].lookup.macro net:clknode_net_6  (338.940, 36.936) on M3
   Metal Spacing  net:clknode_net_2 net:VDD  (338.425, 36.912) on M4

The quarter-point node clknode_2 and the eighth-point node clknode_6 stood on the trig
tables. Two tables stand back to back at each of those points, and the clock stage moved
a node off one table onto the other, then back, since it cleared each table alone. A
fixed buffer is not legalised, so the node stayed on the macro, whose M1 to M4 blockages
its pins and via stacks then cut. The clock stage now merges abutting macros on the
buffer's row and moves the buffer to the nearer end of the pair. A clock stage with that
fix, on the same scan database, leaves no distribution buffer on a macro (clknode_2 at
295.06 um and clknode_6 at 343.66 um, both on the tree's row at 36.72 um), where the
database of runs 16 and 17 had two, and balances clk_core to 358.5 ps with the wires
estimated from placement. The fix has not been routed.

The probe's routed wires also served the clock layer check. It passed on them (both
spine nets with their M6 runs in rows 31.376 and 32.208 um, the tree nets in rows 36.496
to 37.008 um, M7 only in the 4.3 um step of clkspine_net_1) and failed on the copy that
``tests/cases/lower_spine.tcl`` made::

   check_clock_layers: PASS, 2 spine and 7 tree nets in .../route_probe/route.odb
   check_clock_layers: FAIL, 2 findings in .../route_probe/lowered_spine.odb
     clkspine_net_0 runs 20.0 um on M4

Not run: everything after detailed routing, and a route of the fixed clock stage. The
clock report has not read routed wires of the centre-fed tree.
