Run 20: the fixed flow, routed
==============================

Run 20 was ``make eco THREADS=8`` at commit 23e8643 in the working build, on the global
route of the fixed clock stage and slew repair (no cell off a row, the scan enable pins of
the gate copies at 164 to 169 ps on the global route estimate, setup -0.40 ps, no
overflow). The session ended during the routed repair, so nothing after it ran.

Detailed routing converged::

   iteration   0      1     2     3   4  5
   violations  23709  2648  1507  31  1  0

It took 2,655 s and 30.7 GB and left 493,191 um of wire. On the routed wires the worst
setup at SS was +5.89 ps, under run 19's +17.68 ps and under the sign-off's goal of
11.29 ps, and the worst hold at FF -9.34 ps (func) and -11.15 ps (shift). The swaps
changed 97 cells in func mode and 24 in shift mode.

The miss sessions left one pin at FF and one at TT in func mode, and one at FF, two at SS
and one at TT in shift mode. The buffer stage inserted two delay cells and swapped two
inverters to SLVT, which its 15 ps setup margin called for, and took the worst setup at
SS from +5.89 to +15.65 ps, read with the parasitics of the routed wires before the new
cells were routed.

Not run: the buffer stage's detailed route, fill, GDS, the own checks, the hand-off views
and the sign-off. The session ended first.
