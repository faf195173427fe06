Run 15: release 1.1, the reset value ECO
========================================

Release 1.1 makes TIMING_SCALE and TIMING_R reset to 0xF800 and 0x0200_0000, the values
that the Kalman filter section of the specification derives, by an ECO on release 1.0's
routed database. Run 15 is one ``make -j 2 release-1.1 THREADS=8 SIGNOFF_JOBS=12`` on a
clean clone of commit c38855e, with run 13's build folder copied in as the base and an
empty HOME. It gave SIGNOFF PASS in the recorded sign-off of signoff/menkent_tcr_eco.toml
(29 checks passed, [frozen] applicable, the die goal and the ECO's own goals in force)
and again under ``--release`` (30 checks passed, the record compared). runs/signoff.csv
holds the rows that the recorded sign-off wrote.

::

   eco-base: final.odb equals run 13's byte for byte
   eco_register_diff: PASS, exactly the 3 expected registers differ, 7776 points proven equal (122 s)
   eco_gates: 4 cells added, 10 nets routed again
   eco_timing_check: PASS, every patched D pin has more setup and hold slack than release 1.0's worst path at each mode and corner
   eco_hold_nets: 108291 nets held as fixed wiring
   route_eco: 0 violations left, see build/eco/flow/eco_route_drc.rpt
   route_eco: detailed route done in try 1, see build/eco/flow/eco_route_1.log
   eco_restore_nets: wires of 10 routed nets copied into the held nets' database
   PASS  frozen       9 of 9 items passed, 313 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS menkent_tcr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS menkent_tcr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The patch
---------

The patch stage is run 14's, unchanged. It adds an OR2 ahead of TIMING_SCALE bit 11
(eco_reset_or_1) and TIMING_R bit 25 (eco_reset_or_3), and an AND2 with an inverter
ahead of bit 26 (eco_reset_and_2, eco_reset_inv_2), each 0.43 to 1.03 um from its flop
and fed from the nearest buffer of ``clocks.reset_west`` (place8576, place8574). Ten nets
are routed again: the three old D nets (_001317_, _001164_, _001165_), the three new D
nets, the inverter's output, net8576, net8574 and net9036, the scan enable net of the
DRT-1231 pin. The picture runs/r15-eco-patch.png shows the patched area (113 to 151 um by
33 to 70 um) with the four cells and ten nets highlighted. It was drawn from run 15's
final database by ``flow/lib/eco_picture.tcl``, which was added after c38855e.

DRT-1231
--------

The cause is run 14's finding. In release 1.0's database net9036 reaches the pin
``derotator.carrier.phase[11]$_SDFF_PN0_/SE`` in two pieces split on gcell line 310
(x = 176.700 um), a worker edge of the router's second iteration, so the router takes
the truncated end as a connection in a worker without an access point
(runs/r14-drt1231.png). The ECO removes net9036's wires before the route, and run 15's
route ended in its first try. Twelve more pins of release 1.0's database are in the same
state (``make eco-drt1231``).

Detailed route
--------------

Run 14 held every other net as special wiring, and the router then did not check corner
spacing between its new wires and that wiring: the sign-off found eight corner spacing
errors against net8574 and net8576. Run 15's route writes every net that is still routed
to DEF, reads it back as FIXED wiring, and routes. The router neither rips up nor moves a
fixed net, but it checks every rule, corner spacing among them, between fixed wires and
the ones it draws. A trial on run 14's patch compared each held net's wires before and
after the route and found none changed. After the route the held nets' original wires are
put back, so that only the ten routed nets differ from release 1.0's database.

.. list-table::
   :header-rows: 1

   * - Route
     - Time, memory
     - Nets rerouted
     - Routing check
   * - whole block (run 14)
     - 1,624 s, 31.4 GB
     - 163
     - pass
   * - held as special wiring (run 14)
     - 110 s, 5.9 GB
     - 10
     - 8 corner spacing errors
   * - held as special wiring, then a mending route (run 14)
     - 742 s, 30.1 GB
     - 111
     - pass
   * - held as fixed wiring (run 15)
     - 1,546 s, 35.2 GB
     - 10
     - pass, 0 violations

With fixed nets in the design the router runs every worker of the die in its incremental
mode, so the route takes nearly the time and memory of a whole-block route. The trial and
run 15 wrote the same final DEF and netlist, byte for byte.

Slack
-----

Sign-off figures of run 13 (release 1.0) and run 15, in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, run 13
     - Setup, run 15
     - Hold, run 13
     - Hold, run 15
   * - func SS
     - 11.290
     - 11.313
     - 8.734
     - 8.726
   * - func TT
     - 204.596
     - 204.616
     - 8.730
     - 8.717
   * - func FF
     - 275.304
     - 275.044
     - 9.908
     - 9.908
   * - shift SS
     - 892.042
     - 892.042
     - 8.734
     - 8.726
   * - shift TT
     - 907.619
     - 907.619
     - 8.730
     - 8.718
   * - shift FF
     - 915.060
     - 915.060
     - 9.908
     - 9.908

Setup at SS ends above release 1.0's 11.290 ps, and hold at FF equals it. Hold at SS and
TT ends 0.008 and 0.013 ps below release 1.0's, which misses the plan's bar that hold end
no lower. The patched pins are not the cause: they keep at least 60 ps of hold. The worst
hold path is the same scan hop as in release 1.0, from
``kalman_filter.timing_correction[15]`` (clk_div4) to
``interpolator.accumulator.correction_captured[17]/SI`` (clk_core). The clk_core trunk
net clktrunk_net_1 runs on M6 over timing_scale[11] at y = 39 um, and the patch takes out
and redraws the M3 wires of _001317_ and net8576 under it. Its grounded capacitance falls
by 0.04 fF (14.216 to 14.174 fF at TT), so the launch clock arrives 32 fs earlier and the
capture clock 20 fs earlier. The same shift was already in the placed-patch timing of
``make`` (hold at TT 8.730 to 8.718 ps, build/eco/flow/timing.txt), before any new wire
was drawn. A delay cell on that path would be a fifth added cell outside the patch and
was not put in.

Clock trees
-----------

``scripts/clock_report.tcl`` on run 15's final database, with extracted parasitics, gave
the same figures as run 13 to 0.1 ps: clk_core insertion 321.8 ps at SS and 208.9 ps at
FF, skew 57.3 and 27.0 ps, clk_div2 283.3 and 198.2 ps, clk_div4 301.1 and 214.0 ps
(301.2 in run 13), skew between clk_core and clk_div4 28.7 and 23.5 ps at SS and FF.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
   * - placed cells
     - 108,091
     - 108,095
   * - wire length
     - 493,085.6 um
     - 493,104.4 um
   * - vias
     - 1,047,184
     - 1,047,242
   * - DRC beyond stock markers
     - 0
     - 0
   * - IR drop
     - 2.45% (17.15 mV)
     - 2.45% (17.15 mV)
   * - power, workload at TT
     - 50.11 mW
     - 50.11 mW

The patch adds 18.8 um of wire and 58 vias. The frozen check found no change to the
ports, pins, pin order, outline, clock tree, placement, M8, V8 and M9. The project's own
checks passed on the ECO's database: scan shift through 16 chains in 541 cycles, the reset
X check, the clock report, SLVT 11.44% of 108,095 cells, the chains and the floorplan. Each
but the chains check was also shown failing on a broken copy of the ECO's database or
netlist. The chains check's bad inputs are placed databases, and they run in CI. The hand-off views were written from it, and
their timing is within 1 ps of the sign-off's at each mode and corner.

Stage times
-----------

From the start of make to the end of the release sign-off the run took 1 h 41 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - patched copy, reference synthesis, register diff and next-state check
     - 6 min
   * - gates
     - 18 s
   * - timing of the placed patch (12 sessions and 2 extractions)
     - 3 min
   * - detailed route, one try
     - 1,546 s (35.2 GB)
   * - fill and final database, GDS
     - 36 s
   * - own checks and hand-off views
     - about 14 min
   * - recorded sign-off
     - about 23 min
   * - release sign-off
     - 29 min

Not checked
-----------

* Release 1.0's own sign-off was not run again on this commit. Its inputs are unchanged
  and its database is run 13's, byte for byte.
* The RTL comparison of the sign-off rests 1,830 of 22,755 compare points on random
  cycles, as in release 1.0.
