Run 6: first full pass to GDS and sign-off
==========================================

The flow ran from placement to GDS with ``make gds THREADS=8`` on the RTL and synthesis
of run 4. The clock stage already had the SLVT tree buffers (BUFx16f, BUFx12f) and the
ICGx2 SLVT divider gates, but not yet the move of the clk_div4 gate up the tree, which
was added after this run's clock stage (commit 4880757). The constraints were those of
commit 62abd6e. The whole sign-off then ran on the result:
``signoff run signoff/menkent_tcr.toml -j 3 --out build/signoff/r06``. The project's
own checks ran with ``make backend-checks``, and the clock report at FF and the SLVT share
by hand after the SS report had failed.

::

   route: 0 violations left (58.6 min at 8 threads, 31.1 GB peak)
   stream: build/flow/final.gds, 164 cells, 0 errors

   scan_shift_sim: PASS, 16 chains, 541 shift cycles
   reset_xcheck: PASS, control outputs known for 64 cycles after the resets
   clk_core insertion           401.0     350  control.registers.index[1]$_DFF_P_/CLK
   clock_report: FAIL (SS): clk_core insertion 401.0 ps
   clock_report: PASS (FF)      clk_core 275.8, clk_div2 252.6, clk_div4 291.2 ps
   vt_share: PASS, SLVT 11.55% of 108660 cells, limit 25.00%

   SIGNOFF FAIL menkent_tcr (not signed off): 23 passed; failed: rtl, slack, clocks,
   electrical, sdc, record

Setup met in every mode and corner, the worst being +11.4 ps in func mode at SS, so the
placed clk_core miss of run 4 is closed. DRC (no rule beyond those that stock blocks
break), LVS, routing, placement, the grid, IR drop (2.45%, 17.1 mV), power (50.1 mW),
gate simulation of both netlists, equivalence of the synthesized and final netlists,
crossings, structure, coverage and mutants passed. The misses, each with its cause:

- Hold in shift mode, 48 to 50 endpoints, worst -288 ps at SS. In shift mode scan_clk
  drives both trees, and the APB fields cross from the pclk tree (about 100 ps of
  latency) to the clk_core tree (about 400 ps) as plain D paths. The flow's shift hold
  pass did not see them, because OpenSTA passes no edge through a clock gate whose SE
  pin is held at 1, so every register behind a gate was untimed there. The same cause
  gives the output hold miss of -143 ps on ``scan_out[15]``, the end of the pclk chain.
- Hold in func mode, -6.6 ps at FF, on three ``scan_in`` paths into the first flop of
  their chains. The estimate of the hold pass gave these paths a little more than the
  extracted wires.
- Clock slew at TT, 85.8 ps against 60 ps on 11 clock pins. The tree builder left 18
  leaf nets whose sinks spread far beyond the 50 um cluster diameter, one of them from
  x = 177 to 347 um.
- clk_core insertion delay 401 ps at SS against 350 ps (own clock report). The clk_div4
  branch, two levels down the clk_core tree and four levels below its gate, set the
  latency that the rest of the tree was delayed to.
- The SDC gives ``scan_in`` an input delay in func mode, which no port entry of the
  configuration covered.
- rtl: 20 registers differ and one is unmatched. A carrier weight is twice the symbol
  count plus eight for each outer decision, so the low bits of the weight registers in the
  slicer and the error accumulator have the same next state as the count registers, and
  synthesis merges them. Compared from random start states, the merged registers then
  differ from the RTL's. Both gate simulations of the bench pass.
- electrical and slack each failed only on a pending row that no longer fails, and record
  on the missing ``runs/signoff.csv``.

Fixes for the next run: the clk_div4 gate moves up to the root buffer's net, the pclk
tree is delayed to the clk_core tree's latency, wide leaf nets are split, the shift hold
pass leaves ``scan_en`` free, a hold repair on the extracted routes follows detailed
routing in each mode, the configuration gets a func entry for ``scan_in`` and a
``[[retimed]]`` entry for the merged registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (estimated)
     - Run 6 (extracted, sign-off)
   * - setup, func SS
     - -0.42 ps after global route
     - +11.4 ps
   * - hold, func FF
     - +8.5 ps
     - -6.6 ps
   * - hold, shift SS
     - not timed
     - -288 ps
   * - clk_core insertion, SS
     - 484 to 588 ps
     - 401 ps (own report)
   * - clock slew at TT
     - not measured
     - 85.8 ps
   * - detailed route
     - killed, out of memory
     - 0 violations
   * - DRC, LVS
     - not run
     - pass

Not run: the hand-off views, and the bad-input runs of the own checks on this database.
