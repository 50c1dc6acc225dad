# Khaki-MMA tile: the specification's limits (requirements items 6 and 8)
kind = "block"
kit = "asap7"
cells = 52000                  # twice the tile's estimate of 26,000 cells

[limits]
ir_drop_pct = 0.5              # the tile's share of 2% per rail; the top keeps 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline at the specification's 58% utilization (about 110 x 69 um, 1.6:1),
# with 1% for row and site snapping; fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 7700
