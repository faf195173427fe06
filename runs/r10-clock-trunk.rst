Run 10: clock trunk, three structures to global route
=====================================================

Run 9 gave 345.0 ps of clk_core insertion at SS against the specification's 350 ps. Its
breakdown (``scripts/clock_report.tcl`` on the run 9 database with its SS parasitics)
shows where the time goes on the latest and earliest clk_core registers:

.. list-table::
   :header-rows: 1

   * - Segment from the clk_core port
     - Latest register (ps)
     - Earliest register (ps)
   * - port wire and clock mux (AO22x2)
     - 42.4
     - 42.4
   * - two repeaters from the mux to the root at the centre
     - 66.5
     - 70.1
   * - root and first level
     - 75.4
     - 118.5
   * - branch levels
     - 90.6, of which 41.8 of wire after one level-4 buffer
     - none
   * - balancing delay buffers
     - 47.0
     - none
   * - clock gate
     - none
     - 17.1
   * - leaf
     - 23.1
     - 51.2
   * - total
     - 345.0
     - 299.2

The deepest branches are gated ones: the tree builder puts two levels of buffers ahead
of each clock gate, on sparse nets with long wires (60.3 ps of wire after one level-1
buffer at the clock tree stage), and every other branch is delayed to them.

Each structure below was built on the run 9 scan database (same netlist and placement)
and judged with the clock report at the clock tree stage and after global routing, with
wires estimated (M5 resistance for the clock nets). Folders are under the build cache,
``lead/base``, ``lead/t1``, ``lead/t2`` and ``lead/t3``.

.. list-table::
   :header-rows: 1

   * - Structure
     - clk_core insertion SS, tree / global route
     - FF, global route
     - clk_core skew SS / FF
     - setup clk_core at global route
     - TNS
     - hold
     - overflow
   * - run 9 tree (H-tree from the centre)
     - 351.8 / not run
     - not run
     - 26.3 / not run
     - -0.86 ps (run 9)
     - -2.9 ps
     - 7.57 ps
     - 0
   * - 1: trunk of four buffers, eight taps, gates inside the tap trees
     - 349.6 / 349.9
     - 250.1
     - 31.5 / 48.4
     - -0.83 ps
     - -1.8 ps
     - 12.83 ps
     - 0
   * - 2: as 1, the gates of each band on a tap of their own
     - 327.1 / 327.1
     - 233.0
     - 29.3 / 41.1
     - -0.54 ps
     - -1.1 ps
     - 9.40 ps
     - 0
   * - 3: as 2, clusters of 30 registers
     - 333.9 / 333.9
     - 233.9
     - 34.7 / 46.3
     - -0.58 ps
     - -0.7 ps
     - 6.98 ps
     - 0

Structure 2 is kept. Its deepest branch without a balancing buffer (318.7 ps at the tree
stage) runs mux, four trunk buffers, the gate tap, a derotator clock gate and three
levels below it. Skew between clk_core and the divided clocks stays under 27 ps at both
corners, and clk_div2 and clk_div4 stay under 330 ps at SS.

In the first global routes the trunk nets took M4, because the router has one layer
range for every clock net. The grt stage now routes the trunk first as the only clock
net on M6 and M7 and puts its guides back after the whole design is routed. The rerun of
structure 2 reports 103.7, 106.0, 112.3 and 83.8 um of trunk guides on M6 and M7 and no
run on other layers, with the same slack as above.

Not run: detailed routing, extraction and sign-off of the trunk. The 330 ps aim is met
only with estimated wires, and the routed figures are open.
