# Menkent-TCR

Menkent-TCR is the joint timing and carrier recovery block of one digital subcarrier of
a 200G coherent DSP. It resamples equalized dual-polarization samples at the recovered
symbol timing with a 64-phase polyphase interpolator, removes the carrier phase with
table lookups, slices 16QAM decisions, and closes both loops with one four-state
extended Kalman filter. It is written in SystemVerilog and implemented flat in ASAP7 at
1.0625 GHz, with eight SRAM macros, and the chip tiles it 16 times.

![Routed block, west pins at the left (run 8)](runs/r08-final.png)

**Status: signed off.** `make signoff` from a clean checkout of commit 2375cad rebuilt
the block from RTL to GDS, ran the project's own checks and their bad inputs, wrote the
hand-off views and ended with SIGNOFF PASS (run 9, which repeats run 8 of commit f1bdbea
with the bench segment that catches the last mutant): setup is met by 14.2 ps and hold by
2.5 ps in both modes at SS, TT and FF, DRC and LVS pass, IR drop is 2.45%, and
signoff/pending is empty.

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
| power, workload run at 1.0625 GHz, TT | no limit | 50.4 mW, of which SRAMs 31.1 mW | same run |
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

- The register map and the RTL reset TIMING_SCALE to 0xF000 and TIMING_R to 0x0400_0000,
  while the Kalman filter section derives 0xF800 and 0x0200_0000 from the Gardner term's
  slope and spread, and the model and every vector set write those before RUN. The
  bench's reset-value check follows the register map, and no run plays traffic on the
  reset values. Making them agree changes two reset constants of the frozen RTL, the
  register map and the bench, and needs a new pass from synthesis.
- clk_core insertion delay is 345.0 ps at SS against 350 ps, with little margin.
- Hold is met by 2.5 ps. The routed repair swaps cells to slower flavors only, so a miss
  on a scan hop whose launching flop has less than 50 ps of functional setup slack at SS
  would still need a routed buffer ECO, which the flow does not have.
- The routed repair's own sessions read the port budgets before the extracted parasitics,
  so they judge paths from ports a few picoseconds apart from the sign-off (a scan_in hop
  at -2.4 ps there is +2.5 ps in the sign-off). Such a path only takes extra swaps.
- The hand-off models give the symbol outputs their clock-to-output from clk_core, so the
  chip times them with a multicycle of two (integration notes, Hand-off views).
- The block is about twice its planned size, most of the excess in the Kalman filter.
- Synthesis merges the low bits of the carrier weight registers with the symbol count
  registers, whose next states are equal; the sign-off's RTL comparison lists them as
  moved registers and rests 1,822 of its 22,740 compare points on random cycles.
