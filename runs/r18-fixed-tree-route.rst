Run 18: the fixed clock stage, routed
=====================================

Run 18 was ``make signoff THREADS=8 SIGNOFF_JOBS=12`` in the working build of commit
25e6e74, from the clock stage on, on the scan database of runs 16 and 17. It carried the
clock stage's fix for buffers on abutting trig tables (run 17) and the hold repair at FF,
SS and TT. Detailed routing converged, and the run was stopped in the buffer stage's
detailed route so that run 19, with the gated branches built by the clock stage, could
have the memory. Nothing after the buffer stage ran: no fill, GDS, own checks, hand-off
views or sign-off.

Clock stage and global route
----------------------------

No distribution buffer stands on a macro. The stage balanced clk_core to 358.5 ps with
260 delay buffers in the clk_core tree and 38 in the pclk tree. The clock report read::

                             clock stage          global route
                             SS       FF          SS       FF
   clk_core insertion        356.5    249.5       347.8    240.6   ps
   clk_core skew              21.0     17.5        23.3     20.8   ps
   clk_div4 skew              22.5       -         23.6     17.7   ps

The deepest unpadded branch at SS is the clk_div4 branch of
``kalman_filter.q1_step[3]`` (363.5 ps: port 1.5, mux 22.8, spine 78.7, tree 116.2, tap
25.9, gate 63.7, root and first level 30.5, branch 24.1).

The hold stages ended at these worst slacks, each read in its own session::

   hold_func    FF 7.8   SS 28.7   TT 14.8 ps
   hold_shift   FF 9.9   SS 14.8   TT 14.6 ps

The FF pass of func mode inserted 1,503 buffers. The SS and TT passes found nothing under
10 ps in func mode. Global routing ended without overflow, with 654,365 um of wire, and
every spine and tree net on M6 and M7. After its repair the worst setup was -8.42 ps on
clk_core (TNS -23.7 ps) and the worst hold +13.39 ps. The worst path launches from
``derotator.lanes[1].x.cosine[1]``, whose clock arrives at 355.5 ps with the late derate,
and is captured at ``derotator.lanes[1].x.imaginary_cosine[25]`` at 308.1 ps with the
early derate, through 880 ps of logic.

Detailed route and routed repair
--------------------------------

::

   iteration   0      1     2     3   4   5
   violations  23945  2662  1612  49  3   0

The route took 3,100 s and 30.9 GB and left 493,353 um of wire and 1,047,124 vias. With
the parasitics of the routed wires, the worst setup at SS was -3.46 ps and the worst hold
at FF -12.20 ps (func) and -14.55 ps (shift). The swaps changed 106 cells in func mode and
16 in shift mode. The miss sessions then listed::

   func   FF 3   SS 1   TT 1 pins under 10 ps
   shift  FF 4   SS 1   TT 1

``control.registers.snapshot_theta[20]`` SI was the pin at SS and TT in both modes
(+8.00 and -0.20 ps in func, +3.29 and -4.24 ps in shift), and -7.43 and -9.78 ps at FF.
The buffer stage put four delay cells in front of four SI pins and swapped one inverter to
SLVT, which took the worst setup at SS from -3.46 to +2.68 ps. That is under the goal of
11.29 ps, since the routed repair mended setup only to 0 ps. Its margin is now 15 ps.

The buffer stage's detailed route reached its second iteration (480 violations after
the first) before the stop.

Not run: the rest of the buffer stage's route, fill, GDS, the own checks, the hand-off
views and the sign-off. The clock report has not read routed wires of this tree.
