# times in ps, loads in fF (ASAP7 Liberty units)

# clk_core
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_div2 and clk_div4 leave the divider gates of the clk_core tree, one copy per band
# that the domain's registers reach
set div2_gate [get_cells clocks.div2_gate.gate*]
set div4_gate [get_cells clocks.div4_gate.gate*]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 5} [get_pins -of_objects $div2_gate -filter "direction == output"]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 9} [get_pins -of_objects $div4_gate -filter "direction == output"]
set_clock_uncertainty -setup 60 [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks clk_div2]
set_clock_uncertainty -setup 120 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks clk_div4]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM models have only a typical view, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# functional mode: both clock muxes select the functional clocks and the clock gates obey their enables
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set div2_edge [at_mean_arrival clk_div2]
set apb_edge [at_mean_arrival pclk]

# samples, and the scan inputs, which are held still in functional mode
set samples [get_ports {sample_valid sample_data[*] scan_in[*]}]
set_input_delay {*}$core_edge -max 375 $samples
set_input_delay {*}$core_edge -min 0 $samples

# symbols
set symbols [get_ports {symbol_valid[*] symbol_data[*]}]
set_output_delay {*}$div2_edge -max 750 $symbols
set_output_delay {*}$div2_edge -min 0 $symbols

# symbol phase, sampled by the chip on clk_core
set_output_delay {*}$core_edge -max 444 [get_ports symbol_phase]
set_output_delay {*}$core_edge -min 0 [get_ports symbol_phase]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr}]
set_input_delay {*}$apb_edge -max 4500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# rst_n and presetn enter two-register synchronizers, which take any arrival time. A zero
# delay on the synchronizer's clock starts their paths, the bound only keeps each wire to
# its first stage short, and hold has no meaning there.
set_input_delay 0 -clock clk_core [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 888.889 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# pclk and the clk_core family
set core_family [get_clocks {clk_core clk_div2 clk_div4}]

# APB accesses cross by a request and acknowledge handshake through synchronizers, and the
# address and data stay still while the request crosses. The bound of one clk_core period
# keeps them ahead of the synchronized request, and hold has no meaning across the crossing.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks pclk] -to $core_family
set_false_path -hold -from [get_clocks pclk] -to $core_family

# The acknowledge, the read data and the core reset cross back the same way.
set_max_delay 888.889 -ignore_clock_latency -from $core_family -to [get_clocks pclk]
set_false_path -hold -from $core_family -to [get_clocks pclk]
