# Menkent-TCR

Menkent-TCR is the joint timing and carrier recovery block of one digital subcarrier of
a 200G coherent DSP. It resamples equalized dual-polarization samples at the recovered
symbol timing with a 64-phase polyphase interpolator, removes the carrier phase with
table lookups, slices 16QAM decisions, and closes both loops with one four-state
extended Kalman filter. It is written in SystemVerilog and implemented flat in ASAP7 at
1.0625 GHz, with eight SRAM macros, and the chip tiles it 16 times.

![Routed block, west pins at the left (run 8)](runs/r08-final.png)

**Status: the last signed-off commit is 2375cad; the present flow is not yet through a full
run, and release 1.0 is not made.** `make signoff` from a clean checkout of commit 2375cad
rebuilt the block from RTL to GDS, ran the project's own checks and their bad inputs,
wrote the hand-off views and ended with SIGNOFF PASS (run 9): setup is met by 14.2 ps and
hold by 2.5 ps in both modes at SS, TT and FF, DRC and LVS pass, IR drop is 2.45%, and
signoff/pending is empty. Since then the flow has gained a clock trunk along the centre
line (run 10: 327.1 ps of clk_core insertion at SS with estimated wires, judged only to
global route), the frozen outline in the block's settings, constraints read after the
parasitics in the routed repair, self-contained hand-off constraints and a timing-model
check. None of these has been through detailed routing and sign-off, so the figures
below are those of runs 8 and 9.

**RTL freeze.** The RTL is frozen at commit 06ff487, the last commit that changed it.
The first full pass to GDS and sign-off (run 6) called for no change to it. From the
freeze on, a change to the RTL needs a reason from a report, a review or a failing test,
given in its commit message.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| symbols out per polarization per clk_core cycle, 2.004 samples per symbol | at least 1.99 | 1.9961 | bench `workload`, sign-off of runs 8 and 9 |
| recovery loop latency | at most 28 cycles | 24 | bench `gaps`, same run |
| input-to-output latency spread over 20 reset releases | 0 | 0 | bench `resets`, same run |
| mutants caught, all / control | 85% / 70% | 30 of 30 / 20 of 20 | sign-off of run 9 (run 8, before the third acq_2004 segment: 29 of 30) |
| line / branch coverage | 90% / 90% | 97.8% / 96.5% | sign-off of run 9; both are part of CI |
| cells | about 50,000 planned, 150,000 in the netlist | 105,567 at synthesis, 108,685 placed | sign-off of run 8 |
| SLVT share | at most 25% | 11.36% | `scripts/vt_share.tcl`, run 8 |
| setup at SS, FF, TT in func and shift | no violation | +14.2 ps (func, SS) | sign-off of run 8 |
| hold at SS, TT, FF in func and shift | no violation | +2.5 ps (shift, FF) | same run |
| clk_core insertion delay, SS / FF | at most 350 ps | 345.0 / 255.2 ps | `scripts/clock_report.tcl`, run 8 |
| clk_div2, clk_div4 insertion delay, SS | at most 420 ps | 311.0, 335.2 ps | same run |
| skew within a domain, SS / FF | at most 80 ps | clk_core 45.8 / 49.3, clk_div2 6.5 / 7.2, clk_div4 25.7 / 23.5 ps | same run |
| skew between clk_core and divided-clock registers that exchange data, SS / FF | at most 80 ps | 19.8 / 7.7 (clk_div2), 25.0 / 41.0 ps (clk_div4) | same run |
| clock pin slew at TT | at most 60 ps | 34.2 ps | sign-off of run 8 |
| static IR drop, fed over the M9 block pins | at most 3% per rail | 2.45% (17.1 mV) | same run |
| power, workload run at 1.0625 GHz, TT | no limit | 50.4 mW: SRAM macros 31.1 (23.9 from their Liberty views, 7.2 the stated figures), clock tree 7.2, registers 7.1, other logic 4.9, with 1.4 of leakage among them | same run |
| DRC, LVS | no error beyond a stock block's | pass | same run |
| scan shift through every chain of the final netlist | every bit | 16 chains, 541 shift cycles, no error | `scripts/scan_shift_sim`, run 8 |

## Tools

The project needs the `signoff` command installed on the machine: its verdict is the
project's sign-off, and only SIGNOFF PASS counts as signed off. It also uses Yosys
(with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with numpy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

```
make ci
```

This regenerates one vector set and compares it with the committed one, runs
`signoff run signoff/menkent_tcr.toml --only lock,design,bench,mutants,coverage`, runs
the flow through global placement and scan stitching with the constraint, macro and
supply checks of both modes, runs `signoff run ... --early` on the placed database,
holds the placed design to the floorplan with `scripts/check_floorplan.tcl` and the
stitched chains with `scripts/check_scan.tcl`, and shows both checks failing on broken
copies (a bank turned; a synchronizer stage at a chain end and a pclk flop in a clk_core
chain). `.ci/run` calls it.

## Sign-off

```
make signoff
```

This rebuilds the block from a clean checkout to GDS (about two hours at eight threads,
with up to 31 GB during detailed routing, so one route at a time), runs the project's
own checks and their bad-input runs, writes the hand-off views and runs the whole
`signoff run signoff/menkent_tcr.toml`. The own checks cover what the sign-off tool does
not measure: a scan shift through every chain of the final netlist, a four-state reset
simulation, clock insertion delay and skew with extracted parasitics at SS and FF, the
SLVT share and the chains. The block is one flat level, so the sign-off's flat timing is
also its flat timing. The sign-off runs with `--record`, which writes its figures to
runs/signoff.csv, and `SIGNOFF_JOBS` sets its cores (run 8 used
`make signoff THREADS=8 SIGNOFF_JOBS=12`). A miss would stand in signoff/pending with its
figure; the list is empty since run 8. Run 9 took 1 h 54 min.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | the RTL, one module per file |
| model/ | the Python reference model and the vector generator (`make model`) |
| tb/ | the self-checking testbench, its vectors (generated by `make model`) and macro models |
| constraints/ | one SDC per mode, func and shift |
| flow/ | the Tcl flow library (flow/lib), the block's settings (flow/menkent_tcr) and the make fragments |
| scripts/ | the project's own checks: floorplan, scan chains, scan shift, reset X check, clock report, SLVT share |
| tests/cases/ | the scripts that make the bad inputs of the own checks |
| signoff/ | the sign-off configuration, the specification's locked limits, open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Open

- No full run of the present flow: the clock trunk, the hand-off constraint check
  (`make views`) and the timing-model check (`flow/model_check.mk`) have not run on a
  routed database of this flow. The two view checks passed on run 9's database, the
  model check only with models written without the port load, which `flow/lib/views.tcl`
  now drops.
- The routed buffer ECO stage (`flow/lib/route_eco_buffer.tcl`, run by `ECO_BUFFER=1`)
  stops in its detailed route with DRT-1231 on an untouched scan pin, twice, so the flow
  runs the flavor swaps alone. Its effect on wire and slack is not measured.
- The routed hold target is 10 ps. On run 9's routed database it took 225 and 8 swaps
  (func, shift) against 28 and 2 at 3 ps, with setup at SS unchanged, and left the worst
  FF hold at +2.5 ps, because the binding hops are ones the swaps may not touch.
- The flow's own shift sessions read the kit's clock gate Liberty with its when
  condition, which the sign-off drops.
- The register map and the RTL reset TIMING_SCALE to 0xF000 and TIMING_R to 0x0400_0000,
  while the Kalman filter section derives 0xF800 and 0x0200_0000 from the Gardner term's
  slope and spread. The vector sets write TIMING_R = 0x0200_0000 and a TIMING_SCALE for
  their own test signal (0xEF9E) before RUN, and release 1.0 keeps the register map's values. The
  bench's reset-value check follows the register map, and no run plays traffic on the
  reset values. Making them agree changes two reset constants of the frozen RTL, the
  register map and the bench, and needs a new pass from synthesis.
- clk_core insertion delay is 345.0 ps at SS against 350 ps, with little margin.
- Hold is met by 2.5 ps (run 9).
- The hand-off models give the symbol outputs their clock-to-output from clk_core, so the
  chip times them with a multicycle of two (integration notes, Hand-off views).
- The block is about twice its planned size, most of the excess in the Kalman filter.
- Synthesis merges the low bits of the carrier weight registers with the symbol count
  registers, whose next states are equal; the sign-off's RTL comparison lists them as
  moved registers and rests 1,822 of its 22,740 compare points on random cycles.
