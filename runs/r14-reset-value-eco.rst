Run 14: release 1.1, the reset value ECO, development runs
===========================================================

Release 1.1 makes TIMING_SCALE and TIMING_R reset to 0xF800 and 0x0200_0000 by an ECO on
release 1.0's final database (run 13, byte for byte: ``make eco-base`` compared its
netlist and DEF with run 13's and found the database itself equal). The runs below were
made in the working build from commit 7b6a8df and its successor. No clean run of
``make release-1.1`` has been made, so release 1.1 is not signed off. One was started on a
clone of 7b6a8df and stopped during its reference synthesis, because the held route of
that commit drops the held nets' wires (below).

Patch and reference netlist
---------------------------

``make eco-diff``: the patched copy, synthesised with release 1.0's script, differs from
release 1.0's synthesis netlist in exactly three registers, and a copy with a fourth
changed register is rejected::

   eco_register_diff: PASS, exactly the 3 expected registers differ, 7776 points proven equal (126 s)
   caught eco_register_diff: FAIL, 4 differing points, unexpected control.registers.timing_scale[10] (116 s)
   eco_register_diff reset: PASS, control.registers.timing_r[26] loads 1 in reset (67 s)
   caught   D = 1 whenever clocks.reset_west = 1: disproved

The last two lines are the check that the routed D pin of the QN-only scan flop carries
the true next state, on release 1.0's final netlist and on a copy with its D driver
inverted. The patched bench passed every run in ``make eco-bench`` (17 of 17 items),
among them ``reset_defaults``, which plays traffic with both registers at their reset
values: 7,982 symbols, no mismatch, settled from block 320 (``acquisition_cycles`` 1282,
``settled_evm_db`` -18.2). Mutants and coverage of the patched copy passed (100%, lines
97.75%, branches 96.48%).

The patch
---------

``flow/lib/eco_gates.tcl`` added four cells beside their flops, every other cell locked::

   eco_reset_or_1  OR2x2  at (146.178, 38.070) um, 0.49 um from timing_scale[11]/D
   eco_reset_inv_2 INVx1  at (121.770, 62.910) um, 1.03 um from eco_reset_and_2/B
   eco_reset_and_2 AND2x2 at (121.554, 63.720) um, 0.49 um from timing_r[26]/D
   eco_reset_or_3  OR2x2  at (118.476, 65.610) um, 0.43 um from timing_r[25]/D

The reset comes from the nearest buffer of ``clocks.reset_west`` (place8576, place8574).
Ten nets lose their wires: the three old D nets, three new D nets, the inverter's output,
net8576 and net8574, and net9036, the scan enable net of the DRT-1231 pin. Timing on the
placed patch (``make`` stage timing.txt, extracted routed nets, estimated new ones) left
every patched D pin with at least 60 ps of hold and 145 ps of setup, so no delay cell
was needed; a log with one pin at 1 ps is rejected.

DRT-1231
--------

The pin ``derotator.carrier.phase[11]$_SDFF_PN0_/SE`` stopped the first detailed route of
every routed ECO because of its own net. In release 1.0's routed database, net9036
reaches the pin's M2 bar in two pieces split at x = 176.700 um, which is gcell line 310
and the edge of a worker of the router's second iteration. The access point lies 3 nm
west of that line. On a routed database the router takes the truncated end as a
connection to the pin, so the worker east of the line must reach SE and has no access
point. That worker runs only when it holds a marker, here two spacing markers of the
clock net clknet_0__019963_ to VDD. The cause lies in the released database, so the ECO
removes net9036's wires before its first try; with that, the first try of each route
below ended clean. ``scripts/split_pins.py`` finds twelve more pins in the same state in
release 1.0's final database (``make eco-drt1231``). The picture is
runs/r14-drt1231.png, drawn from release 1.0's buffer stage database.

Detailed route
--------------

Three ways were tried, each on the same placed patch.

.. list-table::
   :header-rows: 1

   * - Route
     - Time, memory
     - Nets rerouted
     - Routing check
     - Hold SS / TT / FF
     - Setup SS
   * - release 1.0 (run 13)
     -
     -
     - pass
     - 8.734 / 8.730 / 9.908 ps
     - 11.290 ps
   * - whole block, as the buffer stage
     - 1,624 s, 31.4 GB
     - 163
     - pass
     - 8.687 / 8.687 / 9.927 ps
     - 11.418 ps
   * - other nets held as special wiring
     - 110 s, 5.9 GB
     - 10
     - 8 corner spacing errors on M2 and M3
     - 8.736 / 8.737 / 9.908 ps
     - 11.281 ps
   * - held, then a mending route without non-default rules
     - 110 s + 632 s, 30.1 GB
     - 111
     - pass
     - 8.766 / 8.754 / 9.915 ps
     - 11.288 ps

The whole-block route rerouted clock nets, because on a routed database the router finds
their non-default spacing to the rails broken, and SS and TT hold fell by 0.05 ps. The
held route changed only the patch's nets, but the router does not check corner spacing
between its wires and special wiring, and the sign-off found eight errors against
net8574 and net8576. The mending route cleared them and kept hold at or above release
1.0's, but moved 101 more nets, and setup at SS ends 0.002 ps under release 1.0's. The
flow at the end of this session runs the held route and then the mending route. The
whole-block route's database went through the full sign-off configuration of the ECO:
every check passed but goals (nets_rerouted 163 against 10) and record (no row yet), with
DRC 0 beyond 37,052 stock markers, LVS pass, IR drop 2.45%, power 50.11 mW, wire
493,098 um and 1,047,225 vias. The other two databases went through only the frozen,
slack and routing checks.

Open
----

* No database meets both the routing check and the goal of ten rerouted nets. A route
  that checks corner spacing against held wiring is the next step.
* The clean run of ``make release-1.1``, its recorded and release sign-offs and the
  record rows of the ECO's configuration are not done.
* Release 1.0's sign-off was not run again on this commit. Its inputs (RTL, bench,
  flow scripts, configuration) are unchanged, and its database is run 13's.

Run 15 (r15-release-1-1) replaced these routes by one that holds every other net as
fixed wiring, which passes the routing check with ten nets rerouted, and signed off
release 1.1.
