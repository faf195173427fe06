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

PROBE

Not run: everything after detailed routing. The clock report and the clock layer check
have not read routed wires of the centre-fed tree.
