Trial: release 1.2's final database at the 1,125 MHz grade
===========================================================

Before any change for release 1.3, run 23's final database (release 1.2, commit b8dbbcb,
closed at 1,062.5 MHz) was timed at the 1,125 MHz grade, and the synthesis was repeated
at that grade's period. No layout was made for the trial.

What was run
------------

* ``signoff run signoff/menkent_tcr_1125mhz.toml --only timing,power,ir`` in a clone of
  b8dbbcb whose build is run 23's, with ``constraints/func_1125mhz.sdc`` and the grade's
  configuration and limits copied beside it. The figures below are this run's.
* ``scripts/grade_trial.tcl`` at SS, TT and FF in functional mode, on the parasitics that
  the sign-off extracted: every endpoint with negative setup slack, one path each with
  both clock paths, and the worst path of each class of the plan. ``scripts/grade_trial.py``
  groups them by start and end unit and by class, and splits each path's slack into a
  clock part (launch latency less capture latency less the reconvergence credit) and a
  logic part (clock to data arrival at the endpoint). For port paths the clock part has no
  meaning, since their budgets count from the mean clock arrival.
* ``make synth`` with the synthesis period at 889 ps and the clk_div4 units' at 3,556 ps,
  on b8dbbcb's RTL.

Slack
-----

Setup and hold in ps, from the sign-off run at 1,125 MHz, beside run 23's recorded
sign-off at 1,062.5 MHz on the same database:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 1,062.5 MHz
     - Setup, 1,125 MHz
     - Hold, both grades
   * - func SS
     - +16.3
     - -89.0 (247 endpoints, TNS -8,420)
     - +26.3
   * - func TT
     - +205.1
     - +152.8
     - +16.2
   * - func FF
     - +267.5
     - +215.3
     - +10.0
   * - shift SS, TT, FF
     - +891.9, +907.0, +914.8
     - the same
     - +16.8, +14.6, +10.0

Hold does not depend on the grade, since no hold check spans a period. The sign-off's
other timing checks (clocks, electrical, constrained, exceptions, sdc, corners) passed at
1,125 MHz. Power at the workload run at 888.889 ps is 51.62 mW (49.50 mW at 1,062.5 MHz in
run 23), and static IR drop 2.57% (2.45%).

Failing endpoints
-----------------

Every miss is at SS. ``grade_trial.py`` reads 246 endpoints from the script's report
against the sign-off's 247; the one endpoint between them was not looked for::

   class                                 ends   worst    total  clock  logic  worst path
   Kalman update, clk_div4                128   -89.0  -6400.4    9.0 3496.7  kalman_filter.update_carrier to kalman_filter.timing_block.p00
   gated launch into an ungated loop       34   -35.9   -658.1   40.0  837.2  interpolator.accumulator.advance_active to interpolator.accumulator.tau
   within a unit                           72   -34.9  -1107.8   31.7  838.7  derotator.lanes[0].x.real_part to derotator.lanes[0].x.real_cosine
   between units                           12   -33.5   -253.8   32.2  838.7  control.registers.slicer_scale to slicer.lanes[1].error_y

   start unit           end unit              ends   worst
   kalman_filter        kalman_filter          128   -89.0
   interpolator         interpolator            35   -35.9
   derotator            derotator               71   -34.9
   control              slicer                  12   -33.5

The worst path of each class of the plan at SS, met or not (ps)::

   class of the plan                    worst  clock  logic  path
   phase accumulator loop                 2.7    5.7  832.9  tau to tau
   advance_active into the loop         -35.9   40.0  837.2  advance_active to tau
   carrier phase loop                   349.9    2.8  481.9  derotator.carrier.phase to itself
   clk_div4 to clk_core (Kalman out)    486.6   39.9  307.8  offset_tracker.polarization_offset to control.registers.snapshot_offset
   coefficient addresses                167.2   33.0  608.6  advance_active to interpolator.g_bank[3].bank.g_taps3.memory
   table addresses                       65.0   24.6  719.4  derotator.carrier.phase to derotator.tables[2].lookup.macro
   sample bus (port)                    186.4                 sample_data[7] to interpolator.input_data
   symbol bus (port)                    810.9                 symbol_packer.symbol_data to symbol_data[79]
   symbol phase (port)                  304.7                 symbol_packer.symbol_phase to symbol_phase
   clk_core to clk_div2                 258.8   36.6  510.9  control.registers.run to symbol_packer.symbol_data
   clk_div2 to clk_core                 662.0    5.8  167.5  symbol_packer.symbol_data to symbol_packer.staging
   clk_core to clk_div4                 142.4   13.9  587.9  control.registers.run to kalman_filter.theta
   Kalman update, clk_div4              -89.0    9.0 3496.7  update_carrier to timing_block.p00

At TT and FF no endpoint misses. The worst of each class there is in the trial's
reports; the tightest is advance_active into the loop (+207.1 ps at TT, +336.5 ps at FF).

The four failing classes
------------------------

**Kalman update (clk_div4).** The covariance update of the Kalman filter's second stage
takes 3,497 ps from update_carrier to the timing and carrier blocks' p00, p01, p11 and
exponent registers, against 3,436 ps of the 3,555.6 ps period after uncertainty. Its
clock part is 9.0 ps, so nearly all of the miss is logic: the pair select (update_carrier
drives 54 loads through one BUFx5), two multipliers in series, the normalization's
leading-one search and shift, and then a 28-bit saturation compare of the shifted sums
that drives the 17 bits of each register. The tail from the compare on is about 250 ps::

   3362.7 v _168138_/Y (AOI21x1_ASAP7_75t_SL)      fanout 21
   3436.3 v place4379/Y (BUFx2_ASAP7_75t_L)
   3480.8 v _168455_/Y (OR3x1_ASAP7_75t_SL)
   ...
   3658.6 v _168494_/Y (OA21x2_ASAP7_75t_SL)       fanout 14
   3785.8 v kalman_filter.timing_block.p00[0]$_DFF_P_/D
   -89.0 slack (VIOLATED)

The plan did not list this class; at 1,062.5 MHz it had +120 ps.

**Gated launch into an ungated loop.** As the plan expected: advance_active hangs below
the band 2 copy of its clock gate at 307.0 ps, and tau is captured at 245.2 ps with 21.8 ps
of reconvergence credit, so the clock part is 40.0 ps and the logic 837.2 ps. The loop
itself (tau to tau) has +2.7 ps, with a clock part of 5.7 ps. Holding advance_active by an
enable at its D pins therefore leaves this path near -2 ps on the same logic: the clock
fix must come with logic margin. The logic path starts with 110.4 ps from clock to QN of
an SDFHx1 into ten loads, and seven of its 19 cells are LVT.

**Derotator products (within a unit).** The E7 to E8 multipliers (10 by 16 bits) of the
derotator lanes hold 830 to 866 ps of logic, the whole budget. Their clock part (up to
31.7 ps) comes from lanes whose input registers sit below one band's gate copy (band 6,
300.6 ps) and whose product registers sit below the next band's (band 7, 243.1 ps).

**slicer_scale to the slicer's error registers (between units).** The APB register
slicer_scale has no clock gate (it is a register with a synchronous reset and enable),
clocked at 288.1 ps at the west end, and the slicer's error registers below a gate at
239.3 ps. The clock part is 32.2 ps and the logic 838.7 ps.

No port, bus, crossing or address path misses: the tightest of them, the table addresses,
has +65.0 ps.

Trial synthesis
---------------

Synthesis at 889 ps (3,556 ps for the clk_div4 units) wrote a netlist equal byte for byte
to run 23's at 941 ps (the same md5 sum), so the mapping targets do not bind at either
period and the cell area at the floorplan stays 13,213.7 um2, against the floorplan
check's bound of about 13,800 um2 (52 +- 2% of the core). ABC's own estimate for the
Kalman filter was 2,587 ps, against 3,497 ps timed on the layout.

What follows
------------

In the order of the plan, from this trial:

* Clock structure: advance_active keeps an enable at its D pins (94 registers), so that
  its launch leaves the ungated register taps of tau. Done in synthesis
  (``ungated_registers`` in the flow settings).
* Logic structure: the Kalman update's saturation is decided on the sums before the
  shift, one compare per shift count, so that only a select waits for the shift count.
* Sizing: timing repair may give a launching scan flop more drive (SDFHx2 to SDFHx4).
* The derotator products and slicer_scale paths are left to timing repair at the new
  grade in the first run; their clock parts come from the tree's bands.

Not done in the trial: hold was not grouped (no hold miss at any corner), and the one
endpoint between the sign-off's count and the script's was not identified.
