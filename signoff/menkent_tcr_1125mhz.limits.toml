# Menkent-TCR limits at the 1,125 MHz speed grade, from the specification
# Only the three functional periods differ from the 1,062.5 MHz grade.
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 3.555556
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["symbol_data*", "symbol_valid*"]
modes = ["func"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and loop figures printed by the bench
[[goal]]
figure = "bench_symbols_per_cycle"
min = 1.99

[[goal]]
figure = "bench_max_loop_latency_cycles"
max = 28

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# outline, fixed at RTL freeze: 384.75 x 76.95 um, the 5:1 die that gives 52% starting
# utilization to the frozen netlist's cells and macros
[[goal]]
figure = "die_area_um2"
min = 29606
max = 29607
