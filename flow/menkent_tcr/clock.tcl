# clock tree settings, read by the clock stage

# The kit's clock wire estimate (51 ohm/um) is far above M5 and M6, where the trunks run.
set clock_wire_layer M5
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL

# The divider gates start the clk_div2 and clk_div4 trees, which are the longest branches.
set clock_divider_gate_cell ICGx2_ASAP7_75t_SL

# limits of the specification, in ps
set insertion_limit(clk_core) 350
set insertion_limit(clk_div2) 420
set insertion_limit(clk_div4) 420
set skew_limit 80

# The clk_div4 gate feeds 1,469 registers of the Kalman filter, the deepest branch, so it
# hangs on the root buffer's net.
set clock_gates_at_root {clk_div4}
