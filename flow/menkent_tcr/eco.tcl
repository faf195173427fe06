# engineering change settings: an ECO starts from the routed database of the frozen
# design and applies the patches of eco/ to a copy
set eco_start final.odb
set eco_patches eco

# routed hold repair, in ps: the flavor swaps at FF, then delay cells for the misses
# left at any of eco_hold_corners, each corner timed in a session of its own
set eco_hold_corner FF
set eco_hold_corners {FF SS TT}
# A scratch run may raise the target by ECO_HOLD_MARGIN, so that the buffer stage has
# misses to mend. Only the buffer stage's inputs record it.
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
set eco_rounds 12

# A swapped cell keeps this much setup slack at its output at the fast corner, and a
# swapped launching flop this much functional setup slack at the slow corner.
set eco_setup_guard 500
set eco_flop_setup_guard 50

# routed buffer repair, where misses remain after the swaps
# Resizing mends setup to 15 ps at SS, over the sign-off's goal of 11.29 ps, because the
# centre-fed tree reached detailed routing at -3.46 ps where release 1.0's trunk stood at
# +11.29 ps.
set eco_setup_margin 15
set eco_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set eco_delay_setup_guard 20
