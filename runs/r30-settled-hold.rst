Runs 29 and 30: the timing hold ended by the settled count, at both grades
=========================================================================

Run 29 laid out the RTL of commit 881772b, in which the Kalman filter holds the timing
covariance while the strobe margin average is negative until a settled count has seen
32 valid blocks in a row with a non-negative average, in place of the end at 64 valid
blocks. It ran in a clean clone of the repository with build/ linked to a fresh folder
and the specification's lock folder beside the clone: ``make gds THREADS=14
ROUTE_THREADS=12`` at 881772b from 22:31 to 00:20 UTC, then ``make release THREADS=14
ROUTE_THREADS=12 SIGNOFF_JOBS=12`` from 00:27 to 00:51 after a fast-forward to 99ce747,
which changed the testbench, its vectors, the model's study and documents only. A first layout of 86ec668
(the hold on the average's sign alone) was stopped in placement when that RTL was
replaced by 881772b.

Both recorded sign-offs of run 29 gave SIGNOFF PASS (28 checks each), but the project's
clock layer check failed on the final database and make stopped before the release
sign-offs::

    check_clock_layers: clkspine_net_0: M3 0.0, M4 0.4, M5 0.0, M6 94.1, M7 13.8 um;
      M6 runs at y = 24.464, 25.936, 29.904, 30.480 um
    check_clock_layers: FAIL, 1 findings in build/flow/final.odb
      clkspine_net_0 has 87% of its wire on M6

clkspine_net_0 joins the two spine repeaters, which both stand at y = 31.32 um. The
trunk's own global route pass gave it seven M6 rows between y = 23.94 and 31.92 um joined
by M7, where run 28's gave one M6 guide along y = 31.35 to 31.92 um, and the detailed
route followed the guides. Why the global router left the row was not found: no M6
obstruction or special wire lies in the spine's channel in either database, and only the
spine's nets are routed in that pass.

Commit 78bf6a1 changes the routed ECO stage. Before its detailed route, a spine net whose
pins share a gcell row has its M6 and M7 guides replaced by one M6 guide along that row,
keeps the via-stack guides at its pins and loses its wires, so the detailed route draws
it again. Run 30 is ``make gds THREADS=14 ROUTE_THREADS=12`` in the same clone and build
after a fast-forward to 78bf6a1, from 01:01 to 01:38: only the ECO stages, the final
database, the GDS and the picture ran again, and the buffer stage made the same 40 cell
changes as in run 29. ``make release THREADS=14 ROUTE_THREADS=12 SIGNOFF_JOBS=12``
followed from 01:47 to 02:49. No file of the clone was changed during the make but
runs/signoff.csv, which the recorded sign-off writes, and run 29's copy of it was put
back before run 30.

::

    route_eco: clkspine_net_0 guided along M6 at y = 31.35 to 31.92 um in place of 7 rows
    check_clock_layers: clkspine_net_0: M3 0.0, M4 0.4, M5 0.0, M6 94.1 um; M6 runs at y = 31.376 um
    check_clock_layers: PASS, 2 spine and 7 tree nets in build/flow/final.odb

Sign-off
--------

Both recorded sign-offs of run 30 gave SIGNOFF PASS (28 checks each; frozen, antenna,
rebuilt, levels, faults and record not applicable), and both release sign-offs, run
after them with ``--release``, gave SIGNOFF PASS as well (29 checks each, the record
compared). The recorded sign-offs ran from 01:48 to 02:10 beside the project's checks
and views, and the release sign-offs from about 02:27 to 02:49. From the recorded
reports::

    setup/func/SS  0.067340 ns (1,062.5 MHz), 0.015053 ns (1,125 MHz),
                   derotator.lanes[0].y.sine[6] to imaginary_sine[24]
    hold/func/FF   0.004019 ns, derotator.lanes[0].y.real_cosine[6] to
                   derotator.lanes[0].y.cosine[4]/SI   (shift/FF the same)
    power_mw 50.861 (1,062.5 MHz, goal at most 52), 53.035 (1,125 MHz)
    ir_drop_pct 2.449 (1,062.5 MHz), 2.563 (1,125 MHz)
    clock_slew_ps 42.19 (at most 60)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28, 1,062.5 MHz
     - Run 29, 1,062.5 MHz
     - Run 30, 1,062.5 MHz
     - Run 30, 1,125 MHz
   * - setup at SS, func
     - +67.42 ps
     - +67.34 ps
     - +67.34 ps
     - +15.05 ps
   * - hold at FF, func and shift
     - +9.55 ps
     - +4.02 ps
     - +4.02 ps
     - +4.02 ps
   * - power at the workload, TT
     - 50.95 mW (clock tree 6.89)
     - 50.86 mW (clock tree 6.79)
     - 50.86 mW (clock tree 6.79)
     - 53.03 mW (clock tree 7.17)
   * - IR drop
     - 2.44%
     - 2.45%
     - 2.45%
     - 2.56%
   * - cells at synthesis, placed
     - 108,952, 112,209
     - 109,402, 112,713
     - 109,402, 112,713
     - the same database
   * - clk_core insertion, skew at SS
     - 292.2 ps, 51.1 ps
     - 292.8 ps, 32.4 ps
     - 287.0 ps, 32.4 ps
     - the same database
   * - clock layer check
     - pass
     - fail (clkspine_net_0 87% on M6)
     - pass
     - the same database
   * - line / branch coverage, mutants
     - 97.9% / 96.7%, 30 of 30
     - 97.9% / 96.7%, all caught
     - 97.9% / 96.7%, all caught
     - 97.9% / 96.7%, all caught

Hold at FF is 4.02 ps, a scan hop from derotator.lanes[0].y.real_cosine[6] (band 7 gate
copy) to derotator.lanes[0].y.cosine[4]/SI (band 6), whose capture clock arrives 35 ps
after the launch clock. The buffer stage swapped the launching flop from SDFHx2 RVT to
SLVT for setup at SS and does not time the hold of the swapped cells' fan-out again, so
the path ends 6 ps under the 10 ps that the hold repair aims at. The sign-off's limit is 0.

Clock report (``scripts/clock_report.tcl``, extracted routes): clk_core insertion 287.0 ps
at SS and 204.2 ps at FF, skew 32.4 and 28.1 ps; clk_div2 281.2 ps, clk_div4 289.2 ps at
SS. Both clk_core figures meet the targets that release 1.2 set for itself (290 and 50
ps) again. Straightening the spine took 5.8 ps off the insertion of run 29. SLVT share
11.59% of 112,713 cells (``scripts/vt_share.tcl``). Scan shift through 16 chains and 559
shift cycles and the reset X check pass. Five pins of the final database are at risk of
DRT-1231 in a later routed ECO (``scripts/split_pins.py``), each with another connection
to its net.

Flow
----

Synthesis gave 13,660.3 um2 at the floorplan (run 28: 13,619.7 um2). After the repair at
global route clk_core setup was -0.78 ps (TNS -0.8 ps) and clk_div4 +1.27 ps, with no
overflow. That repair started from -52.5 ps at kalman_filter.timing_block.exponent[2]. The detailed route at 12 threads went 23,868, 2,738,
1,608, 56, 4, 4 and 0 violations in 1,803 s (521,646 um, 1,090,553 vias, 32.7 GB). After
the route, setup at SS was +11.87 ps; the swap sessions took 64 cells (func) and 28
(shift) to a slower flavor, and the buffer stage changed 40 cells and routed 77 nets
again, for 23 func misses under 10 ps at FF and 23, 10 and 5 shift misses at FF, SS and
TT. In both runs the first detailed route of the ECO stage stopped with DRT-1231 on
interpolator.partial[107]/SI (after 956 s in run 29 and 912 s in run 30), and the retry,
with the wires of that pin's net (_022962_) removed, ended with 0 violations (1,002 s and
970 s).

Stage times of run 29 and run 30 (s, build/flow/times.txt)::

    synth 126, floorplan 9, grid 8, place 1,015, scan 45, cts 69, repair 237,
    hold sessions 303 (six), grt 418, route 1,803, swaps 226, misses 255 (six),
    eco_buffer 56, eco_route 1,958 (run 29, two tries), final 15, GDS 14, picture 5
    run 30: misses 251 (six), eco_buffer 57, eco_route 1,882 (two tries), final 17, GDS 15

CI
--

``.ci/run`` on a clean clone of 99ce747 with HOME set to an empty folder passed in 1,755 s
(29 min 15 s) while run 29's recorded sign-offs and run 30's ECO stages ran beside it. A
clean clone of b6d470e, this record's commit, passed in 1,428 s (23 min 48 s) on an
otherwise idle machine.

What was not run or not checked
-------------------------------

* Hold at FF is 4.02 ps, under the 10 ps that the hold repair aims at (sign-off's limit
  is 0), for the cause above. The buffer stage's swaps were not changed.
* The spine is straightened by the routed ECO stage, not at global route, whose detour
  in run 29 is not explained.
* Release 1.5 was made in one clean clone in three makes (run 29's gds, run 30's gds from
  the ECO stages, run 30's release) with fast-forwards between them, not as one make from
  a clone of 78bf6a1.
* The sign-off's notes stand as in run 28 (SRAM macros as black boxes, typical-only macro
  timing, traced LVS, DRC on part of the die's windows, one RC rule set for both corners,
  power activity without cell delays, no antenna rules).

Picture
-------

runs/r30-overview.png is ``flow/lib/overview.tcl`` on run 30's final database, as in run
28.
