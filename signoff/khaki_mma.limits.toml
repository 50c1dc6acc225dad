# Khaki-MMA top level: the specification's limits (requirements items 5, 6 and 8)
kind = "block"
kit = "asap7"
cells = 34000                  # twice the top's own estimate of 17,000 cells

[limits]
ir_drop_pct = 1.5              # the top's share of 2% per rail; the tile keeps 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
macro_mw.fakeram7_256x256 = 9.0
macro_mw.fakeram_256x128 = 5.0

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# port budgets, functional mode, each interface both ways
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["unload_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["irq_*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained throughput at K = 256 with each weight block used four times
[[goal]]
figure = "mac_utilization"
value = "bench_macs_per_cycle / bench_macs_peak"
min = 0.9375

# outline at the specification's 53% utilization (about 580 x 470 um), with 1%
# for row and site snapping; fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 275000
