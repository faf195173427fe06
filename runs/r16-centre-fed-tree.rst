Run 16: the centre-fed clk_core tree at the clock stage and global route
========================================================================

Release 1.2 feeds clk_core from the centre of the strip. Run 16 built the new tree and
release 1.0's west-fed trunk on one scan database and took both through timing repair,
hold repair and global routing. The database came from synthesis of the head's RTL with
release 1.1's reset values folded in (105,566 standard cells), placed and stitched by the
flow of commit 1321f3a. The centre-fed tree ran in the working build (``make grt
THREADS=8``). Release 1.0's structure ran in a folder of its own with
``CLOCK_DISTRIBUTION=trunk``, through the same stage scripts at four threads. That run
used the clock stage as it stood before the distribution buffers were fixed in place,
which does not change the trunk, since its buffers were legalised as in release 1.0.
Every figure below is from ``scripts/clock_report.tcl``. At the clock stage the wires are
estimated from placement with the resistance of M5, and after global routing from the
guides, layer by layer.

::

   cts: spine channel 29.121 to 33.849 um, tree channel 34.521 to 39.249 um
   cts: spine of 2 repeaters to the centre node at 192.4 um, 7 tree nodes, 8 taps on 47.8 um bands
   cts: 21 clock gates span more than one band, 32 copies added
   cts: round 3, clk_core tree balanced to 354.9 ps with 29 delay buffers
   grt: clkspine_net_0, 95.2 um of guides on M6-M7, 0.0 um of runs elsewhere, M6 runs between y = 31.35 and 31.92 um
   grt: clkspine_net_1, 103.7 um of guides on M6-M7, 0.0 um of runs elsewhere, M6 runs between y = 31.92 and 32.49 um
   grt: clknode_net_0, 194.9 um of guides on M6-M7, 0.0 um of runs elsewhere, M6 runs between y = 36.48 and 37.05 um
   grt: the spine's M6 runs lie apart from the tree's

Clock stage and global route
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 trunk, clock stage
     - Centre-fed, clock stage
     - Release 1.0 trunk, global route
     - Centre-fed, global route
   * - clk_core insertion, SS
     - 333.4 ps
     - 356.0 ps
     - 338.1 ps
     - 345.9 ps
   * - clk_core insertion, FF
     - 232.8 ps
     - 246.9 ps
     - 226.9 ps
     - 238.1 ps
   * - clk_core skew, SS / FF
     - 32.7 / 43.9 ps
     - 26.0 / 18.0 ps
     - 48.3 / 33.8 ps
     - 26.2 / 23.2 ps
   * - clk_div2, clk_div4 insertion, SS
     - 318.6, 328.2 ps
     - 342.0, 355.4 ps
     - 304.9, 325.9 ps
     - 332.7, 344.9 ps
   * - clk_core to clk_div2, clk_div4, SS
     - 10.4, 15.8 ps
     - 12.3, 16.2 ps
     - 10.1, 22.9 ps
     - 12.6, 19.4 ps
   * - delay buffers, clk_core / pclk tree
     - 374 / 31
     - 222 / 35
     - 374 / 31
     - 222 / 35
   * - clk_core setup, TNS (SS)
     - +9.87 ps, 0 (repair stage)
     - +10.20 ps, 0 (repair stage)
     - -2.09 ps, -5.5 ps
     - -4.09 ps, -7.9 ps
   * - hold, worst (FF)
     - 11.01 ps (hold stages)
     - 14.20 ps (hold stages)
     - 13.07 ps
     - 9.92 ps
   * - overflow, wire
     -
     -
     - 0, 653,725 um
     - 0, 653,948 um

The centre-fed tree holds skew within clk_core to about half of the trunk's, and uses 152
fewer delay buffers. The trunk's buffers fall from 61 in the first band to 24 in the
last, the padding of every nearer branch to the far band. The centre-fed tree's buffers
have no such gradient (8 to 55 a band), and 82 of them stand ahead of clock gates and 119
ahead of tree buffers, which balance the local trees against each other. Its insertion
delay is 8 ps later at SS after global routing, not earlier.

Where the time goes
-------------------

The latest clk_core sink after global routing at SS is the clock pin of
``derotator.tables[3]``, by stage (cell and the wire after it)::

   port 1.7, mux 23.3, spine 69.3, tree 102.2, delay 96.6, tap 24.2, leaf 28.4   = 345.9 ps

The deepest branch before padding, at the clock stage (written to cts_unpadded.odb before
the balancing rounds), is a clk_div4 register behind a clock gate below the divider gate::

   kalman_filter.q1_step[3], 359.8 ps
   port 1.5, mux 22.8, spine 78.7, tree 112.6, tap 25.9, gate 63.7, root and first level 30.5, branch 24.1

Every tap is reached at about 196 ps after global routing (port, mux, spine and tree),
against the plan's 192 ps. The plan's 60 to 75 ps below a tap holds for register taps
(tap, first level and leaf, about 75 ps), but gated branches take 120 to 165 ps: the gate
tap drives every gate copy of its band across the core height (24 to 33 ps), the gate 19
ps, and the tree builder still puts a root and two levels under a band's gate. Below the
divider gate, the copy that drives the band's nested gates (ICGx5) takes 38 ps and the
nested gate 20 ps before their own trees. With ICGx2 for that copy it was 60 ps (an
earlier trial of this run). Release 1.2's insertion target (at most 290 ps at SS) is
therefore missed at global route by about 56 ps, and the branches below the gate taps are
where the next attempt has to take it.

A second trial on the same scan database gave the spine and nodes BUFx24 and the divider
gate's copies for the nested gates ICGx8DC (settings copied outside the repository). Its
clock stage balanced clk_core to 360.4 ps, against 354.9 ps with BUFx16f and ICGx5 (the
cts log's last round), so the larger cells were not taken further.

Copies of gates
---------------

Twenty-one gates had registers in more than one band: the clk_div4 divider gate (bands 1
to 5) and twenty enable gates, among them five of the gates below the divider gate. The
clock stage added 32 copies in all, three of them the divider gate's copies for the
gates below it. The constraints define clk_div2 and clk_div4 on every copy of their divider gate. The sign-off's equivalence,
crossing and structure checks passed on the database after hold repair, which holds the
copies (``signoff run`` of a scratch configuration naming ``hold_shift.odb``, ``--only
equiv,crossings,structure``)::

   PASS  structure    7 of 7 items passed, 39 s
   PASS  crossings    8 of 8 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 73 s

Its clock checks need the extracted layout and follow in the full pass.

Channels
--------

The first global routes let the router place the horizontal run of a net that joins two
channels in any row between its pins, so spine_net_1 ran in the tree's channel and the
centre node's net dipped into the spine's. Legalisation had also moved two node buffers
off the tree's row, by up to 6.8 um, where the trig tables sit on the centre line. The
stage now routes the spine with the tree's channel closed on M6 west of the centre node
and the tree with the spine's channel closed, with every other net left out of that
pass, and the distribution buffers are placed on their rows beside the tables and kept
fixed. With that, every spine and tree net has its M6 run in one row of its own channel,
and no guide leaves M6 and M7.

Not run or not measured
-----------------------

Release 1.0's structure was not taken beyond global routing in this run. Its deepest
branch before padding was not measured, because its clock stage ran before the stage
wrote the unpadded database. Detailed routing, extraction and sign-off of the centre-fed
tree follow in the full pass.
