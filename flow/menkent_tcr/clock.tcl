# clock tree settings, read by the clock stage

# The kit's clock wire estimate (51 ohm/um) is far above M5 and M6, where the trunks run.
set clock_wire_layer M5
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL

# The divider gates start the clk_div2 and clk_div4 trees, which are the longest branches.
# Their copies drive up to six leaf buffers or gates each, so they take the strongest gate.
set clock_divider_gate_cell ICGx8DC_ASAP7_75t_SL
set clock_gate_cell_fast ICGx5_ASAP7_75t_SL

# limits of the specification, in ps
set insertion_limit(clk_core) 350
set insertion_limit(clk_div2) 420
set insertion_limit(clk_div4) 420
set skew_limit 80

# distribution
# The spine runs from the mux to the centre node at the middle of the strip, in an M6
# channel one strap pair south of the tree's, and the balanced tree below the centre node
# reaches eight taps through 168 um of wire and three buffers each. Every band of 48 um
# by the core height holds about 900 sinks. Spine and tree nets keep twice the normal
# spacing and are routed first, on M6 and M7.
set clock_distribution centre
set clock_spine_repeaters 2
set clock_spine_channel -1
set clock_trunk_segments 4
set clock_trunk_taps 2
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set clock_trunk_layers M6-M7
set clock_trunk_nets {clktrunk_net_* clkspine_net_* clknode_net_*}

# The clock gates of a band, four on average, hang on a tap of their own without a tree,
# because the tree builder would put two levels of buffers ahead of them, and the gated
# branches below them set the insertion delay of the whole tree. A gate whose registers
# lie in several bands gets a copy in each.
set clock_gate_taps 1
set clock_gate_clones 1

# Below each divider gate copy, the gates of the band hang on a stronger copy of their own.
set clock_gate_fanout_cell ICGx8DC_ASAP7_75t_SL
set clock_divider_counter {clocks.divider_phase*}

# Every gate copy drives leaf buffers of its own, one per cluster of its registers, and
# no copy drives more than six, so that a gated register lies three cells below its tree
# node, as a register on a register tap does. A gate below a divider gate gets a copy per
# cluster, which drives its registers without a leaf buffer.
set clock_gate_leaves 1
set clock_gate_leaf_fanout 6

# Balancing pads each branch with whole delay buffers up to the latest sink that no delay
# buffer stands above, less this guard in ps, since the padded branches came out up to
# 9.8 ps later than that sink once routed (run 20).
set clock_delay_guard 10
