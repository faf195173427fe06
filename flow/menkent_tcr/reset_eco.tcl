# release 1.1: TIMING_SCALE and TIMING_R reset to the Kalman filter section's values. The
# registers reset synchronously and have no clock gate, so each changed bit takes one gate
# ahead of its D pin on the routed release 1.0 database.
set eco_reset_net clocks.reset_west

# register bit and its new reset value
set eco_reset_bits {
  control.registers.timing_scale[11] 1
  control.registers.timing_r[26]     0
  control.registers.timing_r[25]     1
}

# a bit that resets to 1 takes an OR with the reset, one that resets to 0 an AND with its
# inverse
set eco_or_cell OR2x2_ASAP7_75t_L
set eco_and_cell AND2x2_ASAP7_75t_L
set eco_inverter_cell INVx1_ASAP7_75t_L

# how far a legalised gate may land from its flop, in um
set eco_gate_distance 5.0

# The first detailed route of every routed ECO on this database stopped with DRT-1231 on
# this untouched pin. Its net loses its wires and is routed again with the patch.
set eco_reroute_pins {derotator.carrier.phase[11]$_SDFF_PN0_/SE}
