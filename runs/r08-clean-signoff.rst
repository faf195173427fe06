Run 8: make signoff from a clean checkout
=========================================

Run 7 left one hold miss of 0.95 ps at FF on a scan hop in which a flop feeds the next
SI with no cell between them. The routed hold repair could not mend it, because its shift
session left flops alone: at FF in shift mode every setup check is on the 10 ns scan_clk,
so that session cannot see what a slower launching flop costs its functional paths. A
session at SS in func mode now writes each flop's least setup slack over its data input
and outputs after the functional swaps (``flow/lib/route_eco_setup.tcl``), and the shift
session swaps a launching flop only where that slack is at least 50 ps. A swapped flop is
also kept only while the hold slack at its own data input stays above the 3 ps margin.

Before the change was committed, it was tried on the routed database of run 7 with the
sign-off's parasitics. The launching flop,
``derotator.lanes[1].y.imaginary_cosine[0]``, swapped from LVT to RVT, took the hop from
-0.95 ps to +7.9 ps of hold at FF, and its functional setup slack at SS went from 107.8 to
79.7 ps. The timing checks on the result of the ECO stages
(``signoff run ... --only slack,clocks,electrical -j 6 --out build/signoff/r12``) met
setup (+14.2 ps) and hold (+2.5 ps) in both modes at every corner. The two pending hold
rows were then removed.

Commit f1bdbea was cloned into an empty folder and built with
``make signoff THREADS=8 SIGNOFF_JOBS=12``. In one invocation it ran synthesis, the flow
to GDS, the project's own checks and their bad inputs, the scan chain and floorplan checks,
the hand-off views and the whole sign-off with ``--record``. It took 2 h 03 min, with a
peak of 30.9 GB during detailed routing (49 min). Its DEF and final netlist are byte for
byte those of the working build of run 7 after the same ECO stages.

::

   route: 0 violations left, see build/flow/route_drc.rpt
   route_eco: func, 28 cells swapped to a slower flavor
   route_eco: slow-corner setup slack of 7238 flops written
   route_eco: shift, 2 cells swapped to a slower flavor
   stream: build/flow/final.gds, 170 cells, 0 errors

   scan_shift_sim: PASS, 16 chains, 541 shift cycles
   reset_xcheck: PASS, control outputs known for 64 cycles after the resets
   clock_report: PASS (SS)
   clock_report: PASS (FF)
   vt_share: PASS, SLVT 11.36% of 108685 cells, limit 25.00%
   check_scan: PASS
   PASS: 7191 floorplan checks on build/flow/place.odb (utilization 52.0%, die 5.00:1, 8 macros)
   caught scan_shift_sim: FAIL, 30 errors
   caught reset_xcheck: FAIL, 128 unknown control outputs
   caught clock_report: FAIL (SS): clk_core insertion 488.0 ps, clk_core skew 188.8 ps
   caught clock_report: FAIL (FF): clk_core skew 114.8 ps
   caught vt_share: FAIL, SLVT 99.97% of 108685 cells, limit 25.00%

   setup/func/SS   0.01419 ns, control.registers.slicer_scale[1]$_SDFFE_PP0P_/QN to
                   slicer.lanes[1].error_y[9]$_DFF_P_/D
   hold/func/FF    0.002632 ns, derotator.lanes[1].y.real_part[3]$_DFF_P_/QN to
                   timing_detector.partial_low[84]$_DFF_P_/SI
   hold/shift/FF   0.002509 ns, scan_in[6] to interpolator.accumulator.advance_active[75]$_DFF_P_/SI
   drop/VDD        2.4481 % (at most 3), 17.1 mV at interpolator.g_bank[1].bank.g_taps3.memory
   slew/func/TT    34.196 ps (at most 60)
   total           50.37 mW on the run test=workload, mode func, corner TT
   mutants/all     29 of 30 caught (2 others proved equivalent)
   SIGNOFF PASS menkent_tcr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The sign-off passed every check that applies to the block. Its notes say what it left
out or estimated: the SRAMs are black boxes in DRC and LVS and their timing views are
typical only, ASAP7 has no LVS deck (the GDS's metal and vias were traced to the cells'
pins), the DRC deck ran on 63 of the die's 312 windows and does not judge 37,149 markers
in 16 rules that stock blocks break too, the activity for power has no glitches, and the
RTL comparison rests on 20,000 random cycles for 1,822 of its 22,740 compare points
(the carrier and timing weight registers that synthesis merges).

The 50.37 mW of the workload at TT split as follows: 31.11 mW in the eight SRAM macros,
7.21 mW in the clock tree, 7.13 mW in the registers and 4.92 mW in the other logic, with
1.36 mW of leakage among them. Of the macros' share, 23.91 mW come from their Liberty
views and 7.20 mW are the stated figures (four 64x21 at 0.6 mW and four 256x32 at
1.2 mW), which the sign-off adds to each instance. The targets table and the record of
run 7 first called the whole 31.1 mW the SRAMs' stated figures, which misnamed it.

Mutant 6 still survived in this run. The third acq_2004 segment that catches it landed
after commit f1bdbea (``signoff run ... --only lock,design,bench,mutants -j 4`` gave 30 of
30). Run 9 below repeats ``make signoff`` on the commit that adds it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - setup, worst of modes and corners
     - -2.3 ps (full run); +14.2 ps (committed flow)
     - +14.2 ps
   * - hold, worst of modes and corners
     - +2.5 ps (full run); -0.95 ps (committed flow)
     - +2.5 ps
   * - cells swapped by the routed hold repair, func / shift
     - 32 (full run); 28 / 1 (committed flow)
     - 28 / 2
   * - clk_core insertion, SS / FF
     - 345.0 / 255.2 ps
     - 345.0 / 255.2 ps
   * - IR drop, VDD
     - 2.45%
     - 2.45%
   * - power, workload at TT
     - 50.4 mW
     - 50.4 mW
   * - of it SRAM macros, Liberty + stated
     - 23.9 + 7.2 mW
     - 23.9 + 7.2 mW
   * - sign-off verdict
     - FAIL (slack, electrical)
     - PASS

Run 9
-----

Commit 2375cad, which adds the third acq_2004 segment and changes nothing that the
flow reads, was cloned into another empty folder and built with the same
``make signoff THREADS=8 SIGNOFF_JOBS=12``. It took 1 h 54 min with a peak of 30.9 GB,
and its DEF is byte for byte run 8's. The own checks, their bad inputs and every sign-off
figure came out as in run 8, and runs/signoff.csv was written again with the same values.
The mutants and coverage now read:

::

   mutants/all       100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   mutants/control   100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)
   coverage/lines    97.751 % (at least 90), 956 of 978 covered
   coverage/branches 96.477 % (at least 90), 493 of 511 covered
   SIGNOFF PASS menkent_tcr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
