set design menkent_tcr
set taps [expr {[info exists ::env(TAPS)] ? $::env(TAPS) : 3}]

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set corners {SS FF TT}
set slow_corner SS

# LVT maps the flops and most logic and SLVT the fast paths. RVT is read only for the
# cells that the wrappers instantiate (clock gates, clock muxes) and the port driver.
set logic_flavors {L SL}
set fixed_flavors {R}

# macros
set bank_master [expr {$taps == 4 ? "fakeram7_64x28" : "fakeram7_64x21"}]
set table_master fakeram7_256x32
set macro_masters [list $bank_master $table_master]

# synthesis
set clock_period_ps 889
set slow_units {kalman_filter 3556 offset_tracker 3556}  ;# clk_div4 units and their period
set speed_modules {phase_accumulator carrier_phase slicer}
set clock_gate_cell ICGx1_ASAP7_75t_R
# The one-cycle phase loop reads advance_active every cycle. Behind a clock gate its launch
# came about 40 ps after tau's capture clock, so it keeps an enable at its D pins.
set ungated_registers {phase_accumulator advance_active}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan swap
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}

# Timing repair may give a launching scan flop more drive: an SDFHx1 took 110 ps from clock to
# QN into ten loads at the head of the phase loop's worst path at the 1,125 MHz grade.
set repair_flops {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L
  SDFHx2_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL}

# floorplan
# The outline is frozen at RTL freeze: the 5:1 die that gave the frozen netlist's cells
# and macros 52% of the core (specification, Floorplan).
set die_size {384.75 76.95}
set core_margin 1.08
# Rows stop this far (x, y) from every macro. Between two banks that leaves rows for
# the hold buffers of their inputs and little else.
set macro_halo {2.16 1.08}
set pin_layers {M4 M5}

# M1 holds only the cell pins and M8 and M9 only power, so signals route on M2 to M7
set signal_layers M2-M7
set clock_layers M4-M7

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid, layer width spacing pitch offset
set rail_width 0.018
set rail_pitch 0.54
set grid_straps {
  M5 0.12  0.072 5.4  0.3
  M6 0.288 0.096 5.4  0.513
  M7 0.544 0.072 10.8 1.0
  M8 1.6   1.0   10.8 2.0
  M9 1.6   1.0   21.6 3.0
}
set grid_pin_layer M9

# placement
set place_density 0.62
set timing_corner SS
