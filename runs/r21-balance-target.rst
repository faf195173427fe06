Run 21: the balance target held at the latest unpadded sink, to detailed route
==============================================================================

Run 21 was ``make grt THREADS=8`` and then ``make route`` (detailed routing at its fixed
eight threads) at commit b8dbbcb in the working build, from the clock stage on the same
scan database as runs 19 and 20. It is the fourth attempt at release 1.2's insertion
target and checks the change before the release runs (runs 22 and 23) of the same commit. It
stopped after detailed routing; the release run carries the rest.

Cause and change
----------------

Run 20's routed database was read again with the clock report's extraction at SS and a
probe that counts the balancing delay buffers above each clk_core register (a scratch
script, not committed). Of its 5,554 clk_core sinks, 449 had no delay buffer above them,
4,120 one, 949 two and 36 three. The latest register without one stood at 283.8 ps
(``derotator.lanes[1].x.cosine[4]``, below the band 6 gate of the derotator) and the
latest with one at 293.6 ps, so the padding set the insertion delay, 9.8 ps above the
tree that it balances. The same probe on run 20's global route read 315.4 and 318.6 ps.

Two causes were read from the clock stage's log and the code:

* The target was the latest sink of the whole tree, read again in each of the three
  rounds, so it followed the branches that the first round's buffers had made late:
  329.4, 331.2 and 333.1 ps in run 20.
* A delay buffer keeps its delay once routed (20.6 to 29.0 ps in the paths of run 19's
  and 20's routed clock reports, against 22 ps taken at the clock stage), while the wires
  that it balances shrink (the latest unpadded sink fell from 329.4 ps at the clock stage
  to 283.8 ps routed).

The clock stage now pads up to the latest sink that no delay buffer stands above, read
in each round, less a guard of 10 ps (``clock_delay_guard`` in the clock settings, from
run 20's 9.8 ps).

Clock tree
----------

Clock report (``scripts/clock_report.tcl``), clk_core at SS. The global route column uses
the guides' estimate, the routed one the extraction of the routed wires::

                                       run 20           run 21
   balance target, rounds 1 to 3       329.4 to 333.1   319.4, 316.9, 316.9 ps
   delay buffers, clk_core / pclk      235 / 32         42 / 30
   global route insertion              318.6            317.0 ps
   global route, latest unpadded       315.4            317.0 ps
   global route, latest padded         318.6            308.9 ps
   global route skew                   22.7             38.3 ps
   routed insertion                    293.6            286.0 ps
   routed skew                         25.0             29.3 ps
   routed clk_div2 / clk_div4          278.6 / 299.9    261.6 / 287.6 ps

The latest routed register, ``error_accumulator.block_timing_sum[25]``, carries no delay
buffer: port 1.4, mux 22.8, spine 60.6, tree 101.6, gate tap 36.8, gate (ICGx5) 35.0 and
leaf 27.8 ps. Exchanging pairs read 17.4 ps (clk_div2) and 27.4 ps (clk_div4).

Routing
-------

Global routing ended without overflow, with 653,298 um of wire, setup at -0.84 ps and
TNS -2.3 ps (run 20: -0.40 ps). Its slew repair found 25 violations and inserted 43
buffers in 24 nets. Detailed routing converged::

   iteration   0      1     2     3   4
   violations  23865  2683  1506  21  0

It took 2,428 s and 30.4 GB and left 493,069 um of wire and 1,041,114 vias.

Not run in this build: the routed repair, the buffer stage, fill, GDS, the own checks, the
hand-off views and the sign-off, which runs 22 and 23 ran on clean clones of the same
commit (runs/r23-release-1-2.rst).
