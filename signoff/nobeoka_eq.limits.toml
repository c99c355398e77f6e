kind = "block"
kit = "asap7"
cells = 98000                       # twice the planned 49,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0       # each capture memory
macro_mw.fakeram7_128x64 = 1.5      # model store

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9035
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# PORTS

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ft_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS

[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

# Outline frozen at RTL freeze: die 213.30 x 106.65 um at the 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 22749
