Runs
====

Each row is a run that decided something. WNS is the worst setup slack of clk_core at
SS, and TNS the total over every clock. Placed figures use parasitics estimated from
placement and ideal clocks, and later ones the built tree with estimated parasitics.
Hold and overflow come from the stage that reports them, and from run 6 on the figures
are the sign-off's, with extracted parasitics. runs/signoff.csv is written by
``signoff run signoff/menkent_tcr.toml --record`` and holds the figures of the last
full sign-off that ``make signoff`` ran. Its menkent_tcr_eco rows
come the same way from ``make release-1.1`` (run 15), and its menkent_tcr_1125mhz rows
from the 1,125 MHz configuration in the same make as the menkent_tcr rows (run 28).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core
     - WNS clk_div4
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Core
   * - r01 trial placement
     - first integration
     - placement
     - -309.75 ps
     - -361.47 ps
     - -49,271.5 ps
     - not run
     - not run
     - not run
     - 68,784
     - 327.2 x 63.7 um
   * - r02 first synthesis
     - fcd7a35 and TAPS = 3
     - synthesis
     -
     -
     -
     -
     -
     -
     - 244,174 / 238,437
     -
   * - r03 placement
     - Kalman filter before its crossing fix
     - placement
     - -195.15 ps
     - -2229.24 ps
     - -836,630.7 ps
     - not run
     - not run
     - not run
     - 106,699
     - 383.9 x 75.1 um
   * - r04 CI placement
     - 686cc4f
     - placement
     - -22.75 ps
     - +170.08 ps
     - -426.9 ps
     - not run
     - not run
     - not run
     - 105,567
     - 382.6 x 74.8 um
   * - r05 first pass after placement
     - 686cc4f
     - global route (detailed route killed, out of memory)
     - -0.42 ps
     - +19.87 ps
     - -0.4 ps
     - +8.5 ps at FF (func), +6.46 ps at SS
     - 0
     - not run
     - 105,567 at synthesis
     - 382.6 x 74.8 um
   * - r06 first full pass and sign-off
     - 62abd6e constraints, flow without the clk_div4 gate move
     - GDS, full sign-off (failed: rtl, slack, clocks, sdc)
     - +11.4 ps
     - setup met
     - 0
     - -6.6 ps at FF (func), -288 ps at SS (shift)
     - 0
     - 0 beyond stock
     - 108,660 placed
     - 382.6 x 74.8 um
   * - r07 second full pass and sign-off
     - flow of the landing commit, swap guard 200 ps in the full run
     - GDS, full sign-off (open: setup -2.3 ps); committed flow re-timed
     - -2.3 ps (full run), met (committed flow)
     - met
     - -2.3 ps
     - +2.5 ps (full run), -0.95 ps at FF (committed flow)
     - 0
     - 0 beyond stock
     - 108,685 placed
     - 382.6 x 74.8 um
   * - r08 make signoff from a clean checkout
     - f1bdbea
     - GDS, own checks, views, full sign-off: SIGNOFF PASS
     - +14.2 ps (worst of every clock)
     - met
     - 0
     - +2.5 ps (shift FF)
     - 0
     - 0 beyond stock
     - 108,685 placed
     - 382.6 x 74.8 um
   * - r09 make signoff from a clean checkout
     - 2375cad
     - as run 8, with 30 of 30 mutants caught: SIGNOFF PASS
     - +14.2 ps (worst of every clock)
     - met
     - 0
     - +2.5 ps (shift FF)
     - 0
     - 0 beyond stock
     - 108,685 placed
     - 382.6 x 74.8 um
   * - r10 clock trunk (structure 2, not routed)
     - working tree after 274c417
     - global route
     - -0.54 ps
     - +2.04 ps
     - -1.1 ps
     - +9.40 ps (estimated)
     - 0
     - not routed
     - as run 9 plus the trunk
     - as run 9
   * - r11 first full run with the clock trunk
     - 6f19646
     - views and own checks; sign-off not run (hold miss after the swaps, buffer stage gated off)
     - +11.15 ps (route repair session, SS)
     - met
     - 0
     - -1.62 ps (shift FF)
     - 0
     - 0 after detailed route
     - 108,088 placed
     - 382.6 x 74.8 um
   * - r12 release 1.0
     - 6046fae (cloned at e2d2529), sign-offs of 4daa861's release target
     - SIGNOFF PASS, recorded and under the release bars
     - +11.3 ps (worst of every clock)
     - met
     - 0
     - +8.7 ps (SS and TT)
     - 0
     - 0 beyond stock
     - 108,091 placed
     - 382.6 x 74.8 um
   * - r13 release 1.0, one make release
     - a877020
     - SIGNOFF PASS, recorded and under the release bars; same final database as r12
     - +11.3 ps (worst of every clock)
     - met
     - 0
     - +8.7 ps (SS and TT)
     - 0
     - 0 beyond stock
     - 108,091 placed
     - 382.6 x 74.8 um
   * - r14 release 1.1 reset value ECO, development runs
     - 7b6a8df and its successor, working build
     - ECO routed three ways; not signed off (goals or routing check fail)
     - +11.29 ps (held and mended route)
     - met
     - 0
     - +8.75 ps (TT)
     - 0
     - 0 beyond stock (whole-block route)
     - 108,095 placed
     - 382.6 x 74.8 um
   * - r15 release 1.1, clean make release-1.1
     - c38855e
     - SIGNOFF PASS of the ECO's configuration, recorded and under the release bars
     - +11.31 ps (worst of every clock)
     - met
     - 0
     - +8.72 ps (TT)
     - 0
     - 0 beyond stock
     - 108,095 placed
     - 382.6 x 74.8 um
   * - r16 centre-fed clk_core tree against release 1.0's trunk (not routed)
     - 1321f3a
     - global route
     - -4.09 ps (trunk on the same database: -2.09 ps)
     - +2.35 ps
     - -7.9 ps
     - +9.92 ps (estimated)
     - 0
     - not routed
     - 107,618 placed
     - 382.6 x 74.8 um
   * - r17 first detailed route of the centre-fed tree, stopped
     - 1321f3a
     - detailed route, not converged (24 violations, node buffers on two trig tables)
     - not extracted
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 24 routing violations at the stop
     - 107,618 placed
     - 382.6 x 74.8 um
   * - r18 fixed clock stage routed, stopped in the buffer stage
     - 25e6e74
     - detailed route (0 violations) and routed repair up to the buffer stage's route
     - -3.46 ps routed, +2.68 ps after the buffer stage (-8.42 ps at global route)
     - not extracted
     - -23.7 ps at global route
     - -12.20 ps (FF) before the routed repair
     - 0
     - 0 routing violations
     - 107,722 at global route
     - 382.6 x 74.8 um
   * - r19 gated branches built by the clock stage, to sign-off (fail: two nodes off their rows, three scan enable slews)
     - 25a78c7
     - sign-off
     - +17.58 ps
     - met
     - 0
     - +9.41 ps (FF)
     - 0
     - 0 beyond stock
     - 107,134 placed
     - 382.6 x 74.8 um
   * - r20 fixed flow routed, stopped in the buffer stage's route at the session's end
     - 23e8643
     - detailed route (0 violations) and routed repair up to the buffer stage's route
     - +5.89 ps routed, +15.65 ps after the buffer stage's resizing (-0.40 ps at global route)
     - not extracted
     - -0.4 ps at global route
     - -11.15 ps (FF, shift) before the routed repair
     - 0
     - 0 routing violations
     - 110,566 at global route
     - 382.6 x 74.8 um
   * - r21 balance target held at the latest unpadded sink (10 ps guard), to detailed route
     - b8dbbcb
     - detailed route (0 violations); routed clk_core insertion 286.0 ps at SS
     - -0.84 ps at global route
     - 22.77 ps at global route
     - -2.3 ps at global route
     - not run
     - 0
     - 0 routing violations
     - 106,890 at global route (legalised cells)
     - 382.6 x 74.8 um
   * - r22 release 1.2, one make release on an earlier machine, record lost
     - b8dbbcb
     - SIGNOFF PASS, recorded and under the release bars; the machine was shut down before the record landed, and its build is lost
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - 382.6 x 74.8 um
   * - r23 release 1.2, one make release
     - b8dbbcb
     - SIGNOFF PASS, recorded and under the release bars; clk_core insertion 286.1 ps at SS
     - +16.3 ps (worst of every clock)
     - met
     - 0
     - +10.0 ps (FF)
     - 0
     - 0 beyond stock
     - 106,926 placed
     - 382.6 x 74.8 um
   * - r23 trial at 1,125 MHz (r23-1125mhz-trial), run 23's final database timed again
     - b8dbbcb with the 1,125 MHz constraints
     - timing, power and IR of the sign-off at 1,125 MHz
     - -89.0 ps at 1,125 MHz (clk_div4 path; clk_core -35.9 ps)
     - -89.0 ps
     - -8,420 ps
     - +10.0 ps (FF)
     - 0
     - not run
     - 106,926 placed
     - 382.6 x 74.8 um
   * - r24 closure at 1,125 MHz (r24-1125mhz-closure), advance_active flops without names
     - working build before 40b456a
     - final database and GDS; timing, power and IR of both sign-offs pass, hold +8.66 ps at FF
     - +15.01 ps at 1,125 MHz, +67.30 ps at 1,062.5 MHz (worst of every clock)
     - met
     - 0
     - +8.66 ps (FF)
     - 0
     - not run (router 0)
     - 109,208 at global route
     - 382.6 x 74.8 um
   * - r25 with the Kalman saturation change
     - working build before 40b456a
     - global route
     - -0.42 ps (estimated)
     - +0.05 ps
     - -0.8 ps
     - +24.4 ps
     - 0
     - not run
     - 109,640 at global route
     - 382.6 x 74.8 um
   * - r26 with every flop name kept
     - 40b456a
     - global route
     - -0.09 ps (estimated)
     - +4.17 ps
     - -0.1 ps
     - +25.3 ps
     - 0
     - not run
     - 109,299 at global route
     - 382.6 x 74.8 um
   * - r27 release 1.3 (r27-release-1-3), acquisition repair
     - 48db356 (flow stages from the tree of 7e96d16)
     - SIGNOFF PASS at 1,062.5 and 1,125 MHz, recorded and under the release bars
     - +15.43 ps at 1,125 MHz, +67.72 ps at 1,062.5 MHz
     - met
     - 0
     - +9.96 ps (FF)
     - 0
     - pass
     - 107,584 at synthesis, 110,442 placed
     - 382.6 x 74.8 um
   * - r28 release 1.4 (r28-one-component-observation), carrier observation from one
       component per polarization
     - fee9850 (flow stages at bb63e66, same flow inputs)
     - SIGNOFF PASS at 1,062.5 and 1,125 MHz, recorded and under the release bars
     - +15.13 ps at 1,125 MHz, +67.42 ps at 1,062.5 MHz
     - met
     - 0
     - +9.55 ps (FF)
     - 0
     - pass
     - 108,952 at synthesis, 112,209 placed
     - 382.6 x 74.8 um
   * - r29 layout of 881772b (r30-settled-hold), timing hold ended by the settled count
     - 881772b (release make at 99ce747)
     - both recorded sign-offs SIGNOFF PASS; make release stopped at the clock layer
       check (clkspine_net_0 87% on M6)
     - +15.05 ps at 1,125 MHz, +67.34 ps at 1,062.5 MHz
     - met
     - 0
     - +4.02 ps (FF)
     - 0
     - pass
     - 109,402 at synthesis, 112,713 placed
     - 382.6 x 74.8 um
   * - r30 release 1.5 (r30-settled-hold), run 29's build with the spine routed again in
       the ECO stage
     - 78bf6a1 (stages up to the swaps from run 29)
     - SIGNOFF PASS at 1,062.5 and 1,125 MHz, recorded and under the release bars
     - +15.05 ps at 1,125 MHz, +67.34 ps at 1,062.5 MHz
     - met
     - 0
     - +4.02 ps (FF)
     - 0
     - pass
     - 109,402 at synthesis, 112,713 placed
     - 382.6 x 74.8 um
