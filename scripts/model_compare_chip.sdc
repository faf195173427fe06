# times in ps

# clocks of the chip, at its ports and with no wire to the block's pins
create_clock -name clk_core -period 941.176 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]

# The demapper's clock rises on the clk_core edges on which the block's clk_div2 rises.
# The chip finds that phase from symbol_phase and gates clk_core with it.
create_generated_clock -name clk_demap -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 5} [get_pins divider/GCLK]

# the block's APB crossing, which its own constraints bound
set_clock_groups -asynchronous -group [get_clocks pclk]

# functional mode
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# on-chip variation of the chip, on the block's model as on every other cell
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The model launches the symbols on every clk_core edge, but they change only on the
# clk_core edges on which clk_div2 and clk_demap rise.
set symbol_pins [get_pins {block/symbol_valid[*] block/symbol_data[*]}]
set symbol_capture [get_cells capture_symbol_*]
set_multicycle_path 2 -setup -start -from [get_clocks clk_core] -through $symbol_pins -to $symbol_capture
set_multicycle_path 1 -hold -start -from [get_clocks clk_core] -through $symbol_pins -to $symbol_capture
