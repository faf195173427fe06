# Menkent-TCR

Menkent-TCR is the joint timing and carrier recovery block of one digital subcarrier of
a 200G coherent DSP. It resamples equalized dual-polarization samples at the recovered
symbol timing with a 64-phase polyphase interpolator, removes the carrier phase with
table lookups, slices 16QAM decisions, and closes both loops with one four-state
extended Kalman filter. It is written in SystemVerilog and implemented flat in ASAP7 at
1.0625 GHz and at a second speed grade of 1.125 GHz, with eight SRAM macros, and the chip
tiles it 16 times.

![Clock trees of the centre-fed clk_core tree and SRAM macros of the routed block, west pins at the left (run 30, release 1.5)](runs/r30-overview.png)

The picture is release 1.5's final database (run 30): the spine and balanced tree along
the centre line feed eight band taps. Release 1.4's is runs/r28-overview.png and release
1.3's runs/r27-overview.png. Release 1.0's west-fed trunk is in runs/r12-overview.png and
its full routed layout in runs/r12-final.png.

**Release 1.5 is commit 78bf6a1 with run 30, signed off at 1,062.5 MHz and at 1,125 MHz.**
It mends the timing acquisition in the RTL (86ec668 and 881772b). The Kalman filter
holds the timing covariance at its start value while the strobe margin's eight-block
average is negative, until a settled count has seen 32 valid blocks in a row with a
non-negative average, and never after that until the next start. The hold of release 1.4
ended at the 64th valid block whatever the margin showed, and about one start in a
hundred near half a symbol stayed at the Gardner detector's unstable zero. A six-bit
count replaces a seven-bit one. No port, pin, outline, memory or cycle of latency
changes, and the carrier observation and the offset loop stay as in release 1.4. The
bench judges the repair on acq_2004 segment 16, a half-symbol start that never comes
right with release 1.4's hold, and segments 17 to 19, which fail a hold that ignores the
settled count or ends one block early or late (Testbench). The model's half-symbol study
of 1,200 starts gives every decision right by block 147 in all but one start (Open).
The layout is run 29 of 881772b with the routed ECO stage of 78bf6a1 run again (run 30),
because the detailed route of run 29 left a spine net on four M6 rows, which the clock
layer check rejects. `make gds THREADS=14 ROUTE_THREADS=12` at 881772b and at 78bf6a1,
then `make release THREADS=14 ROUTE_THREADS=12 SIGNOFF_JOBS=12`, in one clean clone
with the specification's lock folder beside it, gave SIGNOFF PASS in both recorded
sign-offs (28 checks each) and again in both under the release bars with the record
compared (29 checks each; run 30, runs/r30-settled-hold.rst). Setup
at SS is met by 15.05 ps at 1,125 MHz and 67.34 ps at 1,062.5 MHz, hold by 4.02 ps at
FF, power is 53.03 and 50.86 mW, IR drop 2.56 and 2.45%, and DRC and LVS pass on the
frozen 384.75 x 76.95 um die. clk_core insertion (287.0 ps) and skew (32.4 ps) at SS meet
the targets that release 1.2 set for itself again. No ECO or metal patch of an earlier
layout applies to this new layout; the only such patch, release 1.1's, stays at c38855e
(eco/reset_values.patch). What stays open is under Open.

**Release 1.4 is commit fee9850 with run 28, signed off at 1,062.5 MHz and at 1,125 MHz.**
It mends the acquisition repair of release 1.3 in the RTL (c4e2391 and bb63e66). The
slicer takes the carrier error from one real component of each polarization, X's
imaginary and Y's real component, on the diagonal symbols that its ring selection keeps.
The offset tracker's step is doubled, so the reset OFFSET_GAIN again gives a time
constant of about 128 blocks. The timing covariance is held at its start value only while
an eight-block average of the strobe margin shows the strobes more than a quarter symbol
off, within the first 64 valid blocks. The slicer registers SLICER_SCALE and its levels
itself. No port, pin, outline, memory or cycle of latency changes. Both loops acquire
from any carrier and timing phase within 300 blocks at the stated offsets (Kalman filter
section), and the bench judges the observation, the offset time constant and the timing
acquisition (Testbench, Telemetry). `make gds THREADS=14 ROUTE_THREADS=12` and then `make
release THREADS=14 ROUTE_THREADS=12 SIGNOFF_JOBS=12` in a clean clone, with the
specification's lock folder beside it, gave SIGNOFF PASS in both recorded sign-offs (28
checks each) and again in both under the release bars with the record compared (29 checks
each; run 28, runs/r28-one-component-observation.rst).
Setup at SS is met by 15.13 ps at 1,125 MHz and 67.42 ps at 1,062.5 MHz, hold by 9.55 ps
at FF, power is 53.13 and 50.95 mW, IR drop 2.56 and 2.44%, and DRC and LVS pass on the
frozen 384.75 x 76.95 um die. clk_core insertion (292.2 ps) and skew (51.1 ps) at SS miss
the targets that release 1.2 set for itself and meet the specification's. The layout is a
new run from the RTL, so no ECO or metal patch of an earlier layout applies to it; the
only such patch, release 1.1's, stays at c38855e (eco/reset_values.patch). What stays open
is under Open.

**Release 1.3 is commit 48db356 with run 27, signed off at 1,062.5 MHz and at 1,125 MHz.**
It closes one layout at clk_core 1,125 MHz (888.889 ps) and signs the same final database
off at both grades: the specification's 1,062.5 MHz with signoff/menkent_tcr.toml and
1,125 MHz with signoff/menkent_tcr_1125mhz.toml (Speed grades in the specification). No
port, pin, outline, memory or cycle of latency changes. It also repairs the acquisition of
both loops: the slicer observes the carrier phase from the diagonal symbols, which has no
false lock point within a quarter turn, the timing loop keeps its start gain for the first
64 valid blocks so that a start near half a symbol of timing error pulls in, and TIMING_P0
and CARRIER_R reset to 0x0800_0000 and 0x0000_2986. Both loops acquire from any carrier
and timing phase within 300 blocks at the stated offsets (Kalman filter section). `make
gds THREADS=14 ROUTE_THREADS=12` and then `make release THREADS=14 ROUTE_THREADS=12
SIGNOFF_JOBS=12` in the checkout, with the specification's lock folder beside it, gave
SIGNOFF PASS in both recorded sign-offs (28 checks each) and again in both under the
release bars with the record compared (29 checks each; run 27, runs/r27-release-1-3.rst).
Setup at SS is met by 15.43 ps at 1,125 MHz and 67.72 ps at 1,062.5 MHz, hold by 9.96 ps
at FF, power is 52.53 and 50.38 mW, IR drop 2.56 and 2.45%, and DRC and LVS pass on the
frozen 384.75 x 76.95 um die. What stays open is under Open.

**Release 1.2 is commit b8dbbcb with run 23, signed off.** It feeds the clk_core tree
from the centre of the strip (plan section "Release 1.2: the centre-fed clk_core tree")
and carries release 1.1's reset values of TIMING_SCALE and TIMING_R in the RTL, model,
documents and the locked testbench. From release 1.1 only the clock tree and the flow
change: no port, pin, outline or function. A spine on M6 runs from the clk_core mux to a
centre node, a balanced tree of nodes reaches eight band taps, every clock gate has a
copy in each band that its registers reach, the clock stage builds the branches below
the gates itself, and the balancing pads a branch only up to the latest register
without a delay buffer, less a 10 ps guard. Hold is repaired at FF, SS and TT. One `make
release THREADS=8 SIGNOFF_JOBS=12` on a clean clone of b8dbbcb, with the locked limits,
testbench and pending list beside it, ran from RTL to GDS, through the project's own
checks and their bad inputs and the hand-off views with their checks, and gave SIGNOFF
PASS in the recorded sign-off (28 checks) and again under the release bars with the
lock, the goals and the record compared (29 checks; run 23,
runs/r23-release-1-2.rst). clk_core insertion is 286.1 ps at SS (release 1.0: 321.8 ps),
skew 29.1 ps (57.3), with 42 balancing delay buffers in the clk_core tree (374 for
release 1.0's structure on run 16's scan database); setup is met by 16.3 ps at SS and
hold by 10.0 ps at FF, power is 49.50 mW with 6.35 mW in the clock tree, IR drop 2.45%,
and DRC and LVS pass on the frozen 384.75 x 76.95 um die. Run 22, the same make on an
earlier machine, also gave SIGNOFF PASS in both sign-offs, but that machine was shut
down before its record landed and its build is lost. What stays open is under Open.

**Release 1.1 is commit c38855e with run 15, signed off.** It changes only the reset
values of TIMING_SCALE and TIMING_R, to the 0xF800 and 0x0200_0000 that the Kalman filter
section of the specification derives, by an ECO on release 1.0's routed database: four
cells beside three flops and ten nets routed again, with no port, pin, placement, clock
tree or power grid change and no timing model change beyond the figures. One `make -j 2
release-1.1 THREADS=8 SIGNOFF_JOBS=12` on a clean clone with run 13's build gave SIGNOFF
PASS in the recorded sign-off of signoff/menkent_tcr_eco.toml (29 checks, [frozen]
applicable, the die goal and the ECO's goals in force) and under the release bars with
the record compared (30 checks; run 15, runs/r15-release-1-1.rst). Setup at SS is met by
11.313 ps. Hold ends at 8.726 ps at SS and 8.717 ps at TT, 0.008 and 0.013 ps under
release 1.0's, because the patch redraws wires under the clk_core trunk; that misses the
plan's bar and is listed under Open. The patch, eco/reset_values.patch at that commit, is
folded into the head for release 1.2. The detailed route
stops with DRT-1231 unless net9036 loses its wires first; the cause is a wire of that
pin's own net split on a gcell line over the pin in release 1.0's database (run 14), and
the ECO removes that net's wires as a workaround.

**Release 1.0 is commit a877020 with run 13, signed off.** One `make release THREADS=8
SIGNOFF_JOBS=12` on a clean clone ran from RTL to GDS, through the project's own checks
and their bad inputs and the hand-off views with their checks, and gave SIGNOFF PASS in
the recorded sign-off (28 checks) and again under the release bars, with the locked
limits and the record compared (29 checks; run 13, runs/r13-release-confirmation.rst).
Setup is met by 11.3 ps and hold by 8.7 ps in both modes at SS, TT and FF, the die is the
frozen 384.75 x 76.95 um, DRC and LVS pass, IR drop is 2.45%, and signoff/pending is
empty. The clk_core trunk gives 321.8 ps of insertion at SS. Run 13 repeated run 12
(commit 4daa861, runs/r12-release.rst) exactly: its final database, netlist, DEF,
abstract and timing models are the same byte for byte, and both sign-offs gave the same
figures. Since then the RTL, constraints, clock stage and global route stage have changed for
releases 1.1 and 1.2, so release 1.0 is rebuilt from its own commit (Earlier releases). The items under Open stay open in this release.

**RTL freeze.** The RTL was frozen at commit 06ff487. The first full pass to GDS and
sign-off (run 6) called for no change to it. From the freeze on, a change to the RTL needs
a reason from a report, a review or a failing test, given in its commit message. The RTL
changes since the freeze are:

- 42a63f1, release 1.1's reset values of TIMING_SCALE and TIMING_R
- 40b456a, the Kalman update's saturation decided before its normalizing shift
- 9b93704 and 7e96d16, the slicer's carrier observation from the diagonal symbols, the timing
  loop's start gain held for 64 blocks, and the reset values of TIMING_P0 and CARRIER_R
  (false carrier lock and slow timing pull-in)
- c4e2391 and bb63e66, the carrier observation from one real component of each
  polarization on the diagonal symbols, the offset tracker's step doubled, the timing hold
  gated by the strobe margin, and the slicer's own SLICER_SCALE registers (the observation
  used both components, the offset loop and timing acquisition were slower than stated,
  and the first layout of c4e2391 missed setup in the slicer)
- 86ec668 and 881772b, the timing hold kept while the strobe margin's average is negative
  until it has been non-negative for 32 valid blocks in a row, in place of the end at 64
  valid blocks (about one start in a hundred near half a symbol still hung)

## Targets

The figures are release 1.5's, from run 30 (`make release` of 78bf6a1): the sign-off's
reports of its recorded runs at both grades, the project's own checks and the clock
report on the final database. Release 1.4's figures are in
runs/r28-one-component-observation.rst and, beside run 30's, in runs/r30-settled-hold.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| symbols out per polarization per clk_core cycle, 2.004 samples per symbol | at least 1.99 | 1.9961 | bench `workload`, sign-offs of run 30 |
| recovery loop latency | at most 28 cycles | 24 | bench `gaps`, same runs |
| input-to-output latency spread over 20 reset releases | 0 | 0 | bench `resets`, same runs |
| acquisition from any carrier and timing phase, 200 ppm, 5e-4 turns per symbol | within 300 blocks | every decision right by block 162 of 200 random starts (model, median 32); by block 147 in 1,199 of 1,200 half-symbol starts, and one start with a single wrong decision in block 392 (missed, Open); acq_2004 segments 3, 4 and 16 right from blocks 32, 58 and 115 | model/acquisition_study.py and `--half` on 881772b; bench `acq_2004`, run 30 |
| mutants caught, all / control | 85% / 70% | 100% / 100% | sign-offs of run 30 |
| line / branch coverage | 90% / 90% | 97.9% / 96.7% at both grades | sign-offs of run 30; both are part of CI |
| die area, frozen outline | 29,606 to 29,607 um2 | 29,606.5 um2 (384.75 x 76.95 um) | same runs |
| cells | about 50,000 planned, 150,000 in the netlist | 109,402 at synthesis, 112,713 placed | same runs |
| SLVT share | at most 25% | 11.59% | `scripts/vt_share.tcl`, run 30 |
| setup at SS, FF, TT in func and shift | no violation | +15.05 ps at 1,125 MHz, +67.34 ps at 1,062.5 MHz (func, SS) | sign-offs of run 30 |
| hold at SS, TT, FF in func and shift | no violation | +4.02 ps (func and shift, FF) | same runs |
| clk_core insertion delay, SS / FF | at most 350 ps | 287.0 / 204.2 ps | `scripts/clock_report.tcl`, run 30 |
| clk_div2, clk_div4 insertion delay, SS | at most 420 ps | 281.2, 289.2 ps | same run |
| skew within a domain, SS / FF | at most 80 ps | clk_core 32.4 / 28.1, clk_div2 2.9 / 2.6, clk_div4 33.0 / 18.4 ps | same run |
| skew between clk_core and divided-clock registers that exchange data, SS / FF | at most 80 ps | 24.4 / 14.3 (clk_div2), 20.2 / 14.9 ps (clk_div4) | same run |
| clock pin slew at TT | at most 60 ps | 42.2 ps | sign-offs of run 30 |
| static IR drop, fed over the M9 block pins | at most 3% per rail | 2.45% at 1,062.5 MHz, 2.56% at 1,125 MHz | same runs |
| power, workload run, TT | no limit | 50.86 mW at 1,062.5 MHz (SRAM macros 31.1, clock tree 6.8, registers 7.6, other logic 5.4, leakage 1.4 among them); 53.03 mW at 1,125 MHz (clock tree 7.2) | same runs |
| DRC, LVS | no error beyond a stock block's | pass | same runs |
| scan shift through every chain of the final netlist | every bit | 16 chains, 559 shift cycles, no error | `scripts/scan_shift_sim`, run 30 |

Releases 1.2 and 1.3 add targets of their own, and releases 1.4 and 1.5 are held to them. The sign-off goals are in
signoff/menkent_tcr.toml; the others are read from the clock report and the sign-off's
power figures.

| Target | Limit | Release 1.2 (run 23) | Release 1.3 (run 27) | Release 1.4 (run 28) | Release 1.5 (run 30) |
|---|---|---|---|---|---|
| clk_core insertion delay at SS | at most 290 ps | 286.1 ps | 288.0 ps | 292.2 ps, missed | 287.0 ps |
| clk_core skew at SS | at most 50 ps | 29.1 ps | 38.0 ps | 51.1 ps, missed | 32.4 ps |
| clock tree power at the workload, TT, 1,062.5 MHz | under 6.98 mW | 6.35 mW | 6.74 mW | 6.89 mW | 6.79 mW |
| setup at SS, sign-off goal, 1,062.5 MHz | at least 11.29 ps | 16.35 ps | 67.72 ps | 67.42 ps | 67.34 ps |
| power at the workload, sign-off goal, 1,062.5 MHz | at most 52.0 mW (release 1.2: under 50.11) | 49.50 mW | 50.38 mW | 50.95 mW | 50.86 mW |
| setup at SS at 1,125 MHz | no violation | -89.0 ps (trial of run 23's database) | +15.43 ps | +15.13 ps | +15.05 ps |

## Tools

The project needs the `signoff` command installed on the machine: its verdict is the
project's sign-off, and only SIGNOFF PASS counts as signed off. It also uses Yosys
(with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with numpy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

```
make ci
```

This regenerates one vector set and compares it with the committed one, runs the lock
and design checks of both configurations, runs
`signoff run signoff/menkent_tcr.toml --only lock,design,bench,mutants,coverage`, runs
the flow through global placement and scan stitching with the constraint, macro and
supply checks of both modes (functional mode with the SDC of each grade), runs
`signoff run ... --early` of both configurations on the placed database,
holds the placed design to the floorplan with `scripts/check_floorplan.tcl` and the
stitched chains with `scripts/check_scan.tcl`, and shows both checks failing on broken
copies (a bank turned; a synchronizer stage at a chain end and a pclk flop in a clk_core
chain). `.ci/run` calls it. It installs any missing tool from the distribution (apt
packages, after `apt-get update`) and sets HOME when the runner gives none. On a clean
clone of 6e85d40, started with an empty HOME beside run 28's detailed route, it passed in
1,605 s (27 min); every tool was present, so nothing was installed. Placement takes most
of it (1,076 s), then the three constraint checks of the placed database (func at each
grade and shift, 217 s), synthesis (145 s), and scan stitching with its check and the
two early checks side by side. A clone of 4c55805 passed in 1,418 s (placement 943 s) on
an otherwise idle machine, and a clone of 99ce747, with acq_2004's segments 16 to 19,
passed in 1,755 s beside run 29's sign-offs and run 30's ECO stages. A clone of b6d470e,
the release 1.5 record, passed in 1,428 s on an otherwise idle machine. The sign-off's
lock, design, bench, coverage and mutant checks (about 4 min) run beside synthesis. The
requirements aim at 20 minutes; placement alone is past that on this machine.

## Sign-off

```
make signoff
```

This rebuilds the block from a clean checkout to GDS (3 h 45 min in run 13 at
eight threads, 3 h 48 min in run 23 on a machine with slower cores, 2 h 12 min in run 27
1 h 53 min in run 28 and 1 h 49 min in run 29 with `THREADS=14 ROUTE_THREADS=12`, with up to 33 GB during each detailed route, so one
route at a time), runs the project's
own checks and their bad-input runs, writes the hand-off views and runs the whole
`signoff run` of both configurations, side by side, each with half of `SIGNOFF_JOBS` and
an output folder of its own, while the own checks and views run beside them. Both write
runs/signoff.csv at their ends, and make then checks that the file holds rows of both.
The 1,125 MHz configuration reads build/design_1125mhz.json, which
`scripts/grade_design.py` writes from design.json with clk_core at 0.888889 ns, so its
bench runs and power workload are clocked at that grade. The own checks cover what the sign-off tool does
not measure: a scan shift through every chain of the final netlist, a four-state reset
simulation, clock insertion delay and skew with extracted parasitics at SS and FF, the
SLVT share and the chains. The block is one flat level, so the sign-off's flat timing is
also its flat timing. The sign-off runs with `--record`, which writes its figures to
runs/signoff.csv, and `SIGNOFF_JOBS` sets its cores (runs 12, 13 and 23 used
`THREADS=8 SIGNOFF_JOBS=12`, runs 27 to 30 `THREADS=14 ROUTE_THREADS=12 SIGNOFF_JOBS=12`). `make release` runs the same and then both sign-offs again
with `--release`, side by side, which compares the figures with the record and fails on any open item.
A miss stands in signoff/pending with its figure and cause. The list was empty from run
8 to release 1.1, held release 1.2's misses from run 19 until commit b8dbbcb, and is empty for
releases 1.2 to 1.5. Run 13, one `make release`, took 4 h 19 min from the clone to the end of
the release sign-off, of which 55 min were the routed buffer stage's two detailed routes
and 67 min the two sign-offs. Run 23 took 6 h 18 min, of which 96 min were the detailed
route, 54 min the buffer stage's route and 78 min the two sign-offs. Run 27 took 3 h 20
min for both grades, of which 35 min were the detailed route, 35 min the buffer stage's
two route tries, 23 min the two recorded sign-offs side by side and 26 min the two
release sign-offs. Run 28 took 3 h 4 min, of which 29 min were the detailed route, 33 min
the buffer stage's two route tries, 22 min the two recorded sign-offs and 22 min the two
release sign-offs. Run 29's make gds took 1 h 49 min, of which 30 min were the detailed
route and 33 min the buffer stage's two route tries. Run 30's make gds from the ECO
stages took 37 min (31 min the two route tries) and its make release 62 min, of which 22
min were the two recorded sign-offs and 22 min the two release sign-offs.

## Earlier releases

```
scripts/rebuild_release a877020 release FOLDER THREADS=8 SIGNOFF_JOBS=12
scripts/rebuild_release c38855e release-1.1 FOLDER THREADS=8 SIGNOFF_JOBS=12
scripts/rebuild_release b8dbbcb release FOLDER THREADS=8 SIGNOFF_JOBS=12
scripts/rebuild_release 48db356 release FOLDER THREADS=14 ROUTE_THREADS=12 SIGNOFF_JOBS=12
scripts/rebuild_release fee9850 release FOLDER THREADS=14 ROUTE_THREADS=12 SIGNOFF_JOBS=12
scripts/rebuild_release 78bf6a1 release FOLDER THREADS=14 ROUTE_THREADS=12 SIGNOFF_JOBS=12
```

Releases 1.0 to 1.5 are rebuilt from their own commits. The script clones the
repository into FOLDER/menkent, which must be new or empty, checks out the commit and runs
the make target there with the arguments that follow it. HOME is set under FOLDER when it
is empty, and `--no-make` as the first argument stops after the checkout.

The script places a lock folder beside the clone with the contents of the release, and it
stops with an error on any other commit. The commits of releases 1.0 and 1.1 carry release
1.0's testbench, not the locked testbench of release 1.1, so their lock folder holds only
the specification's limits, which are unchanged since release 1.0. Release 1.2 was made
beside the limits, the locked testbench and the pending list (run 23), and its lock folder
holds those three. It leaves out the limits of the 1,125 MHz grade, because b8dbbcb has no
such file and the lock check fails on a locked file that the checkout lacks. The lock
folders of releases 1.3 to 1.5 hold the limits of both grades, the macro models and the
pending list, because their testbench and vectors were opened for the acquisition
repairs. The limits are
copied from the checkout that the script runs from, the testbench and macro models from
the release commit itself, and the pending list is written as its locked content, a single
`*`.

The lock check (`signoff run signoff/menkent_tcr.toml --only lock`) was run in scratch
clones made with `--no-make`. Beside a full copy of the lock folder it failed on release
1.0's testbench at both earlier commits, and with the 1,125 MHz limits added to release
1.2's lock folder it fails at b8dbbcb. Release 1.2's lock folder made with the head's
testbench, as the script did before it took the testbench from the release commit, fails
as well. The make was not run at any of these commits for this text; release 1.3's make
is run 27, release 1.4's is run 28 and release 1.5's is runs 29 and 30, made in a clean
clone beside a copy of the specification's lock folder.

| Folder | Commit | Lock folder | Configuration | Lock check |
|---|---|---|---|---|
| release_1_0 | a877020 | limits only | signoff/menkent_tcr.toml | PASS, 2 of 2 items |
| release_1_1 | c38855e | limits only | signoff/menkent_tcr.toml | PASS, 2 of 2 items |
| release_1_1 | c38855e | limits only | signoff/menkent_tcr_eco.toml | PASS, 1 of 1 item |
| release_1_0_full_lock | a877020 | full copy | signoff/menkent_tcr.toml | FAIL, 8 of 123 locked files missing or changed (the testbench and the seven reset_defaults vector files) |
| release_1_1_full_lock | c38855e | full copy | signoff/menkent_tcr.toml | FAIL, the same 8 files |
| release_1_2 | b8dbbcb | limits, testbench, pending list | signoff/menkent_tcr.toml | PASS, 3 of 3 items |
| release_1_2_with_1125 | b8dbbcb | the same and the 1,125 MHz limits | signoff/menkent_tcr.toml | FAIL, 1 of 124 locked files missing or changed (signoff/menkent_tcr_1125mhz.limits.toml) |
| release_1_2_head_testbench | b8dbbcb | limits, the head's testbench (the script before this fix), pending list | signoff/menkent_tcr.toml | FAIL, 80 of 147 locked files missing or changed |
| release_1_3 | 48db356 | limits of both grades, macro models, pending list (equal to the specification's lock folder) | signoff/menkent_tcr.toml and menkent_tcr_1125mhz.toml | PASS, 3 of 3 items each |
| release_1_4 | fee9850 | the same (equal to the specification's lock folder) | signoff/menkent_tcr.toml and menkent_tcr_1125mhz.toml | PASS, 3 of 3 items each |
| release_1_5 | 78bf6a1 | the same (equal to the specification's lock folder) | signoff/menkent_tcr.toml and menkent_tcr_1125mhz.toml | PASS, 3 of 3 items each |

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | the RTL, one module per file |
| model/ | the Python reference model and the vector generator (`make model`) |
| tb/ | the self-checking testbench, its vectors (generated by `make model`) and macro models; only the macro models are locked |
| constraints/ | one SDC per mode, func and shift |
| flow/ | the Tcl flow library (flow/lib), the block's settings (flow/menkent_tcr) and the make fragments |
| scripts/ | the project's own checks: floorplan, scan chains, scan shift, reset X check, clock report, clock layers, SLVT share; the rebuild of earlier releases |
| tests/cases/ | the scripts that make the bad inputs of the own checks |
| signoff/ | the sign-off configuration, the specification's locked limits, open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Open

- Hold at FF is 4.02 ps in both modes (run 30; 9.55 ps in run 28), under the 10 ps that
  the hold repair aims at. The path is a scan hop from
  derotator.lanes[0].y.real_cosine[6] to derotator.lanes[0].y.cosine[4]/SI, whose
  capture clock comes 35 ps after the launch clock; the routed buffer stage swapped the
  launching flop to SLVT for setup and does not time the hold of a swapped cell's
  fan-out again (runs/r30-settled-hold.rst).
- The detailed route of run 29 drew the spine net clkspine_net_0 over four M6 rows, as
  the trunk's global route pass had guided it, and the clock layer check failed. The
  routed ECO stage now guides such a net along the row of its pins and routes it again
  (78bf6a1, run 30). Why the global route left the row was not found.
- Release 1.4's clk_core insertion (292.2 ps) and skew (51.1 ps) at SS missed the 290 and
  50 ps that release 1.2 set for itself; release 1.5's (287.0 and 32.4 ps) meet them.
- Release 1.5 was made in one clean clone by three makes with fast-forwards between
  them: run 29's `make gds` at 881772b, run 30's `make gds` at 78bf6a1, which ran the
  ECO stages and what follows again, and run 30's `make release`. One make from a clone
  of the release commit itself was not run for release 1.5, nor for release 1.4 (bb63e66
  and fee9850). Release 1.3's run 27 ran in the working checkout.
- The routed buffer stage (`flow/lib/route_eco_buffer.tcl`) runs its detailed route over
  the whole block, about 30 minutes and 31 GB a try for any number of cells (54 minutes
  for 14 cells and 22 nets on the slower machine of run 23). Its first try in runs 12
  and 13 stopped with DRT-1231 on an untouched scan enable pin; the cause is a wire of
  that pin's own net split on a gcell line over the pin (run 14). In run 23 it ended
  clean in its first try. In run 27 (19 cells, 43 nets) the first try stopped after
  1,067 s with DRT-1231 on control.slave.apb_pready/SE, and the second, with that net's
  wires removed, ended clean after 1,008 s. In run 28 (30 cells, 56 nets) the first try
  stopped after 952 s with DRT-1231 on kalman_filter.captured_carrier_p1[5]/SI, and the
  second ended clean after 1,017 s. In runs 29 and 30 (40 cells, 77 nets) the first try
  stopped after 956 and 912 s with DRT-1231 on interpolator.partial[107]/SI, and the
  second ended clean after 1,002 and 970 s.
- The trial of the buffer stage with a 10.5 ps target at FF (57 delay cells on run 13's
  build, runs/r13-release-confirmation.rst) lifted FF hold from 9.908 to only 10.094 ps
  and left the binding SS and TT hold at 8.73 ps, for 49 um of wire and 224 vias. Hold
  is now repaired at FF, SS and TT before routing and in the buffer stage. In release 1.2
  the sign-off's worst hold is 10.01 ps at FF, with 26.27 ps at SS and 16.19 ps at TT in
  func mode (run 23).
- The flow's own shift sessions read the kit's clock gate Liberty with its when
  condition, which the sign-off drops.
- Release 1.1's hold at SS and TT ends 0.008 and 0.013 ps under release 1.0's (8.726
  and 8.717 against 8.734 and 8.730 ps, run 15). The patch takes out and redraws M3
  wires under the clk_core trunk net clktrunk_net_1, whose capacitance falls by 0.04 fF,
  so both clock arrivals of the worst scan hop move earlier. No delay cell was added,
  because it would be a fifth cell outside the patch. Twelve more pins of release 1.0's
  database are in the state that stopped every routed ECO with DRT-1231 (a wire split on
  a gcell line over its own pin).
- Release 1.1's ECO route held every other net as fixed wiring, and with fixed nets the
  router visits every worker of the die: 26 minutes and 35 GB for ten nets (run 15).
- Five pins of release 1.5's final database are in the DRT-1231 state (a wire end of the
  pin's own net on a gcell line over the pin), all with another connection to their net
  (`scripts/split_pins.py`, run 30). A later routed ECO that touches them may stop as
  release 1.0's did.
- The carrier loop's step response from the start overshoots by 32 to 40% without noise
  (0.01 to 0.06 turns, Kalman filter section, Pair pipeline error): the frequency state
  takes up part of the initial phase error while only the diagonal symbols correct the
  phase. Carrier tracking at 20 dB SNR is 0.00928 turns rms in the covariance study.
- CARRIER_R resets to 1/(160π²) turns², which the Kalman filter section derives for a
  symbol SNR of 23 dB now that each symbol's carrier error carries the noise of one
  component. Derived at 20 dB it would be 1/(80π²), about 0x0000_5301. The reset value
  was left as it is because the mend of the carrier observation asked for no other
  change; the model's acquisition study with 0x0000_5301 gave the same figures (median
  32, largest 164 blocks, a scratch run outside the repository).
- The strobe margin that gates the timing hold is formed before derotation, so its size
  falls with the carrier phase (about 3.6 times smaller at 45° than at 0°). Its sign does
  not change, but the eight-block average is noisier there, so the hold's end near a
  quarter symbol of timing error varies with the carrier phase, and in tracking near 45°
  the average dips below zero now and then. The settled count ends the hold for good
  after 32 valid blocks in a row with a non-negative average, so those dips hold nothing.
- The model's half-symbol study (`python3 model/acquisition_study.py --half`, 1,200
  starts at +29 ppm and 1.3e-4 turns per symbol, model of 881772b) fails: start 136
  (TAPS = 3) has one wrong Y decision in block 392 after both loops have settled, a
  symbol sent at (3, -3) received at (2.38, -2.00) levels. The same decision is wrong
  with the hold of release 1.4 and with a hold on the sign alone, and its cause was not
  found. The other 1,199 starts are right by block 147 (Kalman filter section). Release
  1.4's hold gives 7 starts beyond 300 blocks in the same study, one never right.
- The bench catches a timing hold that ignores the settled count (acq_2004 segment 17)
  or ends one block early or late (segments 18 and 19), each through a single dip of
  the strobe margin average that the vectors of 881772b's model place there. Nothing
  checks that those dips stay in place when the vectors are regenerated from a changed
  model (Testbench, End of the timing hold).
- With SLICER_SCALE = 0 every symbol takes the outer slope and the turned error can reach
  +512, which the ten-bit register wraps. The value has no use, and the model stops on an
  assertion there.
- The bench catches the mutant that holds bit 19 of the stage-2 sum X00 at 0 only through
  acq_2004 segment 5 (CARRIER_P1 = 0xFFFF_FFFF, seed 467), where the carrier's X00 sum goes
  negative at one update (update 10, -3,980 in the model of d66aec2) and acq_2004 fails
  from symbol 208. Another seed or length of that segment probably loses the catch.
- The telemetry checks of xy_offset and acq_2004 run pclk at 1.5 clk_core periods, faster
  than the interface's 100 MHz, so that restarts can read every update, and their check
  that every update was seen has never been made to fail (Testbench, Telemetry).
- The acquisition figures of the Kalman filter section (every decision right by block 162
  of 200 random starts, and by block 392 of 1,200 half-symbol starts, at 26 dB) come from
  the reference model. The RTL equals the model bit for bit on the bench's segments, of
  which acq_2004 segments 3 to 5 and 16 judge the decisions against the transmitted
  symbols from block 300 on.
- The hand-off models give the symbol outputs their clock-to-output from clk_core, so the
  chip times them with a multicycle of two (integration notes, Hand-off views).
- The block is about twice its planned size, most of the excess in the Kalman filter.
  Cell area at the floorplan is 13,660.3 um2 in run 29, about 140 um2 under the floorplan
  check's bound of about 13,800 um2 (design review S4).
- Synthesis merges the low bits of the carrier weight registers with the symbol count
  registers, whose next states are equal; the sign-off's RTL comparison lists them as
  moved registers and rests 1,828 of its 22,746 compare points on 20,000 random cycles
  (run 23; 1,847 of 22,637 in run 12).
