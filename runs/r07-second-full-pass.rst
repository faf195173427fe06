Run 7: second full pass, clock tree and hold fixed
==================================================

The flow ran from the clock stage to GDS on the scan database of run 6, with the fixes
that run 6 called for: the clk_div4 gate on the root buffer's net, the pclk tree delayed to
the clk_core latency, wide leaf nets split, the shift hold pass with ``scan_en`` free, and
a hold repair on the extracted routes after detailed routing
(``make gds FLOW_BUILD=build/flow2 THREADS=8``, then the ECO and fill stages again after
the fixes below). The whole sign-off ran on the result with
``signoff run signoff/menkent_tcr.toml -j 10 --record --out build/signoff/r08``, and the
project's own checks with ``make backend-checks``, ``make backend-checks-fail``,
``make scan-check scan-check-fails``, ``make floorplan-check`` and ``make views``.

::

   cts: clocks.div4_gate.gate moved up to clknet_0_clk_core_tree
   cts: round 3, clk_core tree balanced to 350.5 ps with 50 delay buffers
   cts: round 3, pclk tree balanced to 350.5 ps with 3 delay buffers
   route: 0 violations left (77.9 min at 8 threads, 31.0 GB peak)
   route_eco: func round 6, 1 failing endpoints, 32 swaps so far
   stream: build/flow/final.gds, 169 cells, 0 errors

   clk_core insertion           345.0     350  control.registers.timing_q1[13]$_SDFFE_PP0P_/CLK
   clk_core skew                 45.8      80  5554 sinks
   clk_div4 insertion           335.2     420  kalman_filter.timing_block.remain_a[7]$_DFF_P_/CLK
   clk_core to clk_div4          25.0      80  1257 pairs
   clock_report: PASS (SS)
   clock_report: PASS (FF)
   vt_share: PASS, SLVT 11.36% of 108685 cells, limit 25.00%
   scan_shift_sim: PASS, 16 chains, 541 shift cycles
   reset_xcheck: PASS, control outputs known for 64 cycles after the resets
   check_scan: PASS

   SIGNOFF FAIL menkent_tcr (not signed off): 26 passed; failed: electrical; open: slack
   fail setup/func/SS: -0.002334 ns, derotator.lanes[1].y.real_part[3]$_DFF_P_/QN to
        derotator.lanes[1].y.real_cosine[19]$_DFF_P_/D; 1 of 14795 endpoints miss
   (electrical failed only on its pending row, which no longer fails)

   timing run of the committed flow (build/signoff/r11):
   PASS  electrical   13 of 13 items passed
   fail hold/func/FF: -0.000947 ns, derotator.lanes[1].y.imaginary_cosine[0]$_DFF_P_/QN to
        slicer.carrier_sum_x[11]$_DFF_P_/SI; 1 of 14743 endpoints miss
   fail hold/shift/FF: the same endpoint, -0.000947 ns

Two ECO attempts failed before this result and are kept as findings. A hold repair that
inserted buffers after detailed routing and routed again left 1.67 million violations in
the router's first iteration, because the router routes every net from its guides against
the wires already there. The repair now swaps cells on the failing paths to a slower
flavor, which changes no wire. The first swap run wrote the database of the session that
had extracted the wires, and extraction drops the router's patches: the sign-off then
found ten wires missing from the GDS and 23,935 markers of four M2, M3 and V1 rules
(a run of ``signoff run ... -j 10 --out build/signoff/r07``, stopped after its DRC and
LVS items). The swaps are now applied to the routed database in a session of its own.

The full sign-off passed every other check: DRC (nothing beyond the rules that stock
blocks break), LVS, routing, placement, the grid, IR drop (2.45%, 17.1 mV over the M9
block pins), power (50.4 mW in the workload at TT, split below), the clock tree (pin
slew 34.2 ps at TT, within 60), the constraints, crossings, structure, equivalence of the
synthesized and final netlists, the RTL comparison (with the merged carrier weight
registers listed), gate simulation of both netlists, coverage, mutants and the goals.
Hold is met in every mode and corner (+2.5 ps at FF).

Of the 50.4 mW, 31.1 mW are in the eight SRAM macros. The macros' Liberty views give
23.9 mW of that, and the sign-off adds the stated figures, 7.2 mW (four 64x21 at 0.6 mW
and four 256x32 at 1.2 mW). The clock tree takes 7.2 mW, the registers 7.1 mW and the
other logic 4.9 mW, and 1.4 mW of the total is leakage, 1.0 mW of it in the macros. This
record first called the whole 31.1 mW the SRAMs' stated figures, which misnamed it.

The one setup miss, -2.3 ps at SS, came from the hold repair itself. The shift session
swapped the launching flop of a scan hop, ``derotator.lanes[1].y.real_part[3]``, to RVT,
because in shift mode its output has ample setup slack, while in func mode it starts a
path of the derotator's product at zero slack. The launch then took 110 ps instead of
67. The repair was changed twice after this run: the guard was raised from 200 to 500 ps
of fast-corner setup slack, since a path at zero slack at SS still shows about 420 ps at
FF, and the shift session no longer swaps flops. With those changes, the committed flow,
the ECO and fill stages ran again on the same routed database
(``make -o build/flow_fix4/route.odb FLOW_BUILD=build/flow_fix4 gds``) and the timing
checks on the result
(``signoff run ... --only slack,clocks,electrical --out build/signoff/r11``, with the
database paths of that folder). Setup is then met everywhere (+14.2 ps at SS in func mode), and one endpoint misses
hold by 0.95 ps at FF in both modes: a scan hop with no cell between the two flops, whose
launching flop the guard now protects, so only a hold buffer on the SI net would mend it.

Not run on the database of the committed flow: DRC, LVS, routing, power, IR drop and the
logic checks. It differs from the database of the full run only in which cells were
swapped to a slower flavor (29 there against 32), and a swapped cell keeps its size, pins
and wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - setup, func SS
     - +11.4 ps
     - -2.3 ps (full run); met (committed flow)
   * - hold, worst of func and shift
     - -288 ps (shift SS)
     - +2.5 ps (full run); -0.95 ps at FF on one endpoint (committed flow)
   * - clk_core insertion, SS
     - 401 ps
     - 345.0 ps
   * - clock pin slew at TT
     - 85.8 ps
     - 34.2 ps
   * - DRC, LVS
     - pass
     - pass
   * - IR drop
     - 2.45%
     - 2.45%
   * - failed sign-off checks
     - rtl, slack, clocks, electrical, sdc, record
     - slack (open), electrical (stale pending row)
